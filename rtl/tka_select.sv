// Selection unit

module tka_select (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        score_valid,
  input  logic [15:0] score,
  input  logic [15:0] score_cand,
  input  logic        group_start,
  output logic        group_grant,
  input  logic        head_start,
  input  logic [3:0]  round,
  output logic        round_done,
  output logic        survivor_valid,
  input  logic        survivor_ready,
  output logic [7:0]  survivor_rank,
  output logic [15:0] survivor_cand,
  input  logic        readback_valid,
  input  logic [7:0]  readback_rank,
  output logic [15:0] readback_cand,
  input  logic        readback_done
);

  logic         sorted_valid;
  logic [511:0] sorted_keys;
  logic         runs_ready;
  logic         merge_release;
  logic         run_a_offset;
  logic         run_b_offset;
  logic         run_a_shift;
  logic         run_b_shift;
  logic [31:0]  run_a_first;
  logic [31:0]  run_a_second;
  logic [31:0]  run_b_first;
  logic [31:0]  run_b_second;

  tka_sorter u_sorter (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .score_valid  (score_valid),
    .score        (score),
    .score_cand   (score_cand),
    .sorted_valid (sorted_valid),
    .sorted_keys  (sorted_keys)
  );

  tka_select_runs u_runs (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .group_start   (group_start),
    .group_grant   (group_grant),
    .sorted_valid  (sorted_valid),
    .sorted_keys   (sorted_keys),
    .runs_ready    (runs_ready),
    .merge_release (merge_release),
    .run_a_offset  (run_a_offset),
    .run_b_offset  (run_b_offset),
    .run_a_shift   (run_a_shift),
    .run_b_shift   (run_b_shift),
    .run_a_first   (run_a_first),
    .run_a_second  (run_a_second),
    .run_b_first   (run_b_first),
    .run_b_second  (run_b_second)
  );

  // The merge engine counts merges and rounds itself from head_start, so
  // round is not needed here.
  tka_merge u_merge (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .head_start     (head_start),
    .runs_ready     (runs_ready),
    .merge_release  (merge_release),
    .run_a_offset   (run_a_offset),
    .run_b_offset   (run_b_offset),
    .run_a_shift    (run_a_shift),
    .run_b_shift    (run_b_shift),
    .run_a_first    (run_a_first),
    .run_a_second   (run_a_second),
    .run_b_first    (run_b_first),
    .run_b_second   (run_b_second),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .survivor_rank  (survivor_rank),
    .survivor_cand  (survivor_cand),
    .round_done     (round_done),
    .readback_valid (readback_valid),
    .readback_rank  (readback_rank),
    .readback_cand  (readback_cand),
    .readback_done  (readback_done)
  );

endmodule
