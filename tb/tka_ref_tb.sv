// Reference expectations of a case file

`timescale 1ns / 1ps

module tka_ref_tb;

  import tka_tb_pkg::*;

  initial begin
    string path;
    string line;
    string problem;
    head_case c;
    int file;
    int status;
    int heads;
    int errors;
    heads = 0;
    errors = 0;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("REFERENCE FAIL: no +cases=FILE given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("REFERENCE FAIL: cannot open %s", path);
      $finish;
    end

    // one expectation per case line
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      status = parse_case(line, c, problem);
      if (status < 0) begin
        $display("REFERENCE FAIL: %s: %s", path, problem);
        errors++;
      end else if (status > 0) begin
        search(c, c.shift);
        $display("%s", expect_line(c, heads, c.shift));
        heads++;
      end
    end
    $fclose(file);
    if (errors == 0)
      $display("REFERENCE DONE %0d heads", heads);
    $finish;
  end

endmodule
