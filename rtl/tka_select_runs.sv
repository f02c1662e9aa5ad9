// Run registers and group reservation

module tka_select_runs (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         group_start,
  output logic         group_grant,
  input  logic         sorted_valid,
  input  logic [511:0] sorted_keys,
  output logic         runs_ready,
  input  logic         merge_release,
  input  logic         run_a_offset,
  input  logic         run_b_offset,
  input  logic         run_a_shift,
  input  logic         run_b_shift,
  output logic [31:0]  run_a_first,
  output logic [31:0]  run_a_second,
  output logic [31:0]  run_b_first,
  output logic [31:0]  run_b_second
);

  logic [1:0]   free_count;
  logic [1:0]   held_count;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   pair_pointer;
  logic [511:0] run_keys [3];
  logic         clk_reserve;

  // Reserve a run register per group
  // A group takes its register when its first key beat is taken and gives
  // it back when the merge that consumes it ends, so a group never waits
  // at the sorter output.
  tka_clock_gate u_cg_reserve (
    .clk         (clk),
    .enable      (group_start | sorted_valid | merge_release | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_reserve)
  );

  always_ff @(posedge clk_reserve) begin
    if (!reset_n) begin
      free_count    <= 2'd3;
      held_count    <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      free_count <= free_count - {1'b0, group_start} + {merge_release, 1'b0};
      held_count <= held_count + {1'b0, sorted_valid} - {merge_release, 1'b0};
      if (sorted_valid) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (merge_release) begin
        read_pointer <= read_pointer == 2'd0 ? 2'd2 : read_pointer - 2'd1;
      end
    end
  end

  assign group_grant  = free_count != 2'd0;
  assign runs_ready   = held_count[1];
  assign pair_pointer = read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;

  // Load and shift the run registers
  // A merge takes up to two entries of a run a cycle. The register moves by
  // whole pairs and the merge keeps the odd offset, so each bit needs only a
  // load-or-shift mux and the late shift decision drives just the gate.
  for (genvar index = 0; index < 3; index++) begin : g_run
    logic [511:0] keys;
    logic         load;
    logic         shift;
    logic         clk_run;

    assign load  = sorted_valid && write_pointer == index;
    assign shift = (run_a_shift && read_pointer == index) || (run_b_shift && pair_pointer == index);

    tka_clock_gate u_cg_run (
      .clk         (clk),
      .enable      (load | shift | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_run)
    );

    always_ff @(posedge clk_run) begin
      if (load) begin
        keys <= sorted_keys;
      end else begin
        keys <= {keys[511:448], keys[511:64]};
      end
    end

    assign run_keys[index] = keys;

    // check that the sorter never loads a register under merge
    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (!(load && shift))
          else $error("run register %0d loaded while merging", index);
      end
    end
  end

  // Select the merge heads
  logic [95:0] run_a_window;
  logic [95:0] run_b_window;

  always_comb begin
    case (read_pointer)
      2'd1:    run_a_window = run_keys[1][95:0];
      2'd2:    run_a_window = run_keys[2][95:0];
      default: run_a_window = run_keys[0][95:0];
    endcase
    case (pair_pointer)
      2'd1:    run_b_window = run_keys[1][95:0];
      2'd2:    run_b_window = run_keys[2][95:0];
      default: run_b_window = run_keys[0][95:0];
    endcase
  end

  assign run_a_first  = run_a_offset ? run_a_window[63:32] : run_a_window[31:0];
  assign run_a_second = run_a_offset ? run_a_window[95:64] : run_a_window[63:32];
  assign run_b_first  = run_b_offset ? run_b_window[63:32] : run_b_window[31:0];
  assign run_b_second = run_b_offset ? run_b_window[95:64] : run_b_window[63:32];

  // Check the reservation
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(group_start && free_count == 2'd0))
        else $error("group_start without a free run register");
      assert (!(sorted_valid && held_count == 2'd3))
        else $error("sorted run without a reserved run register");
    end
  end

endmodule
