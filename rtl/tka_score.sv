// Score array

module tka_score #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         query_write,
  input  logic [1:0]   query_beat,
  input  logic [255:0] query_data,
  input  logic [3:0]   shift,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_ready,

  input  logic         group_grant,
  output logic         group_start,

  input  logic         tag_valid,
  input  logic [15:0]  tag_cand,
  output logic         tag_pop,

  output logic         score_valid,
  output logic [15:0]  score,
  output logic [15:0]  score_cand
);

  localparam int SLICES     = 256 / (LANES * 8);
  localparam int SLICE_BITS = (SLICES > 1) ? $clog2(SLICES) : 1;
  localparam int PARTS      = LANES / 4;

  // Query register, one bank a beat
  logic [255:0] query_bank [4];

  for (genvar b = 0; b < 4; b++) begin : g_query
    logic         clk_query;
    logic [255:0] query_reg;

    tka_clock_gate u_cg_query (
      .clk         (clk),
      .enable      ((query_write && query_beat == 2'(b)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_query)
    );

    always_ff @(posedge clk_query) begin
      query_reg <= query_data;
    end

    assign query_bank[b] = query_reg;
  end

  // Beat and key position
  logic [1:0]            beat_index;
  logic [3:0]            key_index;
  logic [SLICE_BITS-1:0] slice_index;
  logic                  operand_valid;
  logic                  operand_free;
  logic                  group_first;
  logic                  beat_take;

  assign operand_free = !operand_valid || slice_index == SLICE_BITS'(SLICES - 1);
  assign group_first  = key_index == 4'd0 && beat_index == 2'd0;
  assign beat_ready   = reset_n && operand_free && (!group_first || group_grant);
  assign beat_take    = beat_valid && beat_ready;
  assign group_start  = beat_take && group_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= 2'd0;
      key_index  <= 4'd0;
    end else begin
      if (beat_take) begin
        beat_index <= beat_index + 2'd1;
        if (beat_index == 2'd3) begin
          key_index <= key_index + 4'd1;
        end
      end
    end
  end

  // Operand register, with the query slice of the same beat
  logic [255:0] key_operand;
  logic [255:0] query_operand;
  logic [1:0]   operand_beat;
  logic         clk_operand;

  tka_clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (beat_take || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    key_operand   <= beat_data;
    query_operand <= query_bank[beat_index];
    operand_beat  <= beat_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      slice_index   <= '0;
    end else begin
      if (beat_take) begin
        operand_valid <= 1'b1;
        slice_index   <= '0;
      end else if (operand_valid && slice_index == SLICE_BITS'(SLICES - 1)) begin
        operand_valid <= 1'b0;
      end else if (operand_valid) begin
        slice_index <= slice_index + SLICE_BITS'(1);
      end
    end
  end

  // Select the lanes of this slice
  logic [LANES*8-1:0] key_lanes;
  logic [LANES*8-1:0] query_lanes;

  if (SLICES == 1) begin : g_full
    assign key_lanes   = key_operand;
    assign query_lanes = query_operand;
  end else begin : g_sliced
    assign key_lanes   = key_operand[slice_index * LANES * 8 +: LANES * 8];
    assign query_lanes = query_operand[slice_index * LANES * 8 +: LANES * 8];
  end

  logic slice_first;
  logic slice_last;

  assign slice_first = operand_beat == 2'd0 && slice_index == '0;
  assign slice_last  = operand_beat == 2'd3 && slice_index == SLICE_BITS'(SLICES - 1);

  // Products and first tree level, four lanes a part
  logic signed [15:0] product [LANES];
  logic signed [17:0] part_sum [PARTS];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      product[i] = $signed(key_lanes[8*i +: 8]) * $signed(query_lanes[8*i +: 8]);
    end
    for (int p = 0; p < PARTS; p++) begin
      part_sum[p] = '0;
      for (int i = 0; i < 4; i++) begin
        part_sum[p] = part_sum[p] + 18'(product[4*p + i]);
      end
    end
  end

  logic signed [17:0] part_reg [PARTS];
  logic               part_valid;
  logic               part_first;
  logic               part_last;
  logic               clk_part;

  tka_clock_gate u_cg_part (
    .clk         (clk),
    .enable      (operand_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_part)
  );

  always_ff @(posedge clk_part) begin
    part_reg   <= part_sum;
    part_first <= slice_first;
    part_last  <= slice_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= operand_valid;
    end
  end

  // Second tree level
  logic signed [20:0] slice_sum;

  always_comb begin
    slice_sum = '0;
    for (int p = 0; p < PARTS; p++) begin
      slice_sum = slice_sum + 21'(part_reg[p]);
    end
  end

  logic signed [20:0] slice_reg;
  logic               slice_valid;
  logic               slice_reg_first;
  logic               slice_reg_last;
  logic               clk_slice;

  tka_clock_gate u_cg_slice (
    .clk         (clk),
    .enable      (part_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_slice)
  );

  always_ff @(posedge clk_slice) begin
    slice_reg       <= slice_sum;
    slice_reg_first <= part_first;
    slice_reg_last  <= part_last;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= part_valid;
    end
  end

  // Accumulate over the key
  logic signed [22:0] accumulator;
  logic               key_done;
  logic               clk_accumulate;

  tka_clock_gate u_cg_accumulate (
    .clk         (clk),
    .enable      (slice_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulate)
  );

  always_ff @(posedge clk_accumulate) begin
    if (slice_reg_first) begin
      accumulator <= 23'(slice_reg);
    end else begin
      accumulator <= accumulator + 23'(slice_reg);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_done <= 1'b0;
    end else begin
      key_done <= slice_valid && slice_reg_last;
    end
  end

  // Shift and saturate
  logic signed [22:0] shifted;
  logic signed [15:0] saturated;

  assign shifted = accumulator >>> shift;

  always_comb begin
    if (shifted > 23'sd32767) begin
      saturated = 16'sh7fff;
    end else if (shifted < -23'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = shifted[15:0];
    end
  end

  logic clk_score;

  tka_clock_gate u_cg_score (
    .clk         (clk),
    .enable      (key_done || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_score)
  );

  always_ff @(posedge clk_score) begin
    score      <= saturated;
    score_cand <= tag_cand;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= key_done;
    end
  end

  // Pop the tag as its score is registered
  assign tag_pop = key_done;

  // A key's tag is pushed when its read is issued, long before its beats
  // arrive, so it must be present by the time the score is complete.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_n && key_done && !tag_valid) begin
      $error("tka_score: key completed with no tag");
    end
  end
`endif

endmodule
