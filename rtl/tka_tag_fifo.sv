// Key tag FIFO

module tka_tag_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             valid,
  output logic             full,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS:0]     count;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic                      clk_control;

  // entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             clk_entry;
    logic [WIDTH-1:0] value;

    tka_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      ((push & (write_pointer == i)) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

  // pointers and count
  tka_clock_gate u_cg_control (
    .clk         (clk),
    .enable      (push | pop | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer  <= read_pointer + POINTER_BITS'(pop);
      count         <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  assign valid = (count != '0);
  assign full  = (count == (POINTER_BITS+1)'(DEPTH));
  assign head  = entries[read_pointer];

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && full && !pop)) else $error("tag FIFO written while full");
      assert (!(pop && !valid)) else $error("tag FIFO popped while empty");
    end
  end
`endif

endmodule
