// Score array testbench

module tka_score_tb;

  parameter int LANES = 32;
  parameter int HEADS = 40;
  parameter int KEYS  = 64;

  localparam int MAX_LATENCY = (LANES == 32) ? 5 : 6;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #500 clk = ~clk;

  logic         query_write = 1'b0;
  logic [1:0]   query_beat = 2'd0;
  logic [255:0] query_data = '0;
  logic [3:0]   shift = 4'd0;
  logic         beat_valid = 1'b0;
  logic [255:0] beat_data = '0;
  logic         beat_ready;
  logic         group_grant = 1'b0;
  logic         group_start;
  logic         tag_valid;
  logic [15:0]  tag_cand;
  logic         tag_pop;
  logic         score_valid;
  logic [15:0]  score;
  logic [15:0]  score_cand;

  tka_score #(.LANES(LANES)) dut (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (1'b0),
    .query_write (query_write),
    .query_beat  (query_beat),
    .query_data  (query_data),
    .shift       (shift),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_ready  (beat_ready),
    .group_grant (group_grant),
    .group_start (group_start),
    .tag_valid   (tag_valid),
    .tag_cand    (tag_cand),
    .tag_pop     (tag_pop),
    .score_valid (score_valid),
    .score       (score),
    .score_cand  (score_cand)
  );

  // Stimulus and expected results
  logic signed [7:0] query [128];
  logic [255:0]      beat_queue [$];
  logic [15:0]       tag_queue [$];
  logic [15:0]       expect_cand [$];
  logic signed [15:0] expect_score [$];
  int                last_take_cycle [$];

  int errors = 0;
  int scores_seen = 0;
  int saturated_high = 0;
  int saturated_low = 0;
  int cycle = 0;
  int beats_taken = 0;
  int groups_seen = 0;
  int worst_latency = 0;

  assign tag_valid = tag_queue.size() != 0;
  assign tag_cand  = tag_valid ? tag_queue[0] : 16'hxxxx;

  function automatic logic signed [15:0] reference_score(input int dot, input int amount);
    int shifted;
    shifted = dot >>> amount;
    if (shifted > 32767) begin
      return 16'sh7fff;
    end
    if (shifted < -32768) begin
      return 16'sh8000;
    end
    return 16'(shifted);
  endfunction

  function automatic logic [7:0] pick_element(input int style);
    case (style)
      0: return 8'h80;
      1: return 8'h7f;
      default: return 8'($urandom);
    endcase
  endfunction

  // Count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Tag FIFO of the gather engine, popped after the edge that sampled it
  logic tag_popped = 1'b0;
  logic beat_taken = 1'b0;

  always @(posedge clk) begin
    tag_popped = reset_n && tag_pop;
    beat_taken = reset_n && beat_valid && beat_ready;
  end

  // Beat source with random gaps
  always @(negedge clk) begin
    if (tag_popped) begin
      if (tag_queue.size() == 0) begin
        $error("tag popped from an empty FIFO");
        errors++;
      end else begin
        void'(tag_queue.pop_front());
      end
    end
    if (beat_taken) begin
      beat_valid = 1'b0;
    end
    if (!beat_valid && beat_queue.size() != 0 && ($urandom % 4) != 0) begin
      beat_data  = beat_queue.pop_front();
      beat_valid = 1'b1;
    end
    if (($urandom % 8) == 0) begin
      group_grant = !group_grant;
    end
  end

  // Watch beats and group starts
  always @(posedge clk) begin
    if (reset_n) begin
      if (beat_valid && beat_ready) begin
        if (beats_taken % 64 == 0) begin
          if (!group_grant) begin
            $error("first beat of a group taken without group_grant");
            errors++;
          end
          if (!group_start) begin
            $error("no group_start on the first beat of group %0d", beats_taken / 64);
            errors++;
          end
          groups_seen++;
        end else if (group_start) begin
          $error("group_start on beat %0d of a group", beats_taken % 64);
          errors++;
        end
        if (beats_taken % 4 == 3) begin
          last_take_cycle.push_back(cycle);
        end
        beats_taken++;
      end else if (group_start) begin
        $error("group_start without a beat taken");
        errors++;
      end
    end
  end

  // Check every score
  always @(posedge clk) begin
    if (reset_n) begin
      if ($isunknown(score_valid)) begin
        $error("score_valid is unknown");
        errors++;
      end
      if (score_valid) begin
        int latency;
        if (expect_score.size() == 0) begin
          $error("unexpected score");
          errors++;
        end else begin
          logic signed [15:0] wanted_score;
          logic [15:0] wanted_cand;
          wanted_score = expect_score.pop_front();
          wanted_cand  = expect_cand.pop_front();
          latency = cycle - last_take_cycle.pop_front();
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
          if (score !== wanted_score || score_cand !== wanted_cand) begin
            $error("score %0d of candidate %0d, expected %0d of %0d", $signed(score), score_cand, wanted_score, wanted_cand);
            errors++;
          end
          if (latency > MAX_LATENCY) begin
            $error("score %0d cycles after the last beat, bound %0d", latency, MAX_LATENCY);
            errors++;
          end
          if (wanted_score == 16'sh7fff) saturated_high++;
          if (wanted_score == 16'sh8000) saturated_low++;
          scores_seen++;
        end
      end
    end
  end

  task automatic load_head(input int head);
    int style;
    int amount;
    style  = head % 4;
    amount = (head < 16) ? head : int'($urandom % 16);
    @(negedge clk);
    shift = 4'(amount);
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 32; i++) begin
        query[32*b + i] = pick_element(style);
        query_data[8*i +: 8] = query[32*b + i];
      end
      query_write = 1'b1;
      query_beat  = 2'(b);
      @(negedge clk);
    end
    query_write = 1'b0;
  endtask

  task automatic queue_keys(input int head);
    for (int k = 0; k < KEYS; k++) begin
      logic [7:0] key [128];
      int style;
      int dot;
      logic [15:0] cand;
      style = (k < 8) ? k % 3 : 2;
      dot = 0;
      for (int i = 0; i < 128; i++) begin
        key[i] = pick_element(style);
        dot += $signed(key[i]) * $signed(query[i]);
      end
      cand = 16'(head * KEYS + k);
      tag_queue.push_back(cand);
      expect_cand.push_back(cand);
      expect_score.push_back(reference_score(dot, int'(shift)));
      for (int b = 0; b < 4; b++) begin
        logic [255:0] beat;
        for (int i = 0; i < 32; i++) begin
          beat[8*i +: 8] = key[32*b + i];
        end
        beat_queue.push_back(beat);
      end
    end
  endtask

  initial begin
    $display("tka_score_tb: LANES %0d, %0d heads of %0d keys", LANES, HEADS, KEYS);
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    for (int head = 0; head < HEADS; head++) begin
      load_head(head);
      queue_keys(head);
      begin
        int waited;
        waited = 0;
        while (expect_score.size() != 0 && waited < KEYS * 64 + 200) begin
          @(posedge clk);
          waited++;
        end
        if (expect_score.size() != 0) begin
          $error("head %0d timed out with %0d scores missing", head, expect_score.size());
          errors++;
        end
      end
      repeat (8) @(posedge clk);
      if (head % 10 == 9) begin
        $display("  head %0d done, %0d scores checked", head, scores_seen);
      end
    end

    $display("scores %0d, groups %0d, saturated high %0d, low %0d, worst latency %0d cycles",
             scores_seen, groups_seen, saturated_high, saturated_low, worst_latency);
    if (saturated_high == 0 || saturated_low == 0) begin
      $error("saturation not reached at both ends");
      errors++;
    end
    if (scores_seen != HEADS * KEYS) begin
      $error("%0d scores seen, %0d expected", scores_seen, HEADS * KEYS);
      errors++;
    end
    if (errors != 0) begin
      $error("TEST FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
