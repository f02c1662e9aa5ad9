// Top-level testbench

`timescale 1ns / 1ps

module tka_tb;

  import tka_tb_pkg::*;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_SHIFT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_HEADS = 12'h00C;
  localparam logic [11:0] ADDR_ID = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h544B_4101;

  // limits from the specification
  localparam int HEAD_CYCLES_LIMIT = 45000;
  localparam int MAIN_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 8;
  localparam int KEY_READS_LIMIT = 32;
  localparam int INDEX_READS_LIMIT = 256;

  // Check margins in main clock cycles. An error bit may be set up to EVENT_DELAY cycles after
  // its R beat, a register snapshot may lie WINDOW_SLACK cycles outside its APB transfer, and
  // ENABLE counts as 0 once presetn has been low for ENABLE_OFF_DELAY cycles.
  localparam int EVENT_DELAY = 64;
  localparam int WINDOW_SLACK = 8;
  localparam int ENABLE_OFF_DELAY = 24;
  localparam int RREADY_GRACE = 8;
  localparam int APB_WAIT_LIMIT = 200;

  // An access that completes at once during the main reset gets this many pclk wait states,
  // fewer than a request to the main domain and back through two synchronizers.
  localparam int AT_ONCE_WAITS = 4;
  localparam int STALL_LIMIT = 30000;

  // Release of each reset, in rising edges of its own clock after it rises between two edges:
  // axi_rready rises at the 4th clk edge, and an access set up in the cycle of the presetn
  // release sees apb_pready at the 5th pclk edge when it needs no answer from the main domain.
  localparam int MAIN_RELEASE_EDGES = 4;
  localparam int APB_RELEASE_EDGES = 5;

  // APB outputs are sampled this fraction of a pclk period after the rising edge, and must then
  // hold until the next one.
  localparam real APB_SETTLE = 0.1;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real period_ns = 1.0;
  real pclk_ns = 10.0;
  real pclk_offset_ns = 3.7;

  // scan
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  // query port
  logic q_valid = 1'b0;
  wire q_ready;
  logic [255:0] q_data = '0;

  // AXI read
  wire axi_arvalid;
  logic axi_arready = 1'b0;
  wire axi_arid;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  logic axi_rvalid = 1'b0;
  wire axi_rready;
  logic axi_rid = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [1:0] axi_rresp = 2'd0;
  logic axi_rlast = 1'b0;

  // result port
  wire res_valid;
  logic res_ready = 1'b0;
  wire [31:0] res_data;
  wire res_last;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  tka_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .q_valid(q_valid),
    .q_ready(q_ready),
    .q_data(q_data),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // run settings
  string test_name = "";
  string case_path = "";
  longint unsigned seed = 64'd1;
  int latency = 4;
  int latency_max = 4;
  int ar_stall = 0;
  int r_gap = 0;
  int q_gap = 0;
  int res_stall = 0;
  int interleave = 0;
  int index_stall = 0;
  int index_stall_cycles = 0;
  longint watchdog_cycles = 400000;
  bit trace_apb = 1'b0;
  bit started = 1'b0;

  // bench random stream
  longint unsigned random_state = 64'd0;

  function automatic longint unsigned next_random();
    random_state = random_state + 64'd1;
    return mix64(random_state);
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  // failures
  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, message);
    if (error_count >= 10) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // cases of this run
  head_case cases[$];

  task automatic load_cases();
    int file;
    string line;
    string problem;
    head_case c;
    int status;
    int line_number;
    file = $fopen(case_path, "r");
    if (file == 0) begin
      fail({"cannot open case file ", case_path});
      return;
    end
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      status = parse_case(line, c, problem);
      if (status < 0)
        fail($sformatf("%s line %0d: %s", case_path, line_number, problem));
      else if (status > 0)
        cases.push_back(c);
    end
    $fclose(file);
    $display("BENCH loaded %0d cases from %s", cases.size(), case_path);
  endtask

  // main clock domain state

  event main_tick;
  bit rst_at_edge = 1'b1;
  longint main_release_cycle = 0;
  longint main_assert_cycle = 0;
  bit main_reset_active = 1'b0;
  int presetn_low_cycles = 0;
  int main_releases_timed = 0;
  int apb_releases_timed = 0;

  // outputs sampled at the last drive point
  bit ar_valid_seen = 1'b0;
  bit ar_id_seen = 1'b0;
  logic [39:0] ar_addr_seen = '0;
  logic [7:0] ar_len_seen = '0;
  bit r_ready_seen = 1'b0;
  bit q_ready_seen = 1'b0;
  bit res_valid_seen = 1'b0;
  logic [31:0] res_data_seen = '0;
  bit res_last_seen = 1'b0;
  bit stable_checks = 1'b0;

  // fabric
  typedef struct {
    longint unsigned address;
    int beats;
    int beat;
    longint due;
  } read_t;

  read_t index_reads[$];
  read_t key_reads[$];
  longint index_due_last = 0;
  longint key_due_last = 0;
  bit beat_is_key = 1'b0;
  longint unsigned beat_address = 0;
  longint reads_total = 0;
  int index_count = 0;

  // heads
  int pending_heads[$];
  int q_state = 0;
  bit q_hold = 1'b0;
  head_case current = null;
  bit head_loaded = 1'b0;
  bit query_done = 1'b0;
  int result_count = 0;
  longint head_start_cycle = 0;
  int heads_accepted = 0;
  int heads_completed = 0;
  int heads_dropped = 0;
  longint head_cycles[$];
  bit head_saw_index_error = 1'b0;
  bit head_saw_read_error = 1'b0;
  longint last_progress = 0;
  event head_done_event;

  // register model
  bit [31:0] ctrl_model = 32'd0;
  bit [31:0] shift_model = 32'd0;
  bit enable_off = 1'b1;
  bit shift_write_active = 1'b0;
  int unsigned heads_register = 0;

  // history of main-domain values seen through STATUS and HEADS
  longint busy_cycles[$];
  bit busy_values[$];
  longint heads_cycles[$];
  int unsigned heads_values[$];
  longint reset_cycles[$];
  longint error_events[2][$];
  longint clear_start[2] = '{-1000000, -1000000};
  longint clear_end[2] = '{-1000000, -1000000};

  function automatic void note_busy(bit value);
    busy_cycles.push_back(cycle);
    busy_values.push_back(value);
  endfunction

  function automatic void note_heads(int unsigned value);
    heads_register = value;
    heads_cycles.push_back(cycle);
    heads_values.push_back(value);
  endfunction

  function automatic void note_error(int kind);
    error_events[kind].push_back(cycle);
    if (kind == 0)
      head_saw_index_error = 1'b1;
    else
      head_saw_read_error = 1'b1;
  endfunction

  // Main reset assertion: the engine drops its head and the fabric its reads
  function automatic void main_reset_asserted();
    main_reset_active = 1'b1;
    main_assert_cycle = cycle;
    reset_cycles.push_back(cycle);
    if (head_loaded) begin
      heads_dropped++;
      $display("BENCH head %0d (%s) dropped by rst_n after %0d results", heads_accepted - 1, current.name,
               result_count);
    end
    head_loaded = 1'b0;
    query_done = 1'b0;
    result_count = 0;
    q_state = 0;
    note_busy(1'b0);
    note_heads(0);
    index_reads.delete();
    key_reads.delete();
    axi_rvalid = 1'b0;
    q_valid = 1'b0;
    res_ready = 1'b0;
    stable_checks = 1'b0;
  endfunction

  function automatic void check_main_masks(string when);
    if (axi_arvalid !== 1'b0)
      fail({"axi_arvalid not low while rst_n is asserted ", when});
    if (axi_rready !== 1'b0)
      fail({"axi_rready not low while rst_n is asserted ", when});
    if (q_ready !== 1'b0)
      fail({"q_ready not low while rst_n is asserted ", when});
    if (res_valid !== 1'b0)
      fail({"res_valid not low while rst_n is asserted ", when});
  endfunction

  // Read requests
  function automatic void accept_read();
    read_t read;
    longint unsigned address;
    int delay;
    reads_total++;
    address = longint'(ar_addr_seen);
    if (current == null || !head_loaded) begin
      fail($sformatf("read request (ARID %0d, ARADDR 0x%010h) with no head loaded", ar_id_seen, address));
      return;
    end
    read.address = address;
    read.beat = 0;
    delay = random_range(latency, latency_max);
    if (ar_id_seen == 1'b0) begin
      if (ar_len_seen != 8'd0)
        fail($sformatf("index read at 0x%010h with ARLEN %0d", address, ar_len_seen));
      if (!in_index_region(address) || address[2:0] != 3'd0)
        fail($sformatf("index read at 0x%010h outside the index tables or not 8-byte aligned", address));
      else if (!expect_index_reads.exists(address) || expect_index_reads[address] == 0)
        fail($sformatf("index read at 0x%010h not expected by the reference search", address));
      else
        expect_index_reads[address] -= 1;
      read.beats = 1;

      // Hold every index_stall-th index read back. ID 0 returns in order, so the later index
      // beats of the round wait too while keys of earlier candidates go on.
      index_count++;
      if (index_stall > 0 && index_count % index_stall == 0)
        delay += index_stall_cycles;
      read.due = cycle + longint'(delay) - 1;
      if (read.due < index_due_last)
        read.due = index_due_last;
      index_due_last = read.due;
      index_reads.push_back(read);
      if (index_reads.size() > INDEX_READS_LIMIT)
        fail($sformatf("%0d index reads outstanding", index_reads.size()));
    end else begin
      if (ar_len_seen != 8'd3)
        fail($sformatf("key read at 0x%010h with ARLEN %0d", address, ar_len_seen));
      if (!in_key_region(address) || address[6:0] != 7'd0)
        fail($sformatf("key read at 0x%010h outside the keys or not 128-byte aligned", address));
      else if (!expect_key_reads.exists(address) || expect_key_reads[address] == 0)
        fail($sformatf("key read at 0x%010h (token %0d) not expected by the reference search", address,
                       (address - current.key_base) >> 7));
      else
        expect_key_reads[address] -= 1;
      read.beats = 4;
      read.due = cycle + longint'(delay) - 1;
      if (read.due < key_due_last)
        read.due = key_due_last;
      key_due_last = read.due;
      key_reads.push_back(read);
      if (key_reads.size() > KEY_READS_LIMIT)
        fail($sformatf("%0d key reads outstanding", key_reads.size()));
    end
  endfunction

  // Read data
  function automatic void present_beat(bit use_key);
    read_t read;
    bit error;
    read = use_key ? key_reads[0] : index_reads[0];
    beat_is_key = use_key;
    beat_address = use_key ? read.address + 32 * longint'(read.beat) : read.address;
    error = error_at(beat_address);
    if (use_key && error)
      error = error_beats(read.address)[read.beat];
    axi_rvalid = 1'b1;
    axi_rid = use_key;
    axi_rlast = read.beat == read.beats - 1;
    axi_rdata = memory_block(beat_address);
    axi_rresp = {error, 1'(next_random())};
  endfunction

  function automatic void finish_beat();
    longint unsigned offset;
    int level;
    logic [31:0] entry;
    if (axi_rresp[1])
      note_error(1);
    if (beat_is_key) begin
      key_reads[0].beat += 1;
      if (key_reads[0].beat == key_reads[0].beats)
        void'(key_reads.pop_front());
    end else begin
      offset = beat_address - current.index_base;
      level = index_level(offset);
      for (int k = 0; k < 2; k++) begin
        entry = memory_word(beat_address + 4 * longint'(k));
        if (!entry_well_formed(entry, level, ((offset - level_start(level)) >> 2) + longint'(k)))
          note_error(0);
      end
      void'(index_reads.pop_front());
    end
    axi_rvalid = 1'b0;
  endfunction

  function automatic void drive_fabric();
    bit can_index;
    bit can_key;
    bit use_key;
    axi_arready = !chance(ar_stall);
    if (axi_rvalid)
      return;
    can_index = index_reads.size() > 0 && index_reads[0].due <= cycle;
    can_key = key_reads.size() > 0 && key_reads[0].due <= cycle;
    if (!(can_index || can_key) || chance(r_gap))
      return;
    if (can_index && can_key) begin
      if (interleave != 0)
        use_key = chance(50);
      else if (key_reads[0].beat > 0)
        use_key = 1'b1;
      else
        use_key = key_reads[0].due < index_reads[0].due;
    end else begin
      use_key = can_key;
    end
    present_beat(use_key);
  endfunction

  // Query port
  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int word = 0; word < 4; word++)
      beat[64 * word +: 64] = next_random();
    return beat;
  endfunction

  function automatic logic [255:0] descriptor_beat(head_case c);
    logic [255:0] beat;
    beat = random_beat();
    beat[39:7] = c.key_base[39:7];
    beat[103:69] = c.index_base[39:5];
    return beat;
  endfunction

  function automatic logic [255:0] query_beat(int number);
    logic [255:0] beat;
    for (int i = 0; i < 32; i++)
      beat[8 * i +: 8] = query_byte(32 * number + i);
    return beat;
  endfunction

  function automatic void accept_descriptor();
    head_case c;
    c = cases[pending_heads.pop_front()];
    if (head_loaded)
      fail($sformatf("descriptor of %s accepted while head %s is loaded", c.name, current.name));
    if (enable_off)
      fail($sformatf("descriptor of %s accepted while CTRL.ENABLE is 0", c.name));
    if (shift_write_active)
      fail($sformatf("bench: descriptor of %s accepted during a SHIFT write", c.name));
    if (int'(shift_model[3:0]) != c.shift)
      fail($sformatf("bench: descriptor of %s accepted with SHIFT %0d, the case needs %0d", c.name,
                     shift_model[3:0], c.shift));
    if (index_reads.size() != 0 || key_reads.size() != 0)
      fail("descriptor accepted with reads of an earlier head outstanding");
    current = c;
    search(c, c.shift);
    $display("%s", expect_line(c, heads_accepted, c.shift));
    $display("BENCH head %0d (%s) accepted at cycle %0d", heads_accepted, c.name, cycle);
    heads_accepted++;
    head_loaded = 1'b1;
    query_done = 1'b0;
    result_count = 0;
    head_start_cycle = cycle;
    index_count = 0;
    head_saw_index_error = 1'b0;
    head_saw_read_error = 1'b0;
    index_due_last = 0;
    key_due_last = 0;
    note_busy(1'b1);
  endfunction

  function automatic void take_query_beat();
    q_valid = 1'b0;
    if (q_state == 1) begin
      accept_descriptor();
      q_state = 2;
    end else begin
      q_state++;
      if (q_state == 6) begin
        q_state = 0;
        query_done = 1'b1;
      end
    end
  endfunction

  function automatic void drive_query();
    if (q_valid)
      return;
    if (q_state == 0 && pending_heads.size() > 0)
      q_state = 1;
    if (q_state == 0 || chance(q_gap))
      return;
    if (q_state == 1) begin
      q_data = descriptor_beat(cases[pending_heads[0]]);
      q_valid = 1'b1;
    end else if (!q_hold) begin
      q_data = query_beat(q_state - 2);
      q_valid = 1'b1;
    end
  endfunction

  // Result port
  function automatic void complete_head();
    longint elapsed;
    int missing;
    elapsed = cycle - head_start_cycle;
    head_cycles.push_back(elapsed);
    head_loaded = 1'b0;
    heads_completed++;
    note_heads(heads_register + 1);
    note_busy(1'b0);
    $display("BENCH head %0d (%s) done in %0d cycles", heads_accepted - 1, current.name, elapsed);
    missing = 0;
    foreach (expect_index_reads[address])
      missing += int'(expect_index_reads[address]);
    if (missing != 0)
      fail($sformatf("head %s finished with %0d index reads never issued", current.name, missing));
    missing = 0;
    foreach (expect_key_reads[address])
      missing += int'(expect_key_reads[address]);
    if (missing != 0)
      fail($sformatf("head %s finished with %0d key reads never issued", current.name, missing));
    if (index_reads.size() != 0 || key_reads.size() != 0)
      fail($sformatf("head %s finished with %0d index and %0d key reads outstanding", current.name,
                     index_reads.size(), key_reads.size()));
    if (head_saw_index_error != expect_index_error || head_saw_read_error != expect_read_error)
      fail($sformatf("bench: fabric errors (index %0d, read %0d) differ from the reference (%0d, %0d)",
                     head_saw_index_error, head_saw_read_error, expect_index_error, expect_read_error));
    -> head_done_event;
  endfunction

  function automatic void take_result();
    logic [31:0] expected;
    if (!head_loaded) begin
      fail($sformatf("result 0x%08h with no head loaded", res_data_seen));
      return;
    end
    if (!query_done)
      fail("result before the four query beats");
    expected = {16'd0, expect_tokens[result_count][15:0]};
    if (res_data_seen !== expected)
      fail($sformatf("head %s result %0d: res_data 0x%08h, expected 0x%08h", current.name, result_count,
                     res_data_seen, expected));
    if (res_last_seen !== (result_count == 255))
      fail($sformatf("head %s result %0d: res_last %0d", current.name, result_count, res_last_seen));
    result_count++;
    if (result_count == 256)
      complete_head();
  endfunction

  // Protocol checks between two drive points
  function automatic void check_stable(bit ar_done, bit res_done, bit ar_valid_before, logic ar_id_before,
                                       logic [39:0] ar_addr_before, logic [7:0] ar_len_before,
                                       bit res_valid_before, logic [31:0] res_data_before,
                                       bit res_last_before);
    if (ar_valid_before && !ar_done) begin
      if (!axi_arvalid)
        fail("axi_arvalid dropped before axi_arready");
      else if (axi_arid !== ar_id_before || axi_araddr !== ar_addr_before || axi_arlen !== ar_len_before)
        fail("AR fields changed before axi_arready");
    end
    if (res_valid_before && !res_done) begin
      if (!res_valid)
        fail("res_valid dropped before res_ready");
      else if (res_data !== res_data_before || res_last !== res_last_before)
        fail("res_data or res_last changed before res_ready");
    end
  endfunction

  task automatic main_step();
    bit ar_done;
    bit r_done;
    bit q_done;
    bit res_done;
    bit ar_valid_before;
    logic ar_id_before;
    logic [39:0] ar_addr_before;
    logic [7:0] ar_len_before;
    bit res_valid_before;
    logic [31:0] res_data_before;
    bit res_last_before;

    // commit the transfers of the edge just passed
    ar_done = rst_at_edge && ar_valid_seen && axi_arready;
    r_done = rst_at_edge && axi_rvalid && r_ready_seen;
    q_done = rst_at_edge && q_valid && q_ready_seen;
    res_done = rst_at_edge && res_valid_seen && res_ready;
    if (ar_done)
      accept_read();
    if (r_done)
      finish_beat();
    if (q_done)
      take_query_beat();
    if (res_done)
      take_result();
    if (ar_done || r_done || q_done || res_done)
      last_progress = cycle;

    // sample the outputs
    ar_valid_before = ar_valid_seen;
    ar_id_before = ar_id_seen;
    ar_addr_before = ar_addr_seen;
    ar_len_before = ar_len_seen;
    res_valid_before = res_valid_seen;
    res_data_before = res_data_seen;
    res_last_before = res_last_seen;
    ar_valid_seen = axi_arvalid === 1'b1;
    ar_id_seen = axi_arid;
    ar_addr_seen = axi_araddr;
    ar_len_seen = axi_arlen;
    r_ready_seen = axi_rready === 1'b1;
    q_ready_seen = q_ready === 1'b1;
    res_valid_seen = res_valid === 1'b1;
    res_data_seen = res_data;
    res_last_seen = res_last;

    if (presetn)
      presetn_low_cycles = 0;
    else if (++presetn_low_cycles >= ENABLE_OFF_DELAY)
      enable_off = 1'b1;

    // hold every handshake low in reset
    if (!rst_n) begin
      check_main_masks("at a drive point");
      axi_rvalid = 1'b0;
      axi_arready = chance(50);
      q_valid = 1'b0;
      res_ready = 1'b0;
      stable_checks = 1'b0;
      return;
    end
    if (main_reset_active) begin
      main_reset_active = 1'b0;
      main_release_cycle = cycle;
    end

    // protocol checks
    if (stable_checks && rst_at_edge)
      check_stable(ar_done, res_done, ar_valid_before, ar_id_before, ar_addr_before, ar_len_before,
                   res_valid_before, res_data_before, res_last_before);
    stable_checks = 1'b1;
    if (!r_ready_seen && cycle - main_release_cycle >= RREADY_GRACE)
      fail("axi_rready low outside reset");
    if (q_ready_seen && head_loaded && query_done)
      fail("q_ready high while a head is loaded");
    if (q_ready_seen && !head_loaded && enable_off)
      fail("q_ready high for a descriptor while CTRL.ENABLE is 0");
    if (res_valid_seen && !head_loaded)
      fail("res_valid high with no head loaded");

    // drive the next cycle
    drive_fabric();
    drive_query();
    res_ready = !chance(res_stall);
  endtask

  // APB master and register checks

  event p_tick;
  bit presetn_at_edge = 1'b1;
  bit p_ready_now = 1'b0;
  bit p_ready_prev = 1'b0;
  logic [31:0] p_rdata_now = '0;
  logic [31:0] p_rdata_prev = '0;
  bit p_slverr_now = 1'b0;
  bit p_slverr_prev = 1'b0;

  function automatic void check_apb_mask(string when);
    if (apb_pready !== 1'b0)
      fail({"apb_pready not low while presetn is asserted ", when});
  endfunction

  function automatic bit valid_address(logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_SHIFT || address == ADDR_STATUS || address == ADDR_HEADS ||
           address == ADDR_ID;
  endfunction

  // Values that a main-domain register may show to a read between two cycles
  function automatic bit busy_allowed(bit value, longint from_cycle, longint to_cycle);
    bit earlier;
    earlier = 1'b0;
    for (int n = 0; n < busy_cycles.size(); n++) begin
      if (busy_cycles[n] <= from_cycle)
        earlier = busy_values[n];
      else if (busy_cycles[n] <= to_cycle && busy_values[n] == value)
        return 1'b1;
    end
    return earlier == value;
  endfunction

  function automatic bit heads_allowed(int unsigned value, longint from_cycle, longint to_cycle);
    int unsigned earlier;
    earlier = 0;
    for (int n = 0; n < heads_cycles.size(); n++) begin
      if (heads_cycles[n] <= from_cycle)
        earlier = heads_values[n];
      else if (heads_cycles[n] <= to_cycle && heads_values[n] == value)
        return 1'b1;
    end
    return earlier == value;
  endfunction

  function automatic bit error_allowed(int kind, bit value, longint from_cycle, longint to_cycle);
    longint base;
    bit reset_inside;
    bit could_stand;
    bit surely_set;
    base = -1000000;
    reset_inside = 1'b0;
    foreach (reset_cycles[n]) begin
      if (reset_cycles[n] <= from_cycle)
        base = reset_cycles[n];
      else if (reset_cycles[n] <= to_cycle)
        reset_inside = 1'b1;
    end
    could_stand = 1'b0;
    surely_set = 1'b0;
    foreach (error_events[kind][n]) begin
      if (error_events[kind][n] > base && error_events[kind][n] <= to_cycle &&
          (clear_end[kind] <= base || error_events[kind][n] > clear_start[kind] - EVENT_DELAY))
        could_stand = 1'b1;
      if (error_events[kind][n] > base && error_events[kind][n] > clear_end[kind] &&
          error_events[kind][n] + EVENT_DELAY <= from_cycle)
        surely_set = 1'b1;
    end
    if (value)
      return could_stand;
    return reset_inside || !surely_set;
  endfunction

  // One APB transfer at a time, served by the process below
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] status;
    bit exact;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int apb_issued = 0;
  int apb_finished = 0;
  event apb_posted;
  event apb_served;

  task automatic apb_call(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] status, bit exact);
    int ticket;
    apb_requests.push_back('{write, address, data, status, exact});
    ticket = ++apb_issued;
    -> apb_posted;
    while (apb_finished < ticket)
      @(apb_served);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_call(1'b1, address, data, 3'd0, 1'b0);
  endtask

  task automatic read_register(logic [11:0] address);
    apb_call(1'b0, address, 32'd0, 3'd0, 1'b0);
  endtask

  // Read STATUS and demand an exact value once all error events are old
  task automatic expect_status(logic [2:0] expected);
    apb_call(1'b0, ADDR_STATUS, 32'd0, expected, 1'b1);
  endtask

  task automatic check_registers();
    read_register(ADDR_CTRL);
    read_register(ADDR_SHIFT);
    read_register(ADDR_STATUS);
    read_register(ADDR_HEADS);
    read_register(ADDR_ID);
  endtask

  bit apb_quiet_reset = 1'b0;

  function automatic void apb_begin(apb_request_t request);
    apb_quiet_reset = !rst_n && cycle - main_assert_cycle >= 40;
    if (request.write && request.address == ADDR_CTRL && request.data[0])
      enable_off = 1'b0;
    if (request.write && request.address == ADDR_SHIFT)
      shift_write_active = 1'b1;
  endfunction

  function automatic void apb_write_done(apb_request_t request, bit slverr, int waits, longint start_cycle,
                                        longint end_cycle);
    if (slverr != !valid_address(request.address))
      fail($sformatf("write to 0x%03h answered PSLVERR %0d", request.address, slverr));
    if (!presetn)
      return;
    if (apb_quiet_reset && !rst_n && waits > AT_ONCE_WAITS &&
        (request.address == ADDR_CTRL || request.address == ADDR_SHIFT || request.address == ADDR_STATUS))
      fail($sformatf("write to 0x%03h during the main reset took %0d wait states", request.address, waits));
    case (request.address)
      ADDR_CTRL: begin
        ctrl_model = {31'd0, request.data[0]};
        if (!request.data[0])
          enable_off = 1'b1;
      end
      ADDR_SHIFT: shift_model = {28'd0, request.data[3:0]};
      ADDR_STATUS:
        for (int kind = 0; kind < 2; kind++)
          if (request.data[kind + 1]) begin
            clear_start[kind] = start_cycle;
            clear_end[kind] = end_cycle;
          end
      default: ;
    endcase
  endfunction

  function automatic void apb_read_done(apb_request_t request, logic [31:0] value, bit slverr, int waits,
                                       longint start_cycle, longint end_cycle);
    longint from_cycle;
    longint to_cycle;
    if (slverr != !valid_address(request.address))
      fail($sformatf("read of 0x%03h answered PSLVERR %0d", request.address, slverr));
    from_cycle = start_cycle - WINDOW_SLACK;
    to_cycle = end_cycle + WINDOW_SLACK;
    case (request.address)
      ADDR_CTRL:
        if (value !== ctrl_model)
          fail($sformatf("CTRL read 0x%08h, expected 0x%08h", value, ctrl_model));
      ADDR_SHIFT:
        if (value !== shift_model)
          fail($sformatf("SHIFT read 0x%08h, expected 0x%08h", value, shift_model));
      ADDR_ID:
        if (value !== ID_VALUE)
          fail($sformatf("ID read 0x%08h", value));
      ADDR_STATUS: begin
        if (value[31:3] !== '0)
          fail($sformatf("STATUS read 0x%08h with reserved bits set", value));
        if (!busy_allowed(value[0], from_cycle, to_cycle))
          fail($sformatf("STATUS.BUSY read %0d between cycles %0d and %0d", value[0], start_cycle, end_cycle));
        if (!error_allowed(0, value[1], from_cycle, to_cycle))
          fail($sformatf("STATUS.INDEX_ERR read %0d between cycles %0d and %0d", value[1], start_cycle,
                         end_cycle));
        if (!error_allowed(1, value[2], from_cycle, to_cycle))
          fail($sformatf("STATUS.READ_ERR read %0d between cycles %0d and %0d", value[2], start_cycle,
                         end_cycle));
        if (request.exact && value[2:0] !== request.status)
          fail($sformatf("STATUS read 0x%0h, expected 0x%0h", value[2:0], request.status));
      end
      ADDR_HEADS:
        if (!heads_allowed(value, from_cycle, to_cycle))
          fail($sformatf("HEADS read %0d between cycles %0d and %0d, model %0d", value, start_cycle, end_cycle,
                         heads_register));
      default:
        if (value !== 32'd0)
          fail($sformatf("read of unmapped 0x%03h returned 0x%08h", request.address, value));
    endcase
    if (apb_quiet_reset && !rst_n && (request.address == ADDR_STATUS || request.address == ADDR_HEADS)) begin
      if (waits > AT_ONCE_WAITS)
        fail($sformatf("read of 0x%03h during the main reset took %0d wait states", request.address, waits));
      if (value !== 32'd0)
        fail($sformatf("read of 0x%03h during the main reset returned 0x%08h", request.address, value));
    end
  endfunction

  initial begin
    apb_request_t request;
    logic [31:0] rdata;
    bit slverr;
    bit done;
    int waits;
    longint start_cycle;
    longint end_cycle;
    realtime free_time;
    string access;
    free_time = -1.0;
    wait (started);
    forever begin
      while (apb_requests.size() == 0)
        @(apb_posted);
      request = apb_requests.pop_front();
      apb_begin(request);

      // setup phase, in the same cycle when the previous transfer has just ended
      if (!(free_time == $realtime && presetn))
        @(p_tick);
      while (!presetn)
        @(p_tick);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request.write;
      apb_paddr = request.address;
      apb_pwdata = request.write ? request.data : 32'(next_random());
      start_cycle = cycle;
      done = 1'b0;
      waits = 0;
      rdata = '0;
      slverr = 1'b0;

      // access phase
      @(p_tick);
      if (presetn_at_edge && presetn) begin
        apb_penable = 1'b1;
        forever begin
          @(p_tick);
          if (!presetn_at_edge || !presetn)
            break;
          if (p_ready_prev) begin
            rdata = p_rdata_prev;
            slverr = p_slverr_prev;
            done = 1'b1;
            break;
          end
          waits++;
          if (waits > APB_WAIT_LIMIT) begin
            fail($sformatf("APB transfer at 0x%03h not completed after %0d wait states", request.address, waits));
            break;
          end
        end
      end
      end_cycle = cycle;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      free_time = $realtime;
      shift_write_active = 1'b0;
      access = request.write ? "write" : "read";

      if (trace_apb && done)
        $display("BENCH APB %s at 0x%03h data 0x%08h, %0d wait states, clk cycles %0d to %0d",
                 access, request.address, request.write ? request.data : rdata, waits,
                 start_cycle, end_cycle);
      if (!done)
        $display("BENCH APB %s at 0x%03h ended by presetn", access, request.address);
      else if (request.write)
        apb_write_done(request, slverr, waits, start_cycle, end_cycle);
      else
        apb_read_done(request, rdata, slverr, waits, start_cycle, end_cycle);
      apb_finished++;
      -> apb_served;
    end
  end

  // clocks and drive points

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_ns = 10.0;
    if (!$value$plusargs("pclk_offset_ns=%f", pclk_offset_ns))
      pclk_offset_ns = 3.7;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_offset_ns);
        forever #(pclk_ns / 2.0) pclk = ~pclk;
      end
    join_none
  end

  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      cycle++;
      rst_at_edge = rst_n;
      #(period_ns / 4.0);
      main_step();
      -> main_tick;
    end
  end

  initial begin
    wait (started);
    forever begin
      @(posedge pclk);
      presetn_at_edge = presetn;
      #(pclk_ns * 0.3);
      p_ready_prev = p_ready_now;
      p_rdata_prev = p_rdata_now;
      p_slverr_prev = p_slverr_now;
      p_ready_now = apb_pready === 1'b1;
      p_rdata_now = apb_prdata;
      p_slverr_now = apb_pslverr === 1'b1;
      if (!presetn) begin
        check_apb_mask("at a drive point");
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      -> p_tick;
    end
  end

  // APB outputs move only just after a rising edge of pclk. The presetn mask may drop
  // apb_pready at any moment, so apb_pready is compared only while presetn has not fallen.
  int presetn_falls = 0;

  always @(negedge presetn)
    presetn_falls++;

  function automatic void check_apb_held(logic [33:0] after_rise, int falls, string when);
    if ({apb_pslverr, apb_prdata} !== after_rise[32:0])
      fail($sformatf("apb_prdata or apb_pslverr changed %s: 0x%08h %0d after the rising edge, now 0x%08h %0d",
                     when, after_rise[31:0], after_rise[32], apb_prdata, apb_pslverr));
    if (presetn_falls == falls && apb_pready !== after_rise[33])
      fail($sformatf("apb_pready changed %s: %0d after the rising edge, now %0d", when, after_rise[33],
                     apb_pready));
  endfunction

  initial begin
    logic [33:0] after_rise;
    int falls;
    wait (started);
    forever begin
      @(posedge pclk);
      #(pclk_ns * APB_SETTLE);
      after_rise = {apb_pready, apb_pslverr, apb_prdata};
      falls = presetn_falls;
      #(pclk_ns * (0.49 - APB_SETTLE));
      check_apb_held(after_rise, falls, "before the falling edge of pclk");
      #(pclk_ns * 0.49);
      check_apb_held(after_rise, falls, "before the rising edge of pclk");
    end
  end

  // Count clk edges from each release of rst_n to axi_rready
  initial begin
    int edges;
    bit seen;
    wait (started);
    forever begin
      @(posedge rst_n);
      edges = 0;
      seen = 1'b0;
      while (rst_n && !seen && edges < MAIN_RELEASE_EDGES + 4) begin
        @(posedge clk);
        edges++;
        #(period_ns * 0.2);
        seen = axi_rready === 1'b1;
      end
      if (rst_n && !seen)
        fail($sformatf("axi_rready still low %0d clk edges after rst_n rose", edges));
      else if (rst_n && edges != MAIN_RELEASE_EDGES)
        fail($sformatf("axi_rready rose at clk edge %0d after rst_n, the specification's %0d", edges,
                       MAIN_RELEASE_EDGES));
      else if (rst_n)
        main_releases_timed++;
    end
  end

  // Accesses answered by the APB domain alone
  function automatic bit apb_at_once(bit write, logic [11:0] address);
    if (!valid_address(address))
      return 1'b1;
    if (write)
      return address == ADDR_HEADS || address == ADDR_ID;
    return address == ADDR_CTRL || address == ADDR_SHIFT || address == ADDR_ID;
  endfunction

  // Count pclk edges from each release of presetn to apb_pready. It must stay low until the
  // stated edge, and an access set up in the cycle of the release and answered by the APB
  // domain alone must see it exactly then.
  initial begin
    int edges;
    bit seen;
    bit exact;
    wait (started);
    forever begin
      @(posedge presetn);
      edges = 0;
      seen = 1'b0;
      exact = 1'b0;
      while (presetn && !seen && edges < APB_RELEASE_EDGES + 4) begin
        @(posedge pclk);
        edges++;
        #(pclk_ns * APB_SETTLE);
        if (edges == 1)
          exact = apb_psel === 1'b1 && apb_penable === 1'b0 && apb_at_once(apb_pwrite, apb_paddr);
        seen = apb_pready === 1'b1;
      end
      if (presetn && seen && edges < APB_RELEASE_EDGES)
        fail($sformatf("apb_pready high at pclk edge %0d after presetn rose, before the specification's %0d",
                       edges, APB_RELEASE_EDGES));
      else if (presetn && exact && !seen)
        fail($sformatf("apb_pready still low %0d pclk edges after presetn rose, for an access set up then",
                       edges));
      else if (presetn && exact && edges != APB_RELEASE_EDGES)
        fail($sformatf("apb_pready for an access set up as presetn rose came at pclk edge %0d, not %0d",
                       edges, APB_RELEASE_EDGES));
      else if (presetn && exact)
        apb_releases_timed++;
    end
  end

  // Watchdogs
  initial begin
    wait (started);
    forever begin
      @(main_tick);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
      if ((head_loaded || pending_heads.size() > 0) && rst_n && !enable_off &&
          cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no transfer on the query, AXI or result port for %0d cycles (%0d results of head %s)",
                       STALL_LIMIT, result_count, current == null ? "none" : current.name));
        $display("BENCH FAIL: stalled");
        $finish;
      end
    end
  end

  // scenario steps

  task automatic wait_cycles(int count);
    repeat (count) @(main_tick);
  endtask

  task automatic wait_pcycles(int count);
    repeat (count) @(p_tick);
  endtask

  // Assert rst_n between two edges and release it just after the edge that ends the given length
  task automatic main_reset_begin();
    @(main_tick);
    #(period_ns * 0.35);
    rst_n = 1'b0;
    main_reset_asserted();
    #0.001;
    check_main_masks("right after it falls");
  endtask

  task automatic main_reset_end(int length);
    repeat (length - 1) @(posedge clk);
    @(posedge clk);
    #(period_ns * 0.1);
    rst_n = 1'b1;
  endtask

  task automatic main_reset(int length);
    main_reset_begin();
    main_reset_end(length);
  endtask

  // Pulse rst_n at its minimum length, ending the given number of clk cycles after a pclk drive point
  task automatic main_reset_phased(int phase);
    @(p_tick);
    wait_cycles(phase);
    main_reset(MAIN_RESET_CYCLES);
  endtask

  task automatic apb_reset_begin();
    presetn = 1'b0;
    ctrl_model = 32'd0;
    shift_model = 32'd0;
    #0.001;
    check_apb_mask("right after it falls");
  endtask

  task automatic apb_reset_end(int length);
    repeat (length) @(posedge pclk);
    #(pclk_ns * 0.1);
    presetn = 1'b1;
  endtask

  task automatic apb_reset(int length);
    @(p_tick);
    #(pclk_ns * 0.45);
    apb_reset_begin();
    apb_reset_end(length);
  endtask

  task automatic power_up();
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    main_reset_asserted();
    started = 1'b1;
    #0.001;
    check_main_masks("at power-up");
    check_apb_mask("at power-up");
    main_reset_end(100);
    apb_reset_end(2);
    $display("BENCH out of reset at %0.3f ns", $realtime);
  endtask

  task automatic configure(int shift, bit enable);
    apb_write(ADDR_SHIFT, {next_random()} & 32'hFFFF_FFF0 | 32'(shift));
    apb_write(ADDR_CTRL, {31'(next_random()), enable});
  endtask

  // Queue a head; SHIFT is written first when the case needs another value
  task automatic queue_head(int number);
    if (number >= cases.size()) begin
      fail($sformatf("bench: the run needs case %0d, the case file has %0d", number, cases.size()));
      return;
    end
    if (cases[number].shift != int'(shift_model[3:0])) begin
      wait (pending_heads.size() == 0 && q_state != 1);
      apb_write(ADDR_SHIFT, {next_random()} & 32'hFFFF_FFF0 | 32'(cases[number].shift));
    end
    pending_heads.push_back(number);
  endtask

  task automatic wait_heads(int count);
    while (heads_completed < count)
      @(head_done_event);
  endtask

  task automatic wait_outstanding(int count);
    while (index_reads.size() + key_reads.size() < count)
      @(main_tick);
  endtask

  // Read STATUS and HEADS now and then while heads run
  bit poll_stop = 1'b0;

  task automatic poll_registers(int interval);
    while (!poll_stop) begin
      wait_pcycles(interval);
      if (poll_stop)
        break;
      read_register(ADDR_STATUS);
      read_register(ADDR_HEADS);
    end
  endtask

  task automatic run_heads(int first, int count, int poll_interval);
    poll_stop = 1'b0;
    fork
      poll_registers(poll_interval);
    join_none
    for (int number = first; number < first + count; number++)
      queue_head(number);
    wait_heads(heads_completed + (pending_heads.size() + (head_loaded ? 1 : 0)));
    poll_stop = 1'b1;
  endtask

  // Register map, unmapped and unaligned addresses
  task automatic register_map();
    logic [11:0] unmapped[10] = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h00B, 12'h00F, 12'h014, 12'h040,
                                  12'h800, 12'hFFC};
    read_register(ADDR_ID);
    apb_write(ADDR_ID, 32'(next_random()));
    read_register(ADDR_ID);
    apb_write(ADDR_HEADS, 32'(next_random()) | 32'd1);
    read_register(ADDR_HEADS);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    read_register(ADDR_CTRL);
    apb_write(ADDR_SHIFT, 32'hFFFF_FFF5);
    read_register(ADDR_SHIFT);
    apb_write(ADDR_STATUS, 32'h0000_0001);
    read_register(ADDR_STATUS);
    foreach (unmapped[n]) begin
      read_register(unmapped[n]);
      apb_write(unmapped[n], 32'hFFFF_FFFF);
    end
    check_registers();
  endtask

  // runs

  task automatic run_sequence();
    power_up();
    check_registers();
    configure(cases[0].shift, 1'b1);
    run_heads(0, cases.size(), 97);
    check_registers();
  endtask

  task automatic run_workload();
    longint longest;
    if (latency != 200 || latency_max != 200 || ar_stall != 0 || r_gap != 0 || q_gap != 0 || res_stall != 0 ||
        index_stall != 0)
      fail("the workload runs at a fabric latency of 200 cycles and full rate, without stalls");
    run_sequence();
    longest = 0;
    foreach (head_cycles[n])
      if (head_cycles[n] > longest)
        longest = head_cycles[n];
    if (head_cycles.size() < 3)
      fail($sformatf("workload ran %0d heads, needs at least 3", head_cycles.size()));
    $display("FIGURE head_cycles %0d", longest);
    if (longest > HEAD_CYCLES_LIMIT)
      fail($sformatf("head time %0d cycles exceeds the specification's %0d", longest, HEAD_CYCLES_LIMIT));
  endtask

  // Error responses, malformed tables and the clearing of STATUS
  task automatic clear_during_errors();
    while (head_loaded || pending_heads.size() > 0) begin
      apb_write(ADDR_STATUS, 32'h0000_0006);
      apb_write(ADDR_STATUS, 32'h0000_0002);
      apb_write(ADDR_STATUS, 32'h0000_0004);
      read_register(ADDR_STATUS);
      wait_pcycles(random_range(1, 40));
    end
  endtask

  // Stop when a case does not raise the errors it was written for
  function automatic void expect_case(logic [1:0] errors);
    if ({expect_read_error, expect_index_error} != errors)
      fail($sformatf("bench: case %s gives errors %b, written for %b", current.name,
                     {expect_read_error, expect_index_error}, errors));
  endfunction

  task automatic run_errors();
    power_up();
    register_map();
    configure(cases[0].shift, 1'b1);

    $display("BENCH step: malformed index tables");
    run_heads(0, 1, 211);
    expect_case(2'b01);
    expect_status(3'b010);
    apb_write(ADDR_STATUS, 32'h0000_0004);
    expect_status(3'b010);
    apb_write(ADDR_STATUS, 32'h0000_0002);
    expect_status(3'b000);

    $display("BENCH step: error responses");
    run_heads(1, 1, 211);
    expect_case(2'b10);
    expect_status(3'b100);
    apb_write(ADDR_STATUS, 32'h0000_0002);
    expect_status(3'b100);
    apb_write(ADDR_STATUS, 32'h0000_0004);
    expect_status(3'b000);

    $display("BENCH step: clears while errors arrive");
    queue_head(2);
    wait (head_loaded);
    clear_during_errors();
    wait_heads(3);
    expect_case(2'b11);
    wait_cycles(EVENT_DELAY);
    read_register(ADDR_STATUS);
    apb_write(ADDR_STATUS, 32'h0000_0006);
    apb_write(ADDR_STATUS, 32'h0000_0006);
    expect_status(3'b000);
    check_registers();
  endtask

  // rst_n alone, in mid-traffic and with a write while it is asserted
  task automatic run_reset_main();
    int accepted;
    int number;
    int shift_points;
    int enable_points;

    // Each sweep point takes one of ten release phases within a pclk period, and the write
    // follows the release by point / 10 pclk cycles.
    if (!$value$plusargs("shift_points=%d", shift_points))
      shift_points = 20;
    if (!$value$plusargs("enable_points=%d", enable_points))
      enable_points = 40;
    power_up();
    configure(cases[0].shift, 1'b1);

    $display("BENCH step: rst_n at its minimum length with reads outstanding");
    queue_head(0);
    wait (head_loaded);
    wait_cycles(2500);
    wait_outstanding(8);
    fork
      main_reset(MAIN_RESET_CYCLES);
      begin
        wait_cycles(2);
        queue_head(1);
      end
    join
    fork
      read_register(ADDR_STATUS);
      read_register(ADDR_HEADS);
    join
    check_registers();

    $display("BENCH step: descriptor taken after the word is resent");
    wait (head_loaded);
    if (current != cases[1])
      fail("bench: unexpected head after rst_n");
    while (!query_done)
      @(main_tick);
    wait_cycles(1500);
    wait_outstanding(4);

    $display("BENCH step: long rst_n with register accesses inside");
    fork
      read_register(ADDR_STATUS);
      apb_write(ADDR_SHIFT, 32'(cases[1].shift));
      begin
        wait_pcycles(2);
        main_reset_begin();
      end
    join
    fork
      main_reset_end(400);
      begin
        wait_cycles(120);
        read_register(ADDR_STATUS);
        read_register(ADDR_HEADS);
        apb_write(ADDR_SHIFT, 32'(cases[2].shift));
        read_register(ADDR_SHIFT);
        read_register(ADDR_CTRL);
        apb_write(ADDR_STATUS, 32'h0000_0006);
        queue_head(2);
      end
    join
    read_register(ADDR_STATUS);
    wait_heads(1);
    expect_case(2'b01);
    expect_status(3'b010);
    check_registers();

    $display("BENCH step: rst_n clears STATUS and HEADS");
    main_reset(MAIN_RESET_CYCLES);
    expect_status(3'b000);
    check_registers();

    // A SHIFT write that starts while the word is being resent must finish after it, so the
    // descriptor sent right behind the write uses the new SHIFT. The two SHIFT values of every
    // point keep different candidates in round 1, so round 2's index reads show which one was
    // used, and each head is dropped once all of them have been checked.
    for (int point = 0; point < shift_points; point++) begin
      number = 3 + point % 2;
      $display("BENCH step: SHIFT write %0d pclk cycles after rst_n ends, released at phase %0d",
               point / 10, point % 10);
      main_reset_phased(point % 10);
      if (!round_one_differs(cases[number], int'(shift_model[3:0]), cases[number].shift))
        fail($sformatf("bench: SHIFT %0d and %0d keep the same round 1 candidates of %s", shift_model[3:0],
                       cases[number].shift, cases[number].name));
      wait_pcycles(point / 10);
      accepted = heads_accepted;
      queue_head(number);
      while (heads_accepted == accepted || index_count < 2 * 256)
        @(main_tick);
    end

    // Likewise a write of 0 to CTRL.ENABLE while ENABLE = 1 is being resent. Once the write
    // completes, q_ready must stay low, and the descriptor sent right behind it is refused.
    apb_write(ADDR_SHIFT, 32'(cases[3].shift));
    apb_write(ADDR_CTRL, 32'h0000_0001);
    for (int point = 0; point < enable_points; point++) begin
      $display("BENCH step: CTRL.ENABLE cleared %0d pclk cycles after rst_n ends, released at phase %0d",
               point / 10, point % 10);
      main_reset_phased(point % 10);
      wait_pcycles(point / 10);
      accepted = heads_accepted;
      apb_write(ADDR_CTRL, 32'h0000_0000);
      queue_head(3);
      wait_cycles(40);
      if (heads_accepted != accepted)
        fail("descriptor accepted right after CTRL.ENABLE was cleared");
      apb_write(ADDR_CTRL, 32'h0000_0001);
      wait (heads_accepted != accepted);
    end
    main_reset(MAIN_RESET_CYCLES);
    check_registers();
  endtask

  // presetn alone: the running head goes on, ENABLE returns to 0
  task automatic run_reset_apb();
    power_up();
    configure(cases[0].shift, 1'b1);

    $display("BENCH step: presetn at its minimum length during a head");
    queue_head(0);
    wait (head_loaded);
    wait_cycles(2000);
    wait_outstanding(4);
    apb_reset(APB_RESET_CYCLES);
    fork
      read_register(ADDR_STATUS);
      begin
        wait_cycles(1);
        queue_head(1);
      end
    join
    read_register(ADDR_HEADS);
    check_registers();
    wait_heads(1);

    $display("BENCH step: descriptor waits for ENABLE");
    wait_cycles(300);
    if (heads_accepted != 1)
      fail("descriptor accepted after presetn cleared CTRL.ENABLE");
    q_hold = 1'b1;
    apb_write(ADDR_CTRL, 32'h0000_0001);

    $display("BENCH step: ENABLE cleared and presetn between descriptor and query");
    wait (heads_accepted == 2);
    apb_write(ADDR_CTRL, 32'h0000_0000);
    wait_cycles(40);
    apb_reset(APB_RESET_CYCLES);
    read_register(ADDR_CTRL);
    read_register(ADDR_SHIFT);
    wait_cycles(40);
    q_hold = 1'b0;
    wait_heads(2);
    check_registers();

    $display("BENCH step: descriptor right after a SHIFT write");
    apb_write(ADDR_CTRL, 32'h0000_0001);
    wait_cycles(1000);
    queue_head(2);
    wait_heads(3);
    check_registers();
  endtask

  // Both resets together in mid-traffic
  task automatic run_reset_both();
    power_up();
    configure(cases[0].shift, 1'b1);

    $display("BENCH step: both resets together with reads outstanding");
    queue_head(0);
    wait (head_loaded);
    wait_cycles(3000);
    wait_outstanding(8);
    @(main_tick);
    #(period_ns * 0.35);
    rst_n = 1'b0;
    main_reset_asserted();
    apb_reset_begin();
    #0.001;
    check_main_masks("right after it falls");
    fork
      main_reset_end(MAIN_RESET_CYCLES);
      apb_reset_end(APB_RESET_CYCLES);
      begin
        wait (presetn);
        check_registers();
      end
      begin
        wait (rst_n);
        queue_head(1);
      end
    join
    wait_cycles(300);
    if (heads_accepted != 1)
      fail("descriptor accepted after both resets without CTRL.ENABLE");
    apb_write(ADDR_CTRL, 32'h0000_0001);
    wait_heads(1);
    check_registers();
  endtask

  // presetn swept over CTRL and SHIFT transfers; each point ends with rst_n on a fresh head
  task automatic run_reset_sweep();
    int points;
    realtime offset;
    int value;
    string register;
    longint accepted_before;
    if (!$value$plusargs("points=%d", points))
      points = 18;
    power_up();
    configure(cases[0].shift, 1'b1);
    for (int point = 0; point < points; point++) begin
      value = (point * 7 + 3) % 16;
      offset = 4.7 * point;
      register = point % 2 == 0 ? "SHIFT" : "CTRL";
      $display("BENCH step: sweep point %0d, presetn %0.1f ns into a %s write", point, offset, register);
      accepted_before = heads_accepted;
      fork
        if (point % 2 == 0)
          apb_write(ADDR_SHIFT, 32'(value));
        else
          apb_write(ADDR_CTRL, 32'h0000_0001);
        begin
          @(p_tick);
          #(offset);
          apb_reset_begin();
          fork
            apb_reset_end(APB_RESET_CYCLES);
            begin
              wait_cycles(ENABLE_OFF_DELAY);
              queue_head(1);
            end
          join
        end
      join
      read_register(ADDR_CTRL);
      read_register(ADDR_SHIFT);

      // the engine must refuse the descriptor until ENABLE is written again
      wait_cycles(120);
      if (heads_accepted != accepted_before)
        fail("descriptor accepted after presetn without CTRL.ENABLE");
      apb_write(ADDR_CTRL, 32'h0000_0001);
      wait_cycles(200);
      if (heads_accepted == accepted_before)
        fail("descriptor refused after CTRL.ENABLE was written");
      while (!query_done)
        @(main_tick);
      wait_outstanding(2);
      main_reset(MAIN_RESET_CYCLES);
      read_register(ADDR_CTRL);
      read_register(ADDR_SHIFT);
    end

    $display("BENCH step: full head after the sweep");
    queue_head(0);
    wait_heads(1);
    check_registers();
  endtask

  // run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_path))
      case_path = {"tests/cases/", test_name, ".txt"};
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("lat=%d", latency))
      latency = test_name == "workload" ? 200 : 4;
    if (!$value$plusargs("lat_max=%d", latency_max))
      latency_max = latency;
    void'($value$plusargs("ar_stall=%d", ar_stall));
    void'($value$plusargs("r_gap=%d", r_gap));
    void'($value$plusargs("q_gap=%d", q_gap));
    void'($value$plusargs("res_stall=%d", res_stall));
    void'($value$plusargs("interleave=%d", interleave));
    void'($value$plusargs("index_stall=%d", index_stall));
    void'($value$plusargs("index_stall_cycles=%d", index_stall_cycles));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    trace_apb = $test$plusargs("trace_apb");
    random_state = seed << 24;
    if (latency < 1 || latency_max < latency)
      fail($sformatf("bad latency range %0d..%0d", latency, latency_max));
    $display("BENCH test %s, cases %s, seed %0d, latency %0d to %0d, stalls in percent: AR %0d, R %0d, Q %0d, result %0d, interleave %0d",
             test_name, case_path, seed, latency, latency_max, ar_stall, r_gap, q_gap, res_stall, interleave);
    if (index_stall > 0)
      $display("BENCH every %0d-th index read held %0d cycles longer", index_stall, index_stall_cycles);
    load_cases();
    if (cases.size() == 0)
      fail("no cases to run");
    if (error_count == 0)
      case (test_name)
        "workload": run_workload();
        "errors": run_errors();
        "reset_main": run_reset_main();
        "reset_apb": run_reset_apb();
        "reset_both": run_reset_both();
        "reset_sweep": run_reset_sweep();
        default: begin
          if (test_name.substr(0, 5) == "stalls" || test_name == "ties" || test_name == "saturate")
            run_sequence();
          else
            fail({"unknown test ", test_name});
        end
      endcase

    // settle and finish
    wait_cycles(50);
    if (head_loaded || pending_heads.size() > 0)
      fail("run ended with a head still loaded or waiting");
    if (index_reads.size() != 0 || key_reads.size() != 0)
      fail("run ended with reads outstanding");
    $display("BENCH %0d heads accepted, %0d completed, %0d dropped by rst_n, %0d reads, %0d clk cycles",
             heads_accepted, heads_completed, heads_dropped, reads_total, cycle);
    $display("BENCH releases timed: %0d of rst_n, %0d of presetn", main_releases_timed, apb_releases_timed);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
