// Four-state reset testbench

`timescale 1ns / 1ps

module tka_xcheck_tb;

  localparam realtime CLK_PERIOD = 1ns;
  localparam realtime PCLK_PERIOD = 10ns;
  localparam realtime PCLK_START = 3.37ns;
  localparam realtime SAMPLE_LEAD = 100ps;
  localparam int MAIN_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 500;
  localparam int APB_TIMEOUT = 64;
  localparam int ENABLE_TIMEOUT = 64;
  localparam int REPORTED_ERRORS = 4;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_ID = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h544B_4101;

  // A register cleared by a reset takes two edges of its clock to reach its
  // port, one for the synchronizer's registered copy and one for the register
  // itself. Outputs that the reset does not mask must be known from then on.
  localparam int SETTLE_EDGES = 2;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic pclk = 1'b0;
  event pclk_sample;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_START);
    forever begin
      #(PCLK_PERIOD / 2 - SAMPLE_LEAD);
      -> pclk_sample;
      #(SAMPLE_LEAD) pclk = 1'b1;
      #(PCLK_PERIOD / 2) pclk = 1'b0;
    end
  end

  // Design under test, every input defined
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [7:0] scan_out;
  wire q_ready;
  wire axi_arvalid;
  wire axi_arid;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire axi_rready;
  wire res_valid;
  wire [31:0] res_data;
  wire res_last;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  tka_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .q_valid(1'b0),
    .q_ready(q_ready),
    .q_data(256'd0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b1),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rid(1'b0),
    .axi_rdata(256'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .res_last(res_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Control outputs, in the order of the arrays below
  typedef enum int {ARVALID, RREADY, QREADY, RESVALID, RESLAST, PREADY, PSLVERR, OUTPUTS} output_t;

  localparam string OUTPUT_NAMES [OUTPUTS] = '{"axi_arvalid", "axi_rready", "q_ready", "res_valid",
                                               "res_last", "apb_pready", "apb_pslverr"};
  localparam bit ON_PCLK [OUTPUTS] = '{0, 0, 0, 0, 0, 1, 1};
  localparam bit MASKED [OUTPUTS] = '{1, 1, 1, 1, 0, 1, 0};

  wire [OUTPUTS-1:0] outputs = {apb_pslverr, apb_pready, res_last, res_valid, q_ready, axi_rready, axi_arvalid};

  int samples = 0;
  int errors = 0;
  int failed_samples [OUTPUTS];
  int known_at [OUTPUTS];
  int clk_edges_in_reset = 0;
  int pclk_edges_in_reset = 0;
  bit checking = 1'b1;

  function automatic void fail(string what);
    errors++;
    $display("xcheck: at %0t: %s", $realtime, what);
  endfunction

  // Report the first few failures of each output
  function automatic void fail_output(int index, string what);
    failed_samples[index]++;
    if (failed_samples[index] <= REPORTED_ERRORS) begin
      fail(what);
    end else begin
      errors++;
    end
  endfunction

  // Count the edges that each reset has been asserted for
  always @(posedge clk) begin
    clk_edges_in_reset <= rst_n ? 0 : clk_edges_in_reset + 1;
  end

  always @(posedge pclk) begin
    pclk_edges_in_reset <= presetn ? 0 : pclk_edges_in_reset + 1;
  end

  // Sample every output in each main clock cycle
  // Outputs that the reset masks must be 0 while it is asserted. The others
  // must be known once the reset has reached them, and all of them must be
  // known outside reset.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        automatic logic value = outputs[index];
        automatic bit in_reset = ON_PCLK[index] ? !presetn : !rst_n;
        automatic int edges = ON_PCLK[index] ? pclk_edges_in_reset : clk_edges_in_reset;

        if (known_at[index] < 0 && !$isunknown(value)) begin
          known_at[index] = samples;
        end
        if (in_reset && MASKED[index]) begin
          if (value !== 1'b0) begin
            fail_output(index, $sformatf("%s is %b while its reset is asserted", OUTPUT_NAMES[index], value));
          end
        end else if (!in_reset || edges >= SETTLE_EDGES) begin
          if ($isunknown(value)) begin
            fail_output(index, $sformatf("%s is %b %s", OUTPUT_NAMES[index], value,
                                         in_reset ? "while its reset is asserted" : "outside reset"));
          end
        end
      end
    end
  end

  // One APB transfer
  // Inputs change just before a rising edge of pclk, and PREADY is read there.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic slave_error, output int waits);
    @(pclk_sample);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(pclk_sample);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(SAMPLE_LEAD / 4);
      if (apb_pready === 1'b1) begin
        break;
      end
      if (waits == APB_TIMEOUT) begin
        fail($sformatf("no PREADY within %0d pclk cycles at address 0x%03h", APB_TIMEOUT, address));
        break;
      end
      waits++;
      @(pclk_sample);
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(posedge pclk);
    #(SAMPLE_LEAD);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Resets, then a short register sequence
  initial begin
    logic [31:0] data;
    logic slave_error;
    int waits;
    int start;

    $timeformat(-9, 3, " ns", 0);
    for (int index = 0; index < OUTPUTS; index++) begin
      failed_samples[index] = 0;
      known_at[index] = -1;
    end
    $display("xcheck: rst_n and presetn asserted at 0 ns with clk at %0t and pclk at %0t", CLK_PERIOD,
             PCLK_PERIOD);

    // Release each reset after its minimum length
    fork
      begin
        repeat (MAIN_RESET_CYCLES) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
        $display("xcheck: rst_n released after %0d clk cycles, at %0t", MAIN_RESET_CYCLES, $realtime);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk) presetn = 1'b1;
        $display("xcheck: presetn released after %0d pclk cycles, at %0t", APB_RESET_CYCLES, $realtime);
      end
    join
    for (int index = 0; index < OUTPUTS; index++) begin
      if (known_at[index] < 0) begin
        $display("xcheck: %s still unknown", OUTPUT_NAMES[index]);
      end else begin
        $display("xcheck: %s known from sample %0d", OUTPUT_NAMES[index], known_at[index]);
      end
    end
    start = samples;

    // Enable the engine
    apb_transfer(1'b1, ADDR_CTRL, 32'd1, data, slave_error, waits);
    $display("xcheck: CTRL write of ENABLE, PREADY after %0d wait cycles, PSLVERR %b", waits, slave_error);
    if (slave_error !== 1'b0) begin
      fail($sformatf("PSLVERR %b on the CTRL write", slave_error));
    end

    // Read the constant and the enable back
    apb_transfer(1'b0, ADDR_ID, 32'd0, data, slave_error, waits);
    $display("xcheck: ID read 0x%08h, PSLVERR %b", data, slave_error);
    if (data !== ID_VALUE || slave_error !== 1'b0) begin
      fail($sformatf("ID read 0x%08h with PSLVERR %b, expected 0x%08h", data, slave_error, ID_VALUE));
    end
    apb_transfer(1'b0, ADDR_CTRL, 32'd0, data, slave_error, waits);
    $display("xcheck: CTRL read 0x%08h, PSLVERR %b", data, slave_error);
    if (data !== 32'd1 || slave_error !== 1'b0) begin
      fail($sformatf("CTRL read 0x%08h with PSLVERR %b, expected 0x00000001", data, slave_error));
    end

    // Check that the main domain took the enable and reads as out of reset
    waits = 0;
    while (q_ready !== 1'b1 && waits < ENABLE_TIMEOUT) begin
      @(negedge clk);
      waits++;
    end
    $display("xcheck: q_ready %b after %0d clk cycles, axi_rready %b", q_ready, waits, axi_rready);
    if (q_ready !== 1'b1) begin
      fail($sformatf("q_ready still %b %0d clk cycles after ENABLE was written", q_ready, ENABLE_TIMEOUT));
    end
    if (axi_rready !== 1'b1) begin
      fail($sformatf("axi_rready is %b outside reset", axi_rready));
    end

    // Keep sampling for the rest of the run
    while (samples - start < RUN_CYCLES) begin
      @(negedge clk);
    end
    checking = 1'b0;

    // Report every output
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xcheck: %s, %0d failed samples", OUTPUT_NAMES[index], failed_samples[index]);
    end
    $display("xcheck: %0d samples of %0d outputs, %0d after both resets, %0d errors", samples, OUTPUTS,
             samples - start, errors);
    if (errors != 0) begin
      $error("xcheck: %0d errors", errors);
      $display("TEST FAIL");
    end else begin
      $display("TEST PASS");
    end
    $finish;
  end

endmodule
