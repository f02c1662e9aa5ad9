// Reset synchronizer

module tka_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic port_reset_n,
  output logic reset_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The logic clears from a copy registered once more, so that its reset
  // never asserts inside a setup window of the registers it clears.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  assign port_reset_n = stage2;
  assign reset_n      = stage3;

endmodule
