// Selection unit testbench

module tka_select_tb;

  localparam int HEADS       = 8;
  localparam int ROUNDS      = 8;
  localparam int CANDIDATES  = 512;
  localparam int SURVIVORS   = 256;
  localparam int GROUP_SIZE  = 16;
  localparam int SCORE_DELAY = 6;
  localparam int STALL_LIMIT = 5000;

  // The specification allows 20 cycles from a group's last key beat to its
  // sorted run. The score side takes 7 of them, which leaves 13 here.
  localparam int SORT_LIMIT = 13;

  // Head scenarios
  // readback latency: 0 random 1 to 3, otherwise that many cycles
  // readback spread: up to that many idle cycles between readbacks, so that
  //   readbacks fall behind the survivors as index beats would on a slow fabric
  // key pacing: 0 one key every 4 cycles, 1 every cycle, 2 bursts and pauses, 3 random 1 to 8
  int readback_latency [HEADS] = '{0, 7, 8, 200, 0, 200, 200, 0};
  int readback_spread  [HEADS] = '{0, 0, 0, 0, 0, 0, 6, 3};
  int key_pacing       [HEADS] = '{0, 1, 2, 0, 1, 3, 1, 1};
  int stall_percent    [HEADS] = '{0, 30, 50, 10, 70, 0, 0, 0};
  int tie_percent      [HEADS] = '{20, 60, 10, 30, 40, 20, 30, 30};
  int saturate_percent [HEADS] = '{10, 5, 40, 10, 20, 10, 10, 10};

  logic        clk = 1'b0;
  logic        reset_n;
  logic        scan_en;
  logic        score_valid;
  logic [15:0] score;
  logic [15:0] score_cand;
  logic        group_start;
  logic        group_grant;
  logic        head_start;
  logic [3:0]  round;
  logic        round_done;
  logic        survivor_valid;
  logic        survivor_ready;
  logic [7:0]  survivor_rank;
  logic [15:0] survivor_cand;
  logic        readback_valid;
  logic [7:0]  readback_rank;
  logic [15:0] readback_cand;
  logic        readback_done;

  always #1 clk = ~clk;

  tka_select dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .score_valid    (score_valid),
    .score          (score),
    .score_cand     (score_cand),
    .group_start    (group_start),
    .group_grant    (group_grant),
    .head_start     (head_start),
    .round          (round),
    .round_done     (round_done),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .survivor_rank  (survivor_rank),
    .survivor_cand  (survivor_cand),
    .readback_valid (readback_valid),
    .readback_rank  (readback_rank),
    .readback_cand  (readback_cand),
    .readback_done  (readback_done)
  );

  // Head data and reference
  logic [31:0] feed_key [ROUNDS][CANDIDATES];
  logic [15:0] expected_cand [ROUNDS][SURVIVORS];

  function automatic logic [31:0] make_key(input logic [15:0] value, input logic [15:0] cand);
    return {~value[15], value[14:0], ~cand};
  endfunction

  function automatic logic [15:0] random_score(input int head);
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < tie_percent[head]) begin
      return 16'($urandom_range(0, 6) - 3);
    end else if (pick < tie_percent[head] + saturate_percent[head]) begin
      return $urandom_range(0, 1) != 0 ? 16'h7fff : 16'h8000;
    end
    return 16'($urandom);
  endfunction

  task automatic prepare_head(input int head);
    logic [15:0] cands [CANDIDATES];
    logic [31:0] ranked [$];
    logic [31:0] key;
    int          other;

    for (int index = 0; index < CANDIDATES; index++) begin
      cands[index] = 16'(index);
    end
    for (int r = 0; r < ROUNDS; r++) begin
      // children of the previous round's survivors, in random order
      if (r > 0) begin
        for (int rank = 0; rank < SURVIVORS; rank++) begin
          cands[2*rank]     = {expected_cand[r-1][rank][14:0], 1'b0};
          cands[2*rank + 1] = {expected_cand[r-1][rank][14:0], 1'b1};
        end
      end
      for (int index = CANDIDATES - 1; index > 0; index--) begin
        other = $urandom_range(0, index);
        {cands[index], cands[other]} = {cands[other], cands[index]};
      end
      ranked.delete();
      for (int index = 0; index < CANDIDATES; index++) begin
        key = make_key(random_score(head), cands[index]);
        feed_key[r][index] = key;
        ranked.push_back(key);
      end
      ranked.rsort();
      for (int rank = 0; rank < SURVIVORS; rank++) begin
        expected_cand[r][rank] = ~ranked[rank][15:0];
      end
    end
  endtask

  // Run state
  int cycle;
  int errors;
  int head;
  int last_progress;
  bit head_running;
  bit start_pending;

  // feeder
  int feed_round;
  int feed_index;
  int next_key_cycle;
  int score_due [$];
  logic [31:0] score_key [$];
  int group_last_cycle [$];

  // survivor sink
  bit          survivor_held;
  logic [7:0]  held_rank;
  logic [15:0] held_cand;
  int sink_round;
  int sink_rank;
  int round_done_cycle;

  // readbacks
  int readback_due [$];
  int readback_queue_rank [$];
  logic [15:0] readback_queue_cand [$];
  int last_readback_due;
  bit readback_expected;
  logic [15:0] readback_expected_cand;
  int readback_done_cycle;
  int readback_count;

  // figures and coverage
  int sort_cycles_worst;
  int sort_count;
  int merge_start_cycle;
  bit merge_full;
  int merge_cycles_worst;
  int merge_full_count;
  int grant_waits;
  int readbacks_during_final;
  int writes_delayed;
  int overlap_cycles_checked;

  function automatic int key_interval();
    case (key_pacing[head])
      0: return 4;
      1: return 1;
      2: begin
        int pick;
        pick = $urandom_range(0, 99);
        if (pick < 70) return 4;
        if (pick < 90) return $urandom_range(1, 3);
        return $urandom_range(5, 40);
      end
      default: return $urandom_range(1, 8);
    endcase
  endfunction

  function automatic int readback_delay();
    if (readback_latency[head] == 0) begin
      return $urandom_range(1, 3);
    end
    return readback_latency[head];
  endfunction

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d head %0d: %s", cycle, head, message);
  endtask

  // Check bank use at every edge
  always @(posedge clk) begin
    if (reset_n) begin
      overlap_cycles_checked++;
      if (dut.u_merge.bank_overlap != 4'b0000) begin
        fail($sformatf("bank accessed twice in one cycle (%b)", dut.u_merge.bank_overlap));
      end
    end
  end

  // Drive and check between edges
  always @(negedge clk) begin
    bit ready;
    int due;
    cycle++;
    score_valid    <= 1'b0;
    group_start    <= 1'b0;
    head_start     <= 1'b0;
    readback_valid <= 1'b0;
    readback_done  <= 1'b0;

    if (start_pending) begin
      start_pending = 1'b0;
      head_start   <= 1'b1;
    end

    if (reset_n && head_running) begin
      // emit scores
      if (score_due.size() != 0 && score_due[0] <= cycle) begin
        void'(score_due.pop_front());
        score_valid <= 1'b1;
        score       <= {~score_key[0][31], score_key[0][30:16]};
        score_cand  <= ~score_key[0][15:0];
        void'(score_key.pop_front());
      end

      // take keys, reserving a run register for each group
      if (feed_round < ROUNDS && cycle >= next_key_cycle) begin
        if (feed_index % GROUP_SIZE != 0 || group_grant) begin
          if (feed_index % GROUP_SIZE == 0) begin
            group_start <= 1'b1;
          end
          if (feed_index % GROUP_SIZE == GROUP_SIZE - 1) begin
            group_last_cycle.push_back(cycle + SCORE_DELAY);
          end
          score_due.push_back(cycle + SCORE_DELAY);
          score_key.push_back(feed_key[feed_round][feed_index]);
          next_key_cycle = cycle + key_interval();
          // round 1 index beats are all back before its last key read
          if (feed_round == 0 && feed_index == CANDIDATES - 1) begin
            readback_done <= 1'b1;
          end
          feed_index++;
          if (feed_index == CANDIDATES) begin
            feed_index = 0;
            feed_round++;
          end
        end else begin
          grant_waits++;
        end
      end

      // take survivors, which must hold while stalled
      if (survivor_held && (!survivor_valid || survivor_rank != held_rank || survivor_cand != held_cand)) begin
        fail("survivor changed while stalled");
      end
      ready = $urandom_range(0, 99) >= stall_percent[head];
      survivor_ready <= ready;
      survivor_held   = survivor_valid && !ready;
      held_rank       = survivor_rank;
      held_cand       = survivor_cand;
      if (survivor_valid && ready) begin
        last_progress = cycle;
        if (sink_round >= ROUNDS) begin
          fail("survivor after the last round");
        end else begin
          if (survivor_rank != 8'(sink_rank)) begin
            fail($sformatf("round %0d survivor rank %0d, expected %0d", sink_round + 1, survivor_rank, sink_rank));
          end
          if (survivor_cand != expected_cand[sink_round][sink_rank]) begin
            fail($sformatf("round %0d rank %0d cand %0d, expected %0d", sink_round + 1, sink_rank,
                           survivor_cand, expected_cand[sink_round][sink_rank]));
          end
          if (sink_round < 6) begin
            due = cycle + readback_delay();
            if (due <= last_readback_due) begin
              due = last_readback_due + 1;
            end
            last_readback_due = due + $urandom_range(0, readback_spread[head]);
            readback_due.push_back(last_readback_due);
            readback_queue_rank.push_back(sink_rank);
            readback_queue_cand.push_back(expected_cand[sink_round][sink_rank]);
          end
          sink_rank++;
          if (sink_rank == SURVIVORS) begin
            round_done_cycle = cycle + 1;
            $display("head %0d round %0d: %0d survivors checked at cycle %0d", head, sink_round + 1, SURVIVORS, cycle);
            sink_rank = 0;
            sink_round++;
          end
        end
      end

      // check round_done
      if (round_done != (cycle == round_done_cycle)) begin
        fail($sformatf("round_done %0b, expected %0b", round_done, cycle == round_done_cycle));
      end

      // check the last readback and issue the next
      if (readback_expected) begin
        readback_expected = 1'b0;
        if (readback_cand !== readback_expected_cand) begin
          fail($sformatf("readback cand %0h, expected %0h", readback_cand, readback_expected_cand));
        end
      end
      if (readback_due.size() != 0 && readback_due[0] <= cycle) begin
        void'(readback_due.pop_front());
        readback_valid         <= 1'b1;
        readback_rank          <= 8'(readback_queue_rank[0]);
        readback_expected      = 1'b1;
        readback_expected_cand = readback_queue_cand[0];
        readback_count++;
        if (dut.u_merge.out_final && dut.u_merge.out_pending != 2'b00) begin
          readbacks_during_final++;
        end
        if (readback_queue_rank[0] == SURVIVORS - 1) begin
          readback_done_cycle = cycle + $urandom_range(1, 4);
        end
        void'(readback_queue_rank.pop_front());
        void'(readback_queue_cand.pop_front());
      end
      if (cycle == readback_done_cycle) begin
        readback_done <= 1'b1;
      end

      round <= 4'(sink_round < ROUNDS ? sink_round + 1 : ROUNDS);
    end
  end

  // Measure sort latency and merge length
  // Sampled at the edge, where the inputs driven for it have settled.
  always @(posedge clk) begin
    if (reset_n && head_running) begin
      if (dut.u_sorter.sorted_valid) begin
        int latency;
        if (group_last_cycle.size() == 0) begin
          fail("sorted run without a group");
        end else begin
          // the run register holds the run from the next cycle on
          latency = cycle + 1 - group_last_cycle.pop_front();
          if (latency > sort_cycles_worst) begin
            sort_cycles_worst = latency;
          end
          sort_count++;
        end
      end
      if (dut.u_merge.start) begin
        merge_start_cycle = cycle;
        merge_full = dut.u_merge.list_length == 9'd256 && !dut.u_merge.final_merge;
      end
      // a full merge ends when its runs are released, and the next can start a cycle later
      if (dut.u_merge.merge_release && merge_full) begin
        if (cycle + 1 - merge_start_cycle > merge_cycles_worst) begin
          merge_cycles_worst = cycle + 1 - merge_start_cycle;
        end
        merge_full_count++;
      end
      for (int parity = 0; parity < 2; parity++) begin
        if (dut.u_merge.out_pending[parity] && dut.u_merge.readback_hit[parity]) begin
          writes_delayed++;
        end
      end
    end
  end

  // Sequence heads
  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    reset_n        = 1'b0;
    scan_en        = 1'b0;
    score_valid    = 1'b0;
    score          = '0;
    score_cand     = '0;
    group_start    = 1'b0;
    head_start     = 1'b0;
    round          = 4'd1;
    survivor_ready = 1'b0;
    readback_valid = 1'b0;
    readback_rank  = '0;
    readback_done  = 1'b0;
    head_running   = 1'b0;
    start_pending  = 1'b0;
    repeat (8) @(negedge clk);
    reset_n = 1'b1;
    repeat (4) @(negedge clk);

    for (head = 0; head < HEADS; head++) begin
      prepare_head(head);
      feed_round          = 0;
      feed_index          = 0;
      sink_round          = 0;
      sink_rank           = 0;
      round_done_cycle    = -1;
      readback_done_cycle = -1;
      last_readback_due   = 0;
      next_key_cycle      = cycle + 3;
      last_progress       = cycle;
      start_pending       = 1'b1;
      head_running        = 1'b1;
      $display("head %0d: readback latency %0d, key pacing %0d, stalls %0d%%", head,
               readback_latency[head], key_pacing[head], stall_percent[head]);
      while (sink_round < ROUNDS || readback_due.size() != 0 || readback_expected) begin
        @(negedge clk);
        if (cycle - last_progress > STALL_LIMIT) begin
          $fatal(1, "cycle %0d head %0d: no survivor for %0d cycles (round %0d, rank %0d)",
                 cycle, head, STALL_LIMIT, sink_round + 1, sink_rank);
        end
      end
      repeat (4) @(negedge clk);
      head_running = 1'b0;
      @(negedge clk);
    end

    // Report figures and coverage
    $display("readbacks %0d, during a final merge %0d, bank writes delayed by readbacks %0d",
             readback_count, readbacks_during_final, writes_delayed);
    $display("group starts held back by the reservation %0d, bank checks %0d", grant_waits, overlap_cycles_checked);
    $display("sorted groups %0d, full merges %0d", sort_count, merge_full_count);
    $display("FIGURE select_sort_cycles %0d", sort_cycles_worst);
    $display("FIGURE select_merge_cycles %0d", merge_cycles_worst);
    if (sort_count != HEADS * ROUNDS * CANDIDATES / GROUP_SIZE) begin
      fail($sformatf("%0d sorted groups", sort_count));
    end
    if (sort_cycles_worst > SORT_LIMIT) begin
      fail($sformatf("sort latency %0d over %0d", sort_cycles_worst, SORT_LIMIT));
    end
    if (merge_full_count == 0 || merge_cycles_worst < 128) begin
      fail("no full merge measured");
    end
    if (readback_count != HEADS * 6 * SURVIVORS) begin
      fail($sformatf("%0d readbacks", readback_count));
    end
    if (readbacks_during_final == 0 || writes_delayed == 0 || grant_waits == 0) begin
      fail("final-merge readback overlap or reservation not exercised");
    end
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
