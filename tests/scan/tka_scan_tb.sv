// Scan shift testbench

`timescale 1ns / 1ps

module tka_scan_tb;

  import tka_scan_chains::*;

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int MARGIN = 8;
  localparam int SEGMENT = LONGEST_CHAIN + MARGIN;
  localparam int CYCLES = 4 * SEGMENT;
  localparam int REPORTED_ERRORS = 4;

  // Segments of the input stream
  localparam int FILL = 0;
  localparam int FLUSH = SEGMENT;
  localparam int RANDOM = 2 * SEGMENT;
  localparam int UNLOAD = 3 * SEGMENT;

  // Shift clock
  // The shift mode drives clk and pclk from one tester clock, in phase.
  logic shift_clk = 1'b0;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // Design under test
  logic [7:0] scan_in = '0;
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
    .clk(shift_clk),
    .rst_n(1'b1),
    .pclk(shift_clk),
    .presetn(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .q_valid(1'b0),
    .q_ready(q_ready),
    .q_data(256'd0),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b0),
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
    .res_ready(1'b0),
    .res_data(res_data),
    .res_last(res_last),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // Flop outputs in chain order
  wire flop_state [CHAIN_COUNT][LONGEST_CHAIN];

  tka_scan_state u_state (.state(flop_state));

  // Input stream of every chain
  bit stream [CHAIN_COUNT][CYCLES];
  int errors [CHAIN_COUNT];
  int checked [CHAIN_COUNT];
  int states [CHAIN_COUNT];
  int measured [CHAIN_COUNT];
  logic flushed [CHAIN_COUNT];
  int seed = 1;
  int failed = 0;

  function automatic void make_streams();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < FLUSH) begin
          stream[chain][cycle] = 1'b0;
        end else if (cycle < RANDOM) begin
          stream[chain][cycle] = ((cycle - FLUSH) / 2) % 2 == 0;
        end else if (cycle < UNLOAD) begin
          stream[chain][cycle] = $urandom_range(1);
        end else begin
          stream[chain][cycle] = 1'b0;
        end
      end
    end
  endfunction

  function automatic void mismatch(int chain, string what);
    errors[chain]++;
    if (errors[chain] <= REPORTED_ERRORS) begin
      $display("scan: chain %0d: %s", chain, what);
    end
  endfunction

  // Check scan_out against the bit that entered one chain length earlier
  // Before that the output still shows the unknown start state.
  function automatic void check_outputs(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = CHAIN_FLOPS[chain];
      logic expected;
      logic seen = scan_out[chain];

      if (cycle == FLUSH) begin
        flushed[chain] = seen;
      end else if (cycle > FLUSH && measured[chain] < 0 && !$isunknown(flushed[chain])) begin
        if (seen !== flushed[chain]) begin
          measured[chain] = cycle - FLUSH;
        end
      end
      if (cycle < length) begin
        continue;
      end
      expected = stream[chain][cycle - length] ^ CHAIN_INVERTS[chain];
      checked[chain]++;
      if (seen !== expected) begin
        mismatch(chain, $sformatf("cycle %0d: scan_out %b, expected %b (bit %0d of the stream)",
                                  cycle, seen, expected, cycle - length));
      end
    end
  endfunction

  // Compare every flop with the chain order once a pattern fills the chains
  // Flop p holds the bit that entered p + 1 cycles ago, inverted once per flop.
  // After the fill, flops an odd number of places apart hold different values,
  // and after the flush pattern flops 4n + 2 places apart, so a swap of two
  // such flops always shows. The random pattern shows half of the others.
  function automatic void check_state(int cycle, string pattern);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int wrong = 0;

      for (int position = 0; position < CHAIN_FLOPS[chain]; position++) begin
        logic expected = stream[chain][cycle - 1 - position] ^ ((position + 1) % 2);
        logic seen = flop_state[chain][position];

        states[chain]++;

        if (seen !== expected) begin
          wrong++;
          mismatch(chain, $sformatf("after the %s, flop %0d holds %b, expected %b", pattern, position, seen,
                                    expected));
        end
      end
      $display("scan: chain %0d state after the %s: %0d of %0d flops as in the chain order", chain, pattern,
               CHAIN_FLOPS[chain] - wrong, CHAIN_FLOPS[chain]);
    end
  endfunction

  // Measure each chain from the first bit of the flush pattern
  // The zeros of the fill leave at scan_out as the chain's polarity, and the
  // first one of the flush pattern leaves exactly one chain length later.
  function automatic void report_flush();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      string length = measured[chain] < 0 ? "none" : $sformatf("%0d", measured[chain]);
      string polarity = $isunknown(flushed[chain]) ? "unknown" : flushed[chain] ? "inverting" : "non-inverting";
      string expected = CHAIN_INVERTS[chain] ? "inverting" : "non-inverting";

      if (measured[chain] != CHAIN_FLOPS[chain]) begin
        errors[chain]++;
        $display("scan: chain %0d: shift length %s, expected %0d", chain, length, CHAIN_FLOPS[chain]);
      end
      if (flushed[chain] !== CHAIN_INVERTS[chain]) begin
        errors[chain]++;
        $display("scan: chain %0d: %s, expected %s", chain, polarity, expected);
      end
      $display("scan: chain %0d flush: %0d flops and %0d lockup latches, shift length %s, %s, %0d errors",
               chain, CHAIN_FLOPS[chain], CHAIN_LATCHES[chain], length, polarity, errors[chain]);
    end
  endfunction

  // Shift the four segments
  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles at %0t, seed %0d",
             CHAIN_COUNT, LONGEST_CHAIN, CYCLES, SHIFT_PERIOD, seed);
    make_streams();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      states[chain] = 0;
      measured[chain] = -1;
    end

    // Drive each bit after the falling edge, sample before the rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      check_outputs(cycle);
      if (cycle == FLUSH) begin
        check_state(cycle, "fill");
      end
      if (cycle == RANDOM) begin
        report_flush();
        check_state(cycle, "flush pattern");
      end
      if (cycle == UNLOAD) begin
        check_state(cycle, "random pattern");
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan: chain %0d %s: %0d output bits and %0d flop states checked, %0d errors", chain,
               errors[chain] == 0 ? "PASS" : "FAIL", checked[chain], states[chain], errors[chain]);
      failed += errors[chain] != 0;
    end
    if (failed != 0) begin
      $error("scan: %0d of %0d chains failed", failed, CHAIN_COUNT);
      $display("TEST FAIL");
    end else begin
      $display("TEST PASS");
    end
    $finish;
  end

endmodule
