// Round controller

module tka_round (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic [255:0] q_data,

  input  logic         cfg_enable,
  input  logic [3:0]   cfg_shift,

  output logic [39:7]  key_base,
  output logic [39:5]  index_base,
  output logic [3:0]   shift,

  output logic         query_write,
  output logic [1:0]   query_beat,
  output logic [255:0] query_data,

  output logic         head_start,
  output logic [3:0]   round,
  input  logic         round_done,

  input  logic         survivor_valid,
  output logic         survivor_ready,
  input  logic [7:0]   survivor_rank,
  input  logic [15:0]  survivor_cand,

  output logic         gather_survivor_valid,
  input  logic         gather_survivor_ready,
  output logic [7:0]   gather_survivor_rank,
  output logic [15:0]  gather_survivor_cand,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,
  output logic         res_last,

  input  logic         index_error_event,
  input  logic         read_error_event,
  input  logic         clear_index_error,
  input  logic         clear_read_error,
  output logic         status_busy,
  output logic         status_index_error,
  output logic         status_read_error,
  output logic [31:0]  heads_count
);

  // Query port handshake
  logic       q_ready_reg;
  logic       q_fire;
  logic [2:0] q_count;
  logic [2:0] q_count_next;
  logic       loaded;
  logic       loaded_next;
  logic       descriptor_fire;
  logic       result_fire;

  assign q_ready         = q_ready_reg && port_reset_n;
  assign q_fire          = q_valid && q_ready;
  assign descriptor_fire = q_fire && q_count == 3'd0;

  always_comb begin
    q_count_next = q_count;
    if (q_fire) begin
      q_count_next = (q_count == 3'd4) ? 3'd0 : q_count + 3'd1;
    end
  end

  // A head stays loaded until its last result has been transferred.
  assign loaded_next = descriptor_fire || (loaded && !(result_fire && res_last));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      q_count     <= 3'd0;
      loaded      <= 1'b0;
      q_ready_reg <= 1'b0;
    end else begin
      q_count     <= q_count_next;
      loaded      <= loaded_next;
      q_ready_reg <= (q_count_next != 3'd0) || (cfg_enable && !loaded_next);
    end
  end

  // Capture a transferred beat
  logic [255:0] q_data_reg;
  logic         clk_q_data;

  tka_clock_gate u_cg_q_data (
    .clk         (clk),
    .enable      (q_fire || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_q_data)
  );

  always_ff @(posedge clk_q_data) begin
    q_data_reg <= q_data;
  end

  logic       beat_pending;
  logic [2:0] beat_position;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_pending  <= 1'b0;
      beat_position <= 3'd0;
    end else begin
      beat_pending  <= q_fire;
      beat_position <= q_count;
    end
  end

  // Descriptor fields and the head's shift
  logic clk_descriptor;
  logic descriptor_load;

  assign descriptor_load = beat_pending && beat_position == 3'd0;

  tka_clock_gate u_cg_descriptor (
    .clk         (clk),
    .enable      (descriptor_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_descriptor)
  );

  always_ff @(posedge clk_descriptor) begin
    if (!reset_n) begin
      key_base   <= '0;
      index_base <= '0;
    end else begin
      key_base   <= q_data_reg[39:7];
      index_base <= q_data_reg[103:69];
    end
  end

  // Take SHIFT in the cycle of the descriptor transfer
  logic clk_shift;

  tka_clock_gate u_cg_shift (
    .clk         (clk),
    .enable      (descriptor_fire || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_shift)
  );

  always_ff @(posedge clk_shift) begin
    if (!reset_n) begin
      shift <= 4'd0;
    end else begin
      shift <= cfg_shift;
    end
  end

  // Query beats to the score array
  assign query_write = beat_pending && beat_position != 3'd0;
  assign query_beat  = 2'(beat_position - 3'd1);
  assign query_data  = q_data_reg;

  // Rounds
  logic result_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_start <= 1'b0;
      round      <= 4'd0;
    end else begin
      head_start <= query_write && query_beat == 2'd3;
      if (result_done) begin
        round <= 4'd0;
      end else if (head_start) begin
        round <= 4'd1;
      end else if (round_done && round != 4'd0 && round != 4'd8) begin
        round <= round + 4'd1;
      end
    end
  end

  // Survivors to the gather engine in rounds 1 to 7
  logic final_round;
  logic result_take;

  assign final_round           = round == 4'd8;
  assign gather_survivor_valid = survivor_valid && !final_round;
  assign gather_survivor_rank  = survivor_rank;
  assign gather_survivor_cand  = survivor_cand;

  // Result port with a skid register, so that res_ready reaches no
  // further than the two result registers.
  logic        res_valid_reg;
  logic [15:0] res_token;
  logic        skid_valid;
  logic [15:0] skid_token;
  logic        skid_last;
  logic        res_load;
  logic        clk_result;
  logic        clk_skid;

  assign survivor_ready = final_round ? !skid_valid : gather_survivor_ready;
  assign result_take    = survivor_valid && final_round && !skid_valid;
  assign res_valid      = res_valid_reg && port_reset_n;
  assign result_fire    = res_valid && res_ready;
  assign res_load       = !res_valid_reg || result_fire;
  assign result_done    = result_fire && res_last;
  assign res_data       = {16'd0, res_token};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid_reg <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (res_load) begin
      res_valid_reg <= skid_valid || result_take;
      skid_valid    <= 1'b0;
    end else if (result_take) begin
      skid_valid <= 1'b1;
    end
  end

  tka_clock_gate u_cg_result (
    .clk         (clk),
    .enable      ((res_load && (skid_valid || result_take)) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_result)
  );

  always_ff @(posedge clk_result) begin
    if (!reset_n) begin
      res_token <= 16'd0;
      res_last  <= 1'b0;
    end else if (skid_valid) begin
      res_token <= skid_token;
      res_last  <= skid_last;
    end else begin
      res_token <= survivor_cand;
      res_last  <= survivor_rank == 8'd255;
    end
  end

  tka_clock_gate u_cg_skid (
    .clk         (clk),
    .enable      ((!res_load && result_take) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid_token <= survivor_cand;
    skid_last  <= survivor_rank == 8'd255;
  end

  // Status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_index_error <= 1'b0;
      status_read_error  <= 1'b0;
    end else begin
      status_index_error <= index_error_event || (status_index_error && !clear_index_error);
      status_read_error  <= read_error_event || (status_read_error && !clear_read_error);
    end
  end

  assign status_busy = loaded;

  logic clk_heads;

  tka_clock_gate u_cg_heads (
    .clk         (clk),
    .enable      (result_done || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_heads)
  );

  always_ff @(posedge clk_heads) begin
    if (!reset_n) begin
      heads_count <= 32'd0;
    end else begin
      heads_count <= heads_count + 32'd1;
    end
  end

endmodule
