// Group register and bitonic sorter

module tka_sorter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         score_valid,
  input  logic [15:0]  score,
  input  logic [15:0]  score_cand,
  output logic         sorted_valid,
  output logic [511:0] sorted_keys
);

  localparam int STAGES = 10;

  // block size of each compare-exchange stage
  function automatic int block_size(input int stage);
    case (stage)
      1:       return 2;
      2, 3:    return 4;
      4, 5, 6: return 8;
      default: return 16;
    endcase
  endfunction

  // exchange distance of each compare-exchange stage
  function automatic int exchange_distance(input int stage);
    case (stage)
      1, 3, 6, 10: return 1;
      2, 5, 9:     return 2;
      4, 8:        return 4;
      default:     return 8;
    endcase
  endfunction

  logic [3:0]         group_count;
  logic [511:0]       group_keys;
  logic [STAGES-1:0]  stage_valid;
  logic [511:0]       stage_keys [STAGES];
  logic               clk_group;

  // Collect a group
  // The key is {score, ~cand} with the score's sign bit flipped, so that a
  // plain unsigned compare ranks higher scores first and, on equal scores,
  // lower candidate numbers first.
  tka_clock_gate u_cg_group (
    .clk         (clk),
    .enable      (score_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_group)
  );

  always_ff @(posedge clk_group) begin
    if (!reset_n) begin
      group_count <= '0;
    end else begin
      group_count <= group_count + 4'd1;
    end
  end

  always_ff @(posedge clk_group) begin
    group_keys <= {group_keys[479:0], ~score[15], score[14:0], ~score_cand};
  end

  // Track groups through the stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], score_valid && group_count == 4'd15};
    end
  end

  assign stage_keys[0] = group_keys;

  // Compare-exchange stages
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int SIZE     = block_size(stage);
    localparam int DISTANCE = exchange_distance(stage);

    logic [511:0] exchanged;

    for (genvar upper = 0; upper < 16; upper++) begin : g_entry
      localparam int LOWER = upper ^ DISTANCE;

      if (upper < LOWER) begin : g_exchange
        logic [31:0] upper_key;
        logic [31:0] lower_key;
        logic        swap;

        assign upper_key = stage_keys[stage-1][32*upper +: 32];
        assign lower_key = stage_keys[stage-1][32*LOWER +: 32];

        // descending blocks keep the larger key at the upper position
        if ((upper & SIZE) == 0) begin : g_descending
          assign swap = lower_key > upper_key;
        end else begin : g_ascending
          assign swap = upper_key > lower_key;
        end

        assign exchanged[32*upper +: 32] = swap ? lower_key : upper_key;
        assign exchanged[32*LOWER +: 32] = swap ? upper_key : lower_key;
      end
    end

    if (stage < STAGES) begin : g_register
      logic [511:0] keys;
      logic         clk_stage;

      tka_clock_gate u_cg_stage (
        .clk         (clk),
        .enable      (stage_valid[stage-1] | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (clk_stage)
      );

      always_ff @(posedge clk_stage) begin
        keys <= exchanged;
      end

      assign stage_keys[stage] = keys;
    end else begin : g_output
      assign sorted_keys = exchanged;
    end
  end

  assign sorted_valid = stage_valid[STAGES-1];

endmodule
