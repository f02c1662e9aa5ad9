// Gather engine testbench

module tka_gather_tb;

  // ------------------------------------------------------------------
  // Clock, reset and unit ports

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         scan_en = 1'b0;

  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic         axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic         axi_rid = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = 2'b00;
  logic         axi_rlast = 1'b0;

  logic [39:7]  key_base = '0;
  logic [39:5]  index_base = '0;
  logic [3:0]   round = 4'd0;
  logic         head_start = 1'b0;

  logic         survivor_valid = 1'b0;
  logic         survivor_ready;
  logic [7:0]   survivor_rank = '0;
  logic [15:0]  survivor_cand = '0;
  logic         readback_valid;
  logic [7:0]   readback_rank;
  logic [15:0]  readback_cand = '0;
  logic         readback_done;

  logic         key_beat_valid;
  logic [255:0] key_beat_data;
  logic         key_slot_free;
  logic         tag_valid;
  logic [15:0]  tag_cand;
  logic         tag_pop = 1'b0;
  logic         index_error_event;
  logic         read_error_event;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_ready = 1'b0;

  always #1 clk = !clk;

  tka_gather u_gather (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .key_base          (key_base),
    .index_base        (index_base),
    .round             (round),
    .head_start        (head_start),
    .survivor_valid    (survivor_valid),
    .survivor_ready    (survivor_ready),
    .survivor_rank     (survivor_rank),
    .survivor_cand     (survivor_cand),
    .readback_valid    (readback_valid),
    .readback_rank     (readback_rank),
    .readback_cand     (readback_cand),
    .readback_done     (readback_done),
    .key_beat_valid    (key_beat_valid),
    .key_beat_data     (key_beat_data),
    .key_slot_free     (key_slot_free),
    .tag_valid         (tag_valid),
    .tag_cand          (tag_cand),
    .tag_pop           (tag_pop),
    .index_error_event (index_error_event),
    .read_error_event  (read_error_event)
  );

  tka_keybuf u_keybuf (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .key_beat_valid (key_beat_valid),
    .key_beat_data  (key_beat_data),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_ready     (beat_ready),
    .key_slot_free  (key_slot_free)
  );

  // ------------------------------------------------------------------
  // Random numbers and failure count

  longint unsigned random_state;
  int              error_count = 0;

  function automatic longint unsigned mix64(longint unsigned x);
    longint unsigned z;
    z = x + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned random_word();
    random_state = random_state + 64'd1;
    return mix64(random_state);
  endfunction

  function automatic int random_below(int n);
    return int'(random_word() % longint'(n));
  endfunction

  function automatic bit chance(int permille);
    return random_below(1000) < permille;
  endfunction

  task automatic fail(string message);
    error_count++;
    $error("%s", message);
    if (error_count >= 10) begin
      $fatal(1, "too many failures");
    end
  endtask

  // ------------------------------------------------------------------
  // Run settings, set for each head

  string           run_name;
  int              latency_min;
  int              latency_max;
  int              arready_stall;
  int              r_gap;
  int              error_rate;
  int              malformed_rate;
  int              beat_stall;
  int              long_stall;
  int              survivor_gap;
  bit              measure_respawn;

  // Head memory contents, fixed at the head's start
  longint unsigned head_salt;
  longint unsigned key_base_address;
  longint unsigned index_base_address;
  int              head_malformed_rate;

  function automatic longint unsigned level_offset(int level);
    return 64'd2048 * ((64'd1 << level) - 64'd1);
  endfunction

  // Entry j of level L's table, some of them malformed
  function automatic logic [31:0] index_entry(int level, longint unsigned cand);
    longint unsigned size;
    longint unsigned hash;
    int              kind;
    logic [15:0]     token;
    size  = 64'd128 >> level;
    hash  = mix64(head_salt ^ (longint'(level) << 40) ^ cand ^ 64'h1D0C_5A17);
    kind  = int'(hash % 64'd1000);
    token = 16'(cand * size + (hash >> 32) % size);
    if (kind < head_malformed_rate / 2) begin
      return {16'(hash >> 16) | 16'd1, token};
    end else if (kind < head_malformed_rate) begin
      return {16'd0, 16'(cand * size + size + (hash >> 24) % (64'd65536 - size))};
    end
    return {16'd0, token};
  endfunction

  function automatic bit entry_malformed(int level, longint unsigned cand, logic [31:0] entry);
    longint unsigned size;
    size = 64'd128 >> level;
    return (entry[31:16] != 16'd0) || ((longint'(entry[15:0]) / size) != cand);
  endfunction

  function automatic logic [15:0] candidate_token(int level, longint unsigned cand);
    logic [31:0] entry;
    if (level == 7) begin
      return 16'(cand);
    end
    entry = index_entry(level, cand);
    return entry[15:0];
  endfunction

  // Level of a table address, or -1 outside the tables
  function automatic int table_level(longint unsigned address);
    longint unsigned offset;
    offset = address - index_base_address;
    for (int level = 0; level < 7; level++) begin
      if (offset >= level_offset(level) && offset < level_offset(level + 1)) begin
        return level;
      end
    end
    return -1;
  endfunction

  // The 32-byte block around an index read, with the pair in its lanes
  function automatic logic [255:0] index_beat(longint unsigned address);
    logic [255:0]    beat;
    longint unsigned word_address;
    int              level;
    for (int w = 0; w < 8; w++) begin
      word_address = (address & ~64'd31) + 64'(4 * w);
      beat[32*w +: 32] = 32'(mix64(word_address ^ head_salt ^ 64'h6A09_E667));
      level = table_level(word_address);
      if (word_address >= address && word_address < address + 8 && level >= 0) begin
        beat[32*w +: 32] = index_entry(level, (word_address - index_base_address - level_offset(level)) / 4);
      end
    end
    return beat;
  endfunction

  function automatic logic [255:0] key_beat(longint unsigned address);
    logic [255:0] beat;
    for (int w = 0; w < 4; w++) begin
      beat[64*w +: 64] = mix64(address ^ head_salt ^ 64'(w << 60) ^ 64'hBB67_AE85);
    end
    return beat;
  endfunction

  // ------------------------------------------------------------------
  // Head bookkeeping

  typedef struct {
    longint unsigned address;
    longint unsigned ready;
  } read_t;

  longint unsigned cycle = 0;
  longint unsigned head_begin_cycle;
  bit              head_request = 1'b0;
  bit              reset_request = 1'b1;
  bit              head_running = 1'b0;
  bit              head_finished = 1'b0;
  int              head_number = 0;

  int              parent [8][256];
  longint unsigned handshake_cycle [8][256];
  bit              uncontended [256];

  int              index_expected_level [2048];
  int              index_expected_rank [2048];
  int              index_expected_count;
  int              index_seen_count;
  int              index_accepted_count;
  int              index_delivered [8];

  int              key_expected_cand [4096];
  int              key_expected_token [4096];
  int              key_expected_count;
  int              key_seen_count;
  int              key_accepted_count;
  int              key_returned_count;
  int              key_beat_next;
  int              max_outstanding;

  int              beats_taken;
  int              tags_popped;
  int              slot_frees;
  longint unsigned pops_due [$];
  int              stall_left;

  int              index_error_expected;
  int              index_error_seen;
  int              read_error_expected;
  int              read_error_seen;
  int              done_level;
  int              readback_margin_min;

  read_t           index_reads [$];
  read_t           key_reads [$];
  bit              r_busy;
  bit              ar_seen;
  logic [39:0]     ar_held_address;
  logic            ar_held_id;
  logic [7:0]      ar_held_length;

  int              select_round;
  int              select_rank;
  int              select_delay;
  bit              select_streaming;
  int              drain;
  int              spacing_left;
  int              reset_cycles;
  int              run_cycles;

  int              respawn_worst;
  int              respawn_index_worst;
  int              respawn_key_worst;
  int              respawn_index_count;
  int              respawn_key_count;
  int              respawn_all_worst;
  int              survivor_stalls;

  task automatic clear_head();
    index_reads.delete();
    key_reads.delete();
    pops_due.delete();
    index_expected_count = 0;
    index_seen_count     = 0;
    index_accepted_count = 0;
    key_expected_count   = 0;
    key_seen_count       = 0;
    key_accepted_count   = 0;
    key_returned_count   = 0;
    key_beat_next        = 0;
    beats_taken          = 0;
    tags_popped          = 0;
    slot_frees           = 0;
    index_error_expected = 0;
    index_error_seen     = 0;
    read_error_expected  = 0;
    read_error_seen      = 0;
    done_level           = 0;
    r_busy               = 1'b0;
    ar_seen              = 1'b0;
    select_round         = 0;
    select_streaming     = 1'b0;
    spacing_left         = 0;
    stall_left           = 0;
    max_outstanding      = 0;
    for (int level = 0; level < 8; level++) begin
      index_delivered[level] = 0;
    end
  endtask

  // The two candidates of a parent enter the key order
  task automatic expect_keys(int level, int chunk);
    int cand;
    for (int p = 0; p < 2; p++) begin
      cand = 2 * chunk + p;
      key_expected_cand[key_expected_count]  = cand;
      key_expected_token[key_expected_count] = int'(candidate_token(level, longint'(cand)));
      key_expected_count++;
    end
  endtask

  task automatic expect_index(int level, int rank);
    index_expected_level[index_expected_count] = level;
    index_expected_rank[index_expected_count]  = rank;
    index_expected_count++;
  endtask

  task automatic start_head();
    head_salt           = random_word();
    key_base_address    = random_word() & 64'h7F_FFFF_FF80;
    index_base_address  = random_word() & 64'h7F_FFFF_FFE0;
    head_malformed_rate = malformed_rate;
    clear_head();
    for (int n = 0; n < 256; n++) begin
      parent[0][n] = n;
      expect_index(0, n);
      expect_keys(0, n);
    end
    head_begin_cycle <= cycle;
    head_start       <= 1'b1;
    round            <= 4'd1;
    key_base         <= key_base_address[39:7];
    index_base       <= index_base_address[39:5];
    select_round     = 1;
    head_running     = 1'b1;
    head_number++;
    $display("[%0d] head %0d (%s) starts", cycle, head_number, run_name);
  endtask

  // Survivors of a round: 256 of its 512 candidates in random order
  task automatic choose_survivors(int level);
    int pool [512];
    int pick;
    int swap;
    for (int n = 0; n < 256; n++) begin
      pool[2*n]   = 2 * parent[level-1][n];
      pool[2*n+1] = 2 * parent[level-1][n] + 1;
    end
    for (int n = 0; n < 256; n++) begin
      pick       = n + random_below(512 - n);
      swap       = pool[n];
      pool[n]    = pool[pick];
      pool[pick] = swap;
      parent[level][n] = pool[n];
    end
  endtask

  // Buffers at the end of a level: {chunk, token} at each rank
  // Level 7 holds one entry a survivor, {2c, 2c}, in the buffer of its rank's
  // parity at half its rank.
  task automatic check_buffers(int level);
    logic [31:0] expected_even;
    logic [31:0] expected_odd;
    logic [31:0] held_even;
    logic [31:0] held_odd;
    int          chunk;
    int          wrong;
    wrong = 0;
    for (int n = 0; n < 256; n++) begin
      chunk         = parent[level][n];
      expected_even = {16'(2 * chunk), candidate_token(level, longint'(2 * chunk))};
      expected_odd  = {16'(2 * chunk + 1), candidate_token(level, longint'(2 * chunk + 1))};
      held_even     = u_gather.u_rep_even.u_ram.memory[n];
      held_odd      = u_gather.u_rep_odd.u_ram.memory[n];
      if (level == 7) begin
        expected_odd = expected_even;
        held_even    = (n % 2 == 0) ? u_gather.u_rep_even.u_ram.memory[n / 2] : u_gather.u_rep_odd.u_ram.memory[n / 2];
        held_odd     = held_even;
      end
      if (held_even !== expected_even || held_odd !== expected_odd) begin
        if (wrong < 3) begin
          fail($sformatf("level %0d rank %0d: buffers hold %h %h, expected %h %h", level, n,
                         held_even, held_odd, expected_even, expected_odd));
        end
        wrong++;
      end
    end
    if (wrong == 0) begin
      $display("[%0d] level %0d: 256 buffer entries checked", cycle, level);
    end
  endtask

  // ------------------------------------------------------------------
  // Address channel: first sight, stability and acceptance

  task automatic address_channel();
    int              m;
    int              level;
    int              rank;
    int              latency;
    longint unsigned expected;
    read_t           read;

    if (!axi_arvalid) begin
      if (ar_seen) begin
        fail("ARVALID dropped before ARREADY");
      end
      ar_seen = 1'b0;
      return;
    end

    if (!ar_seen) begin
      ar_seen         = 1'b1;
      ar_held_address = axi_araddr;
      ar_held_id      = axi_arid;
      ar_held_length  = axi_arlen;
      if (!axi_arid && index_seen_count < index_expected_count) begin
        m     = index_seen_count;
        level = index_expected_level[m];
        rank  = index_expected_rank[m];
        if (level >= 1 && measure_respawn) begin
          latency = int'(cycle - handshake_cycle[level][rank]);
          respawn_index_count++;
          if (latency > respawn_index_worst) begin
            respawn_index_worst = latency;
          end
        end
        index_seen_count++;
      end else if (axi_arid) begin
        m = key_seen_count;
        if (m / 512 == 7 && (m % 2) == 0 && measure_respawn && uncontended[(m % 512) / 2]) begin
          latency = int'(cycle - handshake_cycle[7][(m % 512) / 2]);
          respawn_key_count++;
          if (latency > respawn_key_worst) begin
            respawn_key_worst = latency;
          end
        end
        key_seen_count++;
      end
    end else if (axi_araddr !== ar_held_address || axi_arid !== ar_held_id || axi_arlen !== ar_held_length) begin
      fail("AR fields changed while ARVALID waited");
    end

    if (!axi_arready) begin
      return;
    end
    ar_seen      = 1'b0;
    read.address = longint'(axi_araddr);
    latency      = latency_min + random_below(latency_max - latency_min + 1);
    read.ready   = cycle + longint'(latency) - 64'd1;

    if (!axi_arid) begin
      m = index_accepted_count;
      if (m >= index_expected_count) begin
        fail($sformatf("unexpected index read at %h", axi_araddr));
        return;
      end
      level    = index_expected_level[m];
      rank     = index_expected_rank[m];
      expected = index_base_address + level_offset(level) + 64'd8 * longint'(parent[level][rank]);
      if (axi_arlen != 8'd0 || longint'(axi_araddr) != expected) begin
        fail($sformatf("index read %0d: ARADDR %h ARLEN %0d, expected %h ARLEN 0", m, axi_araddr, axi_arlen, expected));
      end
      index_accepted_count++;
      index_reads.push_back(read);
    end else begin
      m = key_accepted_count;
      if (m >= key_expected_count) begin
        fail($sformatf("unexpected key read at %h", axi_araddr));
        return;
      end
      expected = key_base_address + 64'd128 * longint'(key_expected_token[m]);
      if (axi_arlen != 8'd3 || longint'(axi_araddr) != expected) begin
        fail($sformatf("key read %0d: ARADDR %h ARLEN %0d, expected %h ARLEN 3", m, axi_araddr, axi_arlen, expected));
      end
      key_accepted_count++;
      key_reads.push_back(read);
      if (key_accepted_count - key_returned_count > max_outstanding) begin
        max_outstanding = key_accepted_count - key_returned_count;
      end
      if (key_accepted_count - key_returned_count > 32) begin
        fail($sformatf("%0d key reads outstanding", key_accepted_count - key_returned_count));
      end
      if (key_accepted_count - slot_frees > 32) begin
        fail($sformatf("%0d key reads hold key buffer slots", key_accepted_count - slot_frees));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Read data channel: each ID in order, IDs interleaved at random

  task automatic data_channel();
    bit              index_ready;
    bit              key_ready;
    bit              pick_index;
    int              level;
    logic [1:0]      response;
    logic [255:0]    entry_block;
    longint unsigned address;
    longint unsigned chunk;

    if (axi_rvalid && axi_rready) begin
      if (axi_rresp[1]) begin
        read_error_expected++;
      end
      if (!axi_rid) begin
        address = index_reads[0].address;
        level   = table_level(address);
        chunk   = (address - index_base_address - level_offset(level)) / 8;
        index_delivered[level]++;
        if (entry_malformed(level, 2 * chunk, index_entry(level, 2 * chunk))
            || entry_malformed(level, 2 * chunk + 1, index_entry(level, 2 * chunk + 1))) begin
          index_error_expected++;
        end
        void'(index_reads.pop_front());
      end else begin
        key_beat_next++;
        if (key_beat_next == 4) begin
          key_beat_next = 0;
          key_returned_count++;
          void'(key_reads.pop_front());
        end
      end
      r_busy = 1'b0;
    end

    if (r_busy) begin
      return;
    end
    index_ready = index_reads.size() > 0 && index_reads[0].ready <= cycle;
    key_ready   = key_reads.size() > 0 && key_reads[0].ready <= cycle;
    if (!(index_ready || key_ready) || chance(r_gap)) begin
      axi_rvalid <= 1'b0;
      axi_rdata  <= {4{random_word()}};
      return;
    end
    pick_index = index_ready && (!key_ready || chance(500));
    response   = chance(error_rate) ? 2'(2 + random_below(2)) : 2'(random_below(2));
    r_busy     = 1'b1;
    axi_rvalid <= 1'b1;
    axi_rresp  <= response;
    if (pick_index) begin
      entry_block = index_beat(index_reads[0].address);
      axi_rid   <= 1'b0;
      axi_rdata <= entry_block;
      axi_rlast <= 1'b1;
    end else begin
      axi_rid   <= 1'b1;
      axi_rdata <= key_beat(key_reads[0].address + 64'(32 * key_beat_next));
      axi_rlast <= (key_beat_next == 3);
    end
  endtask

  // ------------------------------------------------------------------
  // Score stand-in: beats in order, tags popped a few cycles later

  task automatic score_side();
    int              key;
    int              beat;
    logic [255:0]    expected;
    longint unsigned due;

    if (beat_valid && beat_ready) begin
      key  = beats_taken / 4;
      beat = beats_taken % 4;
      if (key >= key_accepted_count) begin
        fail($sformatf("beat %0d taken before its key read", beats_taken));
      end else begin
        expected = key_beat(key_base_address + 64'd128 * longint'(key_expected_token[key]) + 64'(32 * beat));
        if (beat_data !== expected) begin
          fail($sformatf("key %0d beat %0d: data differs", key, beat));
        end
      end
      beats_taken++;
      if (beat == 3) begin
        due = cycle + 64'(1 + random_below(5));
        if (pops_due.size() > 0 && pops_due[pops_due.size() - 1] > due) begin
          due = pops_due[pops_due.size() - 1];
        end
        pops_due.push_back(due);
      end
    end

    if (tag_pop) begin
      if (!tag_valid || int'(tag_cand) != key_expected_cand[tags_popped]) begin
        fail($sformatf("tag %0d: valid %0d cand %0d, expected %0d", tags_popped, tag_valid, tag_cand,
                       key_expected_cand[tags_popped]));
      end
      tags_popped++;
    end

    if (pops_due.size() > 0 && pops_due[0] <= cycle) begin
      tag_pop <= 1'b1;
      void'(pops_due.pop_front());
    end else begin
      tag_pop <= 1'b0;
    end

    if (stall_left > 0) begin
      stall_left--;
    end else if (chance(long_stall)) begin
      stall_left = 20 + random_below(200);
    end
    beat_ready <= (stall_left == 0) && !chance(beat_stall);
  endtask

  // ------------------------------------------------------------------
  // Selection stand-in: survivors after a round's keys, readbacks, done pulses

  task automatic select_side();
    int level;
    int rank;

    if (readback_valid) begin
      level = done_level;
      rank  = int'(readback_rank);
      if (level < 1 || level > 6) begin
        fail($sformatf("readback of rank %0d while level %0d has no list", rank, level));
      end else if (select_round < level || (select_round == level && rank >= select_rank)) begin
        fail($sformatf("readback of rank %0d of level %0d before its survivor", rank, level));
      end else begin
        if (int'(cycle - handshake_cycle[level][rank]) < readback_margin_min) begin
          readback_margin_min = int'(cycle - handshake_cycle[level][rank]);
        end
      end
      readback_cand <= (level >= 1 && level <= 6) ? 16'(parent[level][rank]) : 16'(random_word());
    end else begin
      readback_cand <= 16'(random_word());
    end

    if (readback_done) begin
      level = done_level;
      if (level > 7) begin
        fail("readback_done after the last level");
      end else if (level <= 6 && index_delivered[level] != 256) begin
        fail($sformatf("readback_done of level %0d after %0d index beats", level, index_delivered[level]));
      end else if (level == 7 && (select_round < 8)) begin
        fail("readback_done of level 7 before all round 7 survivors");
      end else begin
        check_buffers(level);
      end
      done_level++;
    end

    if (measure_respawn && survivor_valid && !survivor_ready) begin
      survivor_stalls++;
    end

    if (select_streaming && survivor_valid && survivor_ready) begin
      level = select_round;
      rank  = select_rank;
      handshake_cycle[level][rank] = cycle;
      if (level == 7) begin
        uncontended[rank] = (key_seen_count == 512 * 7 + 2 * rank) && (key_seen_count - tags_popped < 32);
      end
      if (level <= 6) begin
        expect_index(level, rank);
      end
      expect_keys(level, parent[level][rank]);
      select_rank++;
      if (measure_respawn && level == 7) begin
        spacing_left = 10 + random_below(4);
      end
      if (select_rank == 256) begin
        select_streaming = 1'b0;
        select_round++;
        round <= 4'(select_round);
        $display("[%0d] round %0d survivors streamed", cycle, level);
      end
    end

    // Spread round 7's survivors while measuring, so each finds the walker idle
    if (select_streaming) begin
      if (!survivor_valid || survivor_ready) begin
        if (spacing_left > 0) begin
          spacing_left--;
          survivor_valid <= 1'b0;
        end else if (chance(survivor_gap)) begin
          survivor_valid <= 1'b0;
        end else begin
          survivor_valid <= 1'b1;
          survivor_rank  <= 8'(select_rank);
          survivor_cand  <= 16'(parent[select_round][select_rank]);
        end
      end
    end else begin
      survivor_valid <= 1'b0;
    end

    // Start a round's survivors once all its keys are scored
    if (head_running && !select_streaming && select_round >= 1 && select_round <= 7
        && tags_popped == 512 * select_round) begin
      if (select_delay == 0) begin
        select_delay = 1 + random_below(40);
      end else if (select_delay == 1) begin
        select_delay     = 0;
        select_streaming = 1'b1;
        select_rank      = 0;
        choose_survivors(select_round);
      end else begin
        select_delay--;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Head end

  task automatic finish_head();
    if (done_level != 8) begin
      fail($sformatf("%0d readback_done pulses in a head, expected 8", done_level));
    end
    if (index_accepted_count != 7 * 256 || key_accepted_count != 8 * 512 || beats_taken != 4 * 8 * 512) begin
      fail($sformatf("head moved %0d index reads, %0d key reads, %0d beats", index_accepted_count,
                     key_accepted_count, beats_taken));
    end
    if (index_error_seen != index_error_expected) begin
      fail($sformatf("%0d index error pulses, expected %0d", index_error_seen, index_error_expected));
    end
    if (read_error_seen != read_error_expected) begin
      fail($sformatf("%0d read error pulses, expected %0d", read_error_seen, read_error_expected));
    end
    if (slot_frees != 8 * 512) begin
      fail($sformatf("%0d key slots freed, expected %0d", slot_frees, 8 * 512));
    end
    if (tag_valid || beat_valid || axi_arvalid || index_reads.size() != 0 || key_reads.size() != 0) begin
      fail("unit not idle at the end of the head");
    end
    $display("[%0d] head %0d done in %0d cycles: %0d index errors, %0d read errors, %0d key reads outstanding at most",
             cycle, head_number, cycle - head_begin_cycle, index_error_seen, read_error_seen, max_outstanding);
    head_running  = 1'b0;
    head_finished = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Cycle process

  always @(posedge clk) begin
    cycle++;
    head_start <= 1'b0;
    reset_n    <= !reset_request;

    if (!reset_n) begin
      reset_cycles++;
      run_cycles = 0;
      if (reset_cycles >= 2 && {axi_arvalid, axi_rready, survivor_ready, tag_valid, beat_valid, readback_valid} !== 6'd0) begin
        fail("handshake output active or unknown in reset");
      end
      clear_head();
      head_running   = 1'b0;
      axi_rvalid     <= 1'b0;
      axi_arready    <= 1'b0;
      survivor_valid <= 1'b0;
      tag_pop        <= 1'b0;
      beat_ready     <= 1'b0;
      round          <= 4'd0;
    end else begin
      reset_cycles = 0;
      run_cycles++;
      if (run_cycles > 2 && axi_rready !== 1'b1) begin
        fail("RREADY low outside reset");
      end
      if ($isunknown({axi_arvalid, survivor_ready, readback_valid, readback_done, tag_valid, beat_valid,
                      key_slot_free, index_error_event, read_error_event})) begin
        fail("control output unknown");
      end
      if (key_slot_free) begin
        slot_frees++;
      end
      if (index_error_event) begin
        index_error_seen++;
      end
      if (read_error_event) begin
        read_error_seen++;
      end
      address_channel();
      data_channel();
      score_side();
      select_side();
      axi_arready <= !chance(arready_stall);

      if (head_request && !head_running) begin
        head_request = 1'b0;
        start_head();
      end
      if (head_running && select_round == 8 && tags_popped == 8 * 512) begin
        drain++;
        if (drain == 20) begin
          drain = 0;
          finish_head();
        end
      end
      if (head_running && cycle - head_begin_cycle > 400000) begin
        $fatal(1, "head %0d did not finish", head_number);
      end
    end
  end

  // ------------------------------------------------------------------
  // Runs

  task automatic configure(string name, int min_latency, int max_latency, int ar_stall, int gap, int errors,
                           int malformed, int stall, int stall_long, int survivor_gaps, bit measure);
    run_name        = name;
    latency_min     = min_latency;
    latency_max     = max_latency;
    arready_stall   = ar_stall;
    r_gap           = gap;
    error_rate      = errors;
    malformed_rate  = malformed;
    beat_stall      = stall;
    long_stall      = stall_long;
    survivor_gap    = survivor_gaps;
    measure_respawn = measure;
  endtask

  task automatic run_head();
    head_finished = 1'b0;
    head_request  = 1'b1;
    do begin
      @(posedge clk);
    end while (!head_finished);
  endtask

  task automatic apply_reset(int length);
    reset_request = 1'b1;
    repeat (length) @(posedge clk);
    reset_request = 1'b0;
    repeat (3) @(posedge clk);
  endtask

  initial begin
    int    seed;
    string runs;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("runs=%s", runs)) begin
      runs = "all";
    end
    random_state        = mix64(longint'(seed));
    readback_margin_min = 1000000;
    respawn_index_worst = 0;
    respawn_key_worst   = 0;
    respawn_index_count = 0;
    respawn_key_count   = 0;
    survivor_stalls     = 0;
    $display("gather testbench, seed %0d, runs %s", seed, runs);

    apply_reset(64);

    // Fabric at 200 cycles, no stalls: respawn latency
    if (runs == "all" || runs == "latency") begin
      configure("latency", 200, 200, 0, 0, 0, 0, 0, 0, 300, 1'b1);
      run_head();
      respawn_all_worst = (respawn_index_worst > respawn_key_worst) ? respawn_index_worst : respawn_key_worst;
      $display("respawn: %0d index reads, worst %0d cycles; %0d round 8 key reads, worst %0d cycles",
               respawn_index_count, respawn_index_worst, respawn_key_count, respawn_key_worst);
      $display("FIGURE respawn_cycles %0d", respawn_all_worst);
      if (respawn_index_count != 6 * 256 || respawn_key_count == 0) begin
        fail("respawn latency not measured over every round");
      end
      if (survivor_stalls != 0) begin
        fail($sformatf("survivors held back for %0d cycles with the address channel free", survivor_stalls));
      end
      if (respawn_all_worst > 6) begin
        fail($sformatf("respawn latency %0d cycles, above 6", respawn_all_worst));
      end
      measure_respawn = 1'b0;
    end

    // Random latency, stalls, errors and malformed entries
    if (runs == "all" || runs == "random") begin
      configure("random", 1, 230, 300, 200, 20, 30, 300, 10, 500, 1'b0);
      run_head();
    end

    // Short latency with score stalls, so beats meet the bypass
    if (runs == "all" || runs == "bypass") begin
      configure("bypass", 1, 4, 100, 400, 10, 10, 500, 20, 200, 1'b0);
      run_head();
    end

    // Reset with reads outstanding, then a whole head
    if (runs == "all" || runs == "reset") begin
      configure("reset", 1, 120, 200, 200, 10, 10, 200, 5, 300, 1'b0);
      head_finished = 1'b0;
      head_request  = 1'b1;
      repeat (3000 + random_below(5000)) @(posedge clk);
      if (head_finished) begin
        fail("head ended before the reset");
      end
      $display("[%0d] reset in mid-head", cycle);
      apply_reset(64);
      configure("after reset", 1, 230, 300, 200, 20, 30, 300, 10, 500, 1'b0);
      run_head();
    end

    $display("readback margin: %0d cycles at least from a survivor to its readback", readback_margin_min);
    if (error_count != 0) begin
      $fatal(1, "%0d checks failed", error_count);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
