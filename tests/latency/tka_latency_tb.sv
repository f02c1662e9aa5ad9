// Latency testbench

`timescale 1ns / 1ps

module tka_latency_tb;

  localparam int HEAD_LIMIT  = 100000;
  localparam int GROUPS      = 256;
  localparam int RESPAWNS    = 6 * 256;
  localparam int KEY_READS   = 8 * 512;
  localparam int INDEX_READS = 7 * 256;

  localparam logic [39:0] KEY_BASE   = 40'h31_2000_0000;
  localparam logic [39:0] INDEX_BASE = 40'h0A_4000_0000;
  localparam logic [39:0] INDEX_SIZE = 40'd260096;

  // Resets, in cycles of their own clocks
  localparam int MAIN_RESET_CYCLES = 100;
  localparam int APB_RESET_CYCLES  = 10;

  // The APB clock, its first edge and where its inputs change, in ns
  localparam realtime PCLK_NS        = 10.0;
  localparam realtime PCLK_OFFSET_NS = 3.3;
  localparam realtime PCLK_DRIVE_NS  = 0.1;

  // Each sample event comes this long before its rising edge, in ns
  localparam realtime SAMPLE_LEAD_NS = 0.001;

  int  heads         = 2;
  int  sort_bound    = 20;
  int  respawn_bound = 6;
  int  head_bound    = 45000;

  // Cycles a first beat may wait on group_grant over the run, judged only
  // when given (+group_wait_bound)
  int  group_wait_bound = -1;

  // Fabric latency in cycles of clk and main clock period in ns, as in
  // tb/tka_tb.sv (+lat, +period_ns)
  int  latency   = 200;
  real period_ns = 1.0;

  // The main clock in whole picoseconds, so that every period is exact: its
  // high and low phases, and where the inputs of the clk domain change after
  // a rising edge (a tenth of the period)
  realtime clk_high_ns  = 0.5;
  realtime clk_low_ns   = 0.5;
  realtime clk_drive_ns = 0.1;

  // Drive both clocks, with a sample event just before each rising edge
  logic clk = 1'b0;
  logic pclk = 1'b0;
  event clk_sample;
  event pclk_sample;
  int   pclk_edges = 0;

  task automatic start_clocks();
    longint period_ps;
    period_ps    = longint'(period_ns * 1000.0);
    clk_high_ns  = realtime'(period_ps / 2) / 1000.0;
    clk_low_ns   = realtime'(period_ps - period_ps / 2) / 1000.0;
    clk_drive_ns = realtime'(period_ps / 10) / 1000.0;
    fork
      forever begin
        #(clk_low_ns - SAMPLE_LEAD_NS);
        -> clk_sample;
        #(SAMPLE_LEAD_NS) clk = 1'b1;
        #(clk_high_ns) clk = 1'b0;
      end
      begin
        #(PCLK_OFFSET_NS);
        forever begin
          #(PCLK_NS / 2.0 - SAMPLE_LEAD_NS);
          -> pclk_sample;
          #(SAMPLE_LEAD_NS) pclk = 1'b1;
          pclk_edges++;
          #(PCLK_NS / 2.0) pclk = 1'b0;
        end
      end
    join_none
  endtask

  // Design under test
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [255:0] q_data = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic         axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic         axi_rid = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = 2'd0;
  logic         axi_rlast = 1'b0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [31:0]  res_data;
  logic         res_last;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  tka_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .q_valid     (q_valid),
    .q_ready     (q_ready),
    .q_data      (q_data),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_last    (res_last),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // Memory contents, computed from the address
  longint unsigned head_seed = 0;

  function automatic longint unsigned mix64(input longint unsigned value);
    longint unsigned z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Entry j of level L holds a token inside chunk j
  function automatic int unsigned index_entry(input int level, input int chunk);
    int unsigned size;
    size = 32'd128 >> level;
    return 32'(chunk) * size + 32'(mix64(head_seed ^ {16'h1D00, 16'(level), 32'(chunk)}) % 64'(size));
  endfunction

  function automatic int index_level(input logic [39:0] offset);
    int level;
    level = 0;
    while (level < 7 && offset >= 40'd2048 * ((40'd2 << level) - 40'd1)) level++;
    return level;
  endfunction

  function automatic logic [255:0] index_beat(input logic [39:0] address);
    logic [39:0]  block;
    int           level;
    int           first;
    logic [255:0] data;
    block = {address[39:5], 5'd0} - INDEX_BASE;
    level = index_level(block);
    first = int'((block - 40'd2048 * ((40'd1 << level) - 40'd1)) >> 2);
    for (int i = 0; i < 8; i++) data[32*i +: 32] = index_entry(level, first + i);
    return data;
  endfunction

  function automatic logic [255:0] key_beat(input int token, input int beat);
    logic [255:0] data;
    for (int i = 0; i < 4; i++) data[64*i +: 64] = mix64(head_seed ^ {32'h4B00_0000, 16'(token), 8'(beat), 8'(i)});
    return data;
  endfunction

  // Per-head state of the measurements
  typedef struct {
    int cycle;
    int cands [$];
  } group_t;

  typedef struct {
    logic [39:0] address;
    int          cycle;
    logic        counted;
  } respawn_t;

  int       key_tokens [$];
  int       group_cands [$];
  group_t   groups [$];
  respawn_t index_respawns [$];
  respawn_t token_respawns [$];
  int       key_beats;
  int       key_reads;
  int       index_reads;
  int       token_reads;
  int       groups_closed;
  int       groups_measured;
  int       respawns_seen;
  int       respawns_measured;
  int       token_survivors;
  int       token_counted;
  int       token_measured;
  int       results;
  logic     result_last_seen;
  int       query_beats;
  int       head_start;
  int       head_end;
  logic     run_check;
  int       run_pointer;
  int       groups_started;
  int       groups_waited;
  int       group_wait;
  int       group_wait_cycle;
  int       group_wait_group;
  int       group_wait_index;
  int       group_wait_since;
  logic [511:0] run_expected;

  // Worst cases over the whole run
  int sort_worst = 0;
  int sort_best = 1 << 30;
  int respawn_worst = 0;
  int respawn_best = 1 << 30;
  int token_worst = 0;
  int total_groups = 0;
  int total_respawns = 0;
  int total_token_counted = 0;
  int total_token_survivors = 0;
  int head_worst = 0;
  int head_best = 1 << 30;
  int heads_timed = 0;
  int total_group_wait = 0;
  int total_groups_waited = 0;
  int group_hold_longest = 0;
  int key_reads_peak = 0;

  task automatic clear_head();
    key_tokens.delete();
    group_cands.delete();
    groups.delete();
    index_respawns.delete();
    token_respawns.delete();
    key_beats         = 0;
    key_reads         = 0;
    index_reads       = 0;
    token_reads       = 0;
    groups_closed     = 0;
    groups_measured   = 0;
    respawns_seen     = 0;
    respawns_measured = 0;
    token_survivors   = 0;
    token_counted     = 0;
    token_measured    = 0;
    results           = 0;
    result_last_seen  = 1'b0;
    query_beats       = 0;
    head_start        = -1;
    head_end          = -1;
    run_check         = 1'b0;
    groups_started    = 0;
    groups_waited     = 0;
    group_wait        = 0;
    group_wait_cycle  = -1;
    group_wait_group  = -1;
    group_wait_index  = -1;
    group_wait_since  = -1;
  endtask

  function automatic int cand_of(input int token, input int round);
    return (round < 8) ? token >> (8 - round) : token;
  endfunction

  // R channel state, decided at the sample point for the next cycle
  typedef struct {
    logic [39:0] address;
    int          ready_cycle;
  } read_t;

  read_t        pending_index [$];
  read_t        pending_key [$];
  int           sent_beat = 0;
  logic         next_rvalid = 1'b0;
  logic         next_rid = 1'b0;
  logic [255:0] next_rdata = '0;
  logic         next_rlast = 1'b0;

  always @(clk_sample) begin
    cycle++;

    if (rst_n) begin
      logic r_fire;
      logic survivor_fire;

      // Check that the R channel is never held off
      r_fire = axi_rvalid && axi_rready;
      if (axi_rvalid && !axi_rready) fail("R beat not taken at full rate");

      // Take a survivor out of the merge engine
      survivor_fire = dut.survivor_valid && dut.survivor_ready;
      if (survivor_fire && dut.round >= 4'd1 && dut.round <= 4'd6) begin
        respawn_t entry;
        int level;
        level = int'(dut.round);
        entry.address = INDEX_BASE + 40'd2048 * ((40'd1 << level) - 40'd1) + 40'(8 * int'(dut.survivor_cand));
        entry.cycle   = cycle;
        entry.counted = 1'b1;
        index_respawns.push_back(entry);
        respawns_seen++;
      end
      if (survivor_fire && dut.round == 4'd7) begin
        respawn_t entry;
        if (int'(dut.survivor_rank) != token_survivors) begin
          fail($sformatf("round 7 survivor rank %0d, expected %0d", dut.survivor_rank, token_survivors));
        end
        entry.address = KEY_BASE + 40'(128 * 2 * int'(dut.survivor_cand));
        entry.cycle   = cycle;
        // Count the survivor only when every earlier round 8 key read has gone
        // out and a tag entry is free, since otherwise its read waits on the
        // walker or on a key slot rather than on the respawn path.
        entry.counted = token_reads == 2 * token_survivors && !dut.u_gather.tag_full;
        token_respawns.push_back(entry);
        token_survivors++;
        if (entry.counted) token_counted++;
      end

      // Take a read address
      if (axi_arvalid && axi_arready) begin
        read_t read;
        read.address     = axi_araddr;
        read.ready_cycle = cycle + latency;
        if (axi_arid) begin
          logic [39:0] offset;
          offset = axi_araddr - KEY_BASE;
          if (axi_arlen != 8'd3 || axi_araddr[6:0] != 7'd0 || axi_araddr < KEY_BASE || offset >= 40'h80_0000) begin
            fail($sformatf("bad key read at 0x%010h, length %0d", axi_araddr, axi_arlen));
          end
          key_tokens.push_back(int'(offset >> 7));
          pending_key.push_back(read);
          key_reads++;
          if (pending_key.size() > key_reads_peak) key_reads_peak = pending_key.size();

          // Match round 8 key reads to round 7 survivors
          if (token_survivors != 0) begin
            if (token_reads % 2 == 0) begin
              int rank;
              rank = token_reads / 2;
              if (rank >= token_respawns.size()) begin
                fail($sformatf("key read for round 7 survivor %0d before its handshake", rank));
              end else begin
                if (axi_araddr != token_respawns[rank].address) begin
                  fail($sformatf("key read 0x%010h for round 7 survivor %0d, expected 0x%010h",
                                 axi_araddr, rank, token_respawns[rank].address));
                end
                if (token_respawns[rank].counted) begin
                  int latency;
                  latency = cycle - token_respawns[rank].cycle;
                  if (latency > respawn_worst) respawn_worst = latency;
                  if (latency < respawn_best) respawn_best = latency;
                  if (latency > token_worst) token_worst = latency;
                  token_measured++;
                end
              end
            end
            token_reads++;
          end
        end else begin
          logic [39:0] offset;
          offset = axi_araddr - INDEX_BASE;
          if (axi_arlen != 8'd0 || axi_araddr[2:0] != 3'd0 || axi_araddr < INDEX_BASE || offset >= INDEX_SIZE) begin
            fail($sformatf("bad index read at 0x%010h, length %0d", axi_araddr, axi_arlen));
          end
          pending_index.push_back(read);
          index_reads++;

          // Match index reads above level 0 to survivors
          if (index_level(offset) != 0) begin
            if (index_respawns.size() == 0) begin
              fail($sformatf("index read 0x%010h with no survivor waiting", axi_araddr));
            end else begin
              respawn_t entry;
              int latency;
              entry = index_respawns.pop_front();
              if (axi_araddr != entry.address) begin
                fail($sformatf("index read 0x%010h, expected 0x%010h", axi_araddr, entry.address));
              end
              latency = cycle - entry.cycle;
              if (latency > respawn_worst) respawn_worst = latency;
              if (latency < respawn_best) respawn_best = latency;
              respawns_measured++;
            end
          end
        end
      end

      // Count key beats into groups of sixteen keys
      if (r_fire && axi_rid) begin
        key_beats++;
        if (key_beats % 4 == 0) begin
          int round;
          round = (key_beats - 1) / 2048 + 1;
          if (key_tokens.size() == 0) begin
            fail("key beat without a key read");
          end else begin
            group_cands.push_back(cand_of(key_tokens.pop_front(), round));
          end
        end
        if (key_beats % 64 == 0) begin
          group_t group;
          group.cycle = cycle;
          group.cands = group_cands;
          groups.push_back(group);
          group_cands.delete();
          groups_closed++;
        end
      end

      // Count the cycles in which a group's first beat is offered and waits
      // for a run register. While the port streams, the key buffer offers a
      // refused beat only every other cycle, because its second read yields
      // to the write into the same macro. The hold-off therefore runs from
      // the first refusal to the group's start.
      if (dut.u_score.reset_n && dut.u_score.beat_valid && dut.u_score.group_first &&
          dut.u_score.operand_free && !dut.u_score.group_grant) begin
        if (group_wait_index != groups_started) begin
          group_wait_index = groups_started;
          group_wait_since = cycle;
          groups_waited++;
          total_groups_waited++;
          if (group_wait_cycle < 0) begin
            group_wait_cycle = cycle;
            group_wait_group = groups_started;
          end
        end
        group_wait++;
        total_group_wait++;
      end
      if (dut.u_score.group_start) begin
        if (group_wait_index == groups_started && cycle - group_wait_since > group_hold_longest) begin
          group_hold_longest = cycle - group_wait_since;
        end
        groups_started++;
      end

      // See the run loaded in the previous cycle in its register
      if (run_check) begin
        if (dut.u_select.u_runs.run_keys[run_pointer] !== run_expected) begin
          fail($sformatf("run register %0d does not hold the sorted run", run_pointer));
        end
        run_check = 1'b0;
      end

      // Measure a sorted run, which is valid in its register next cycle
      if (dut.u_select.u_runs.sorted_valid) begin
        logic [511:0] keys;
        int           found [$];
        int           latency;
        int           round;
        keys = dut.u_select.u_runs.sorted_keys;
        found.delete();
        for (int i = 0; i < 16; i++) begin
          logic [15:0] field;
          field = ~keys[32*i +: 16];
          found.push_back(int'(field));
        end
        for (int i = 0; i < 15; i++) begin
          if (keys[32*i +: 32] < keys[32*(i+1) +: 32]) fail($sformatf("sorted run out of order at entry %0d", i));
        end
        run_check    = 1'b1;
        run_pointer  = int'(dut.u_select.u_runs.write_pointer);
        run_expected = keys;
        if (groups.size() == 0) begin
          fail("sorted run with no complete group");
        end else begin
          group_t group;
          int     expected [$];
          group    = groups.pop_front();
          expected = group.cands;
          expected.sort();
          found.sort();
          if (found != expected) fail($sformatf("sorted run %0d holds other candidates than its group", groups_measured));
          // A round's first groups can be sorted while the last merge of the
          // round before still streams survivors, so allow one round behind.
          round = groups_measured / 32 + 1;
          if (int'(dut.round) != round && int'(dut.round) != round - 1) begin
            fail($sformatf("group %0d of round %0d sorted in round %0d", groups_measured, round, dut.round));
          end
          latency = cycle + 1 - group.cycle;
          if (latency > sort_worst) sort_worst = latency;
          if (latency < sort_best) sort_best = latency;
          groups_measured++;
        end
      end

      // Start the head time at the descriptor's handshake, as tb/tka_tb.sv does
      if (q_valid && q_ready) begin
        if (query_beats == 0) head_start = cycle;
        query_beats++;
      end

      // Count results, and end the head time at the last one's handshake
      if (res_valid && res_ready) begin
        results++;
        if (res_last !== (results == 256)) fail($sformatf("res_last %b on result %0d", res_last, results));
        if (res_last) result_last_seen = 1'b1;
        if (results == 256) head_end = cycle;
      end

      // Retire the beat sent and choose the next one
      if (r_fire) begin
        if (axi_rid) begin
          sent_beat++;
          if (sent_beat == 4) begin
            sent_beat = 0;
            void'(pending_key.pop_front());
          end
        end else begin
          void'(pending_index.pop_front());
        end
      end
      if (r_fire || !axi_rvalid) begin
        logic index_due;
        logic key_due;
        index_due = pending_index.size() != 0 && pending_index[0].ready_cycle <= cycle + 1;
        key_due   = pending_key.size() != 0 && pending_key[0].ready_cycle <= cycle + 1;
        if (index_due && key_due && sent_beat == 0) begin
          key_due = pending_key[0].ready_cycle < pending_index[0].ready_cycle;
          index_due = !key_due;
        end else if (index_due && key_due) begin
          index_due = pending_index[0].ready_cycle < pending_key[0].ready_cycle;
          key_due = !index_due;
        end
        next_rvalid = index_due || key_due;
        next_rid    = key_due;
        next_rlast  = index_due || sent_beat == 3;
        if (key_due) begin
          next_rdata = key_beat(int'((pending_key[0].address - KEY_BASE) >> 7), sent_beat);
        end else if (index_due) begin
          next_rdata = index_beat(pending_index[0].address);
        end
      end
    end
  end

  // Drive the R channel after the edge
  always @(posedge clk) begin
    #(clk_drive_ns);
    axi_rvalid = next_rvalid && rst_n;
    axi_rid    = next_rid;
    axi_rdata  = next_rdata;
    axi_rlast  = next_rlast;
  end

  // APB master
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(pclk_sample);
      waited++;
    end while (!apb_pready && waited < 100);
    if (!apb_pready || apb_pslverr) fail($sformatf("APB transfer to 0x%03h failed", address));
    value = apb_prdata;
    @(posedge pclk);
    #(PCLK_DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Query port
  task automatic send_q_beat(input logic [255:0] data);
    int waited;
    @(posedge clk);
    #(clk_drive_ns);
    q_valid = 1'b1;
    q_data  = data;
    waited  = 0;
    do begin
      @(clk_sample);
      waited++;
    end while (!q_ready && waited < 1000);
    if (!q_ready) fail("query beat not taken");
    @(posedge clk);
    #(clk_drive_ns);
    q_valid = 1'b0;
  endtask

  // Check one head's counts
  task automatic check_head(input int head);
    if (groups_closed != GROUPS || groups_measured != GROUPS) begin
      fail($sformatf("head %0d: %0d groups closed and %0d measured, expected %0d", head, groups_closed, groups_measured, GROUPS));
    end
    if (respawns_seen != RESPAWNS || respawns_measured != RESPAWNS) begin
      fail($sformatf("head %0d: %0d survivors of rounds 1 to 6 seen and %0d measured, expected %0d",
                     head, respawns_seen, respawns_measured, RESPAWNS));
    end
    if (token_survivors != 256 || token_reads != 512) begin
      fail($sformatf("head %0d: %0d round 7 survivors and %0d round 8 key reads", head, token_survivors, token_reads));
    end
    if (token_counted == 0 || token_measured != token_counted) begin
      fail($sformatf("head %0d: %0d round 7 survivors found the request side idle, %0d measured",
                     head, token_counted, token_measured));
    end
    if (key_reads != KEY_READS || index_reads != INDEX_READS) begin
      fail($sformatf("head %0d: %0d key reads and %0d index reads, expected %0d and %0d",
                     head, key_reads, index_reads, KEY_READS, INDEX_READS));
    end
    if (results != 256 || !result_last_seen) fail($sformatf("head %0d: %0d results", head, results));
    if (query_beats != 5 || head_start < 0 || head_end < head_start) begin
      fail($sformatf("head %0d: %0d query beats, head time from cycle %0d to %0d", head, query_beats, head_start, head_end));
    end
    if (groups.size() != 0 || index_respawns.size() != 0 || key_tokens.size() != 0) begin
      fail($sformatf("head %0d: measurements left open", head));
    end
  endtask

  // Watchdog
  initial begin
    #1;
    wait (cycle >= (heads + 1) * HEAD_LIMIT);
    $error("watchdog: the run did not end in %0d cycles", cycle);
    $fatal(1);
  end

  // Main sequence
  initial begin
    logic [31:0] value;
    void'($value$plusargs("heads=%d", heads));
    void'($value$plusargs("sort_bound=%d", sort_bound));
    void'($value$plusargs("respawn_bound=%d", respawn_bound));
    void'($value$plusargs("head_bound=%d", head_bound));
    void'($value$plusargs("group_wait_bound=%d", group_wait_bound));
    if (!$value$plusargs("lat=%d", latency))
      latency = 200;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (latency < 1) begin
      $error("bad fabric latency %0d cycles", latency);
      $fatal(1);
    end
    if (!(period_ns >= 0.01 && period_ns <= 1000.0) ||
        (period_ns * 1000.0 - real'(longint'(period_ns * 1000.0))) ** 2 > 1.0e-12) begin
      $error("bad main clock period %f ns: it must lie in 0.01 to 1000 ns and be whole picoseconds", period_ns);
      $fatal(1);
    end
    start_clocks();
    $display("tka_latency_tb: %0d heads, fabric latency %0d cycles, clk period %0.3f ns, bounds: sort %0d, respawn %0d, head time %0d, group wait %s",
             heads, latency, period_ns, sort_bound, respawn_bound, head_bound,
             group_wait_bound < 0 ? "none" : $sformatf("%0d", group_wait_bound));
    clear_head();

    // Reset both domains, for MAIN_RESET_CYCLES of clk and at least
    // APB_RESET_CYCLES of pclk
    #(SAMPLE_LEAD_NS);
    rst_n   = 1'b0;
    presetn = 1'b0;
    pclk_edges = 0;
    repeat (MAIN_RESET_CYCLES) @(posedge clk);
    while (pclk_edges < APB_RESET_CYCLES) @(posedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    apb_transfer(1'b1, 12'h000, 32'd1, value);

    for (int head = 0; head < heads; head++) begin
      int start_cycle;
      logic [255:0] beat;

      // Set up the head
      head_seed = mix64(64'(head) + 64'h7A11);
      apb_transfer(1'b1, 12'h004, 32'(9 + head % 4), value);
      clear_head();

      // Send the descriptor and query
      start_cycle = cycle;
      send_q_beat({152'd0, INDEX_BASE[39:5], 5'd0, 24'd0, KEY_BASE});
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 4; i++) beat[64*i +: 64] = mix64(head_seed ^ 64'(32'hA000 + 4 * b + i));
        send_q_beat(beat);
      end
      $display("  head %0d: running", head);

      // Wait for the last result
      while (!result_last_seen && cycle - start_cycle < HEAD_LIMIT) @(clk_sample);
      if (!result_last_seen) begin
        $error("watchdog: head %0d did not finish in %0d cycles", head, HEAD_LIMIT);
        $fatal(1);
      end
      repeat (10) @(clk_sample);
      check_head(head);
      $display("  head %0d: %0d cycles, %0d groups, %0d survivors to index reads, %0d of 256 round 7 survivors with the request side idle",
               head, cycle - start_cycle, groups_measured, respawns_measured, token_counted);
      if (head_start >= 0 && head_end >= head_start) begin
        int head_time;
        head_time = head_end - head_start;
        $display("  head %0d: head time %0d cycles, descriptor taken at cycle %0d, last result at cycle %0d",
                 head, head_time, head_start, head_end);
        if (head_time > head_worst) head_worst = head_time;
        if (head_time < head_best) head_best = head_time;
        heads_timed++;
      end
      if (groups_waited != 0) begin
        $display("  head %0d: %0d cycles of a first beat waiting on group_grant, %0d groups, the first group %0d of round %0d at cycle %0d",
                 head, group_wait, groups_waited, group_wait_group % 32, group_wait_group / 32 + 1, group_wait_cycle);
      end
      total_groups          += groups_measured;
      total_respawns        += respawns_measured;
      total_token_counted   += token_measured;
      total_token_survivors += token_survivors;
    end

    // Report the figures
    $display("sort latency: %0d to %0d cycles over %0d groups", sort_best, sort_worst, total_groups);
    $display("respawn latency: %0d to %0d cycles over %0d survivors to index reads and %0d of %0d round 7 survivors to key reads (worst %0d)",
             respawn_best, respawn_worst, total_respawns, total_token_counted, total_token_survivors, token_worst);
    $display("head time: %0d to %0d cycles over %0d heads, descriptor to last result, at a fabric latency of %0d cycles and a %0.3f ns clk",
             head_best, head_worst, heads_timed, latency, period_ns);
    $display("group wait: %0d cycles over %0d heads in which a group's first key beat waited on group_grant, %0d groups, longest hold-off %0d cycles",
             total_group_wait, heads, total_groups_waited, group_hold_longest);
    $display("fabric: at most %0d key reads outstanding", key_reads_peak);
    $display("FIGURE sort_latency_cycles %0d", sort_worst);
    $display("FIGURE respawn_latency_cycles %0d", respawn_worst);
    $display("FIGURE head_time_cycles %0d", head_worst);
    $display("FIGURE sort_latency_groups %0d", total_groups);
    $display("FIGURE respawn_latency_survivors %0d", total_respawns + total_token_counted);
    $display("FIGURE group_wait_cycles %0d", total_group_wait);

    // Judge against the bounds
    if (sort_worst > sort_bound) fail($sformatf("sort latency %0d exceeds %0d cycles", sort_worst, sort_bound));
    if (respawn_worst > respawn_bound) fail($sformatf("respawn latency %0d exceeds %0d cycles", respawn_worst, respawn_bound));
    if (head_worst > head_bound) begin
      fail($sformatf("head time %0d exceeds %0d cycles at a fabric latency of %0d cycles and a %0.3f ns clk",
                     head_worst, head_bound, latency, period_ns));
    end
    if (group_wait_bound >= 0 && total_group_wait > group_wait_bound) begin
      fail($sformatf("a first beat waited %0d cycles on group_grant, over %0d, at a fabric latency of %0d cycles",
                     total_group_wait, group_wait_bound, latency));
    end
    if (heads_timed != heads) fail($sformatf("%0d heads timed, expected %0d", heads_timed, heads));
    if (total_groups != GROUPS * heads) fail($sformatf("%0d groups measured, expected %0d", total_groups, GROUPS * heads));
    if (total_respawns != RESPAWNS * heads) fail($sformatf("%0d survivors measured, expected %0d", total_respawns, RESPAWNS * heads));
    if (errors != 0) begin
      $error("TEST FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
