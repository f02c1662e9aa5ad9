Testbench copy of revision 1.2 of tka (level tka_read_limit). The top-level testbench reads
ID 0x544B4103, maps KEYREADS at 0x018 and follows each head's LIMIT in its fabric model. Given
+keyreads=1, which the reset_both run adds, it runs the KEYREADS cases after the run's own test:
the register, the four limits, KEYREADS writes during a head, rst_n and presetn. Their heads are
written in the testbench, so the run needs no case file from the copy. The unit testbenches take
the new ID and ports. The register testbench checks the LIMIT that the round controller takes
with each descriptor, the gather testbench runs one head at each LIMIT, and the latency
testbench writes KEYREADS from +limit.
Applied with patch -p1 after eco/result_key/result_key.patch, deep_buffer/deep_buffer.patch and
eco/read_limit/read_limit.patch by eco/read_limit/read_limit.mk.

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -65,7 +65,7 @@
       "+test=errors +lat=13 +r_gap=5 +interleave=1 +seed=7",
       "+test=reset_main +lat=30 +lat_max=60 +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
       "+test=reset_apb +lat=16 +seed=9 +pclk_ns=10.013 +verilator+rand+reset+2 +verilator+seed+9",
-      "+test=reset_both +lat=40 +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
+      "+test=reset_both +lat=40 +seed=10 +verilator+rand+reset+2 +verilator+seed+10 +keyreads=1",
       "+test=reset_sweep +lat=6 +seed=11 +pclk_ns=10.007 +verilator+rand+reset+2 +verilator+seed+11"
     ]
   },
diff -ruN a/tb/tka_tb.sv b/tb/tka_tb.sv
--- a/tb/tka_tb.sv
+++ b/tb/tka_tb.sv
@@ -12,7 +12,8 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_HEADS = 12'h00C;
   localparam logic [11:0] ADDR_ID = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h544B_4102;
+  localparam logic [11:0] ADDR_KEYREADS = 12'h018;
+  localparam logic [31:0] ID_VALUE = 32'h544B_4103;
 
   // limits from the specification
   localparam int HEAD_CYCLES_LIMIT = 45000;
@@ -20,6 +21,7 @@
   localparam int APB_RESET_CYCLES = 8;
   localparam int KEY_READS_LIMIT = 128;
   localparam int INDEX_READS_LIMIT = 256;
+  localparam int KEY_READS_BY_LIMIT[4] = '{128, 64, 32, 32};
 
   // Check margins in main clock cycles. An error bit may be set up to EVENT_DELAY cycles after
   // its R beat, a register snapshot may lie WINDOW_SLACK cycles outside its APB transfer, and
@@ -145,6 +147,7 @@
   longint watchdog_cycles = 400000;
   bit trace_apb = 1'b0;
   bit started = 1'b0;
+  int keyreads = 0;
 
   // bench random stream
   longint unsigned random_state = 64'd0;
@@ -286,6 +289,19 @@
   bit shift_write_active = 1'b0;
   int unsigned heads_register = 0;
 
+  // KEYREADS and the key read limit of the running head. The main domain may hold any LIMIT
+  // marked in limits_possible, and a head takes its limit from there when its descriptor is
+  // accepted. A head's limit is exact only when a single value was possible.
+  bit [31:0] keyreads_model = 32'd0;
+  bit [3:0] limits_possible = 4'b0001;
+  int head_key_bound = 128;
+  int head_key_limit = 128;
+  int head_key_peak = 0;
+  int late_key_peak = 0;
+  bit reach_limit = 1'b0;
+  bit head_must_reach = 1'b0;
+  longint presetn_rise_cycle = 0;
+
   // history of main-domain values seen through STATUS and HEADS
   longint busy_cycles[$];
   bit busy_values[$];
@@ -352,6 +368,52 @@
       fail({"res_valid not low while rst_n is asserted ", when});
   endfunction
 
+  // Key read limit of a head
+  function automatic void capture_key_limit();
+    int lowest;
+    lowest = KEY_READS_LIMIT;
+    head_key_bound = 0;
+    for (int value = 0; value < 4; value++)
+      if (limits_possible[value]) begin
+        if (KEY_READS_BY_LIMIT[value] > head_key_bound)
+          head_key_bound = KEY_READS_BY_LIMIT[value];
+        if (KEY_READS_BY_LIMIT[value] < lowest)
+          lowest = KEY_READS_BY_LIMIT[value];
+      end
+    head_key_limit = lowest == head_key_bound ? head_key_bound : -1;
+    head_key_peak = 0;
+    late_key_peak = 0;
+    head_must_reach = reach_limit;
+  endfunction
+
+  // Report only the first read over the limit in a head, and the peak when the head ends
+  function automatic void note_key_reads();
+    if (key_reads.size() > head_key_bound && head_key_peak <= head_key_bound)
+      fail($sformatf("head %s: %0d key reads outstanding, over the head's limit of %0d", current.name,
+                     key_reads.size(), head_key_bound));
+    if (key_reads.size() > head_key_peak)
+      head_key_peak = key_reads.size();
+    if (key_reads.size() > late_key_peak)
+      late_key_peak = key_reads.size();
+  endfunction
+
+  function automatic void check_key_limit();
+    string bound;
+    bound = $sformatf("%0d", head_key_bound);
+    if (head_key_limit < 0)
+      bound = {bound, " or less"};
+    $display("BENCH head %0d (%s) held at most %0d key reads outstanding, limit %s", heads_accepted - 1,
+             current.name, head_key_peak, bound);
+    if (head_key_peak > head_key_bound)
+      fail($sformatf("head %s held up to %0d key reads outstanding, over its limit of %0d", current.name,
+                     head_key_peak, head_key_bound));
+    else if (head_must_reach && head_key_limit < 0)
+      fail($sformatf("bench: head %s must reach its limit, but its descriptor met a KEYREADS write", current.name));
+    else if (head_must_reach && head_key_peak != head_key_limit)
+      fail($sformatf("head %s held at most %0d key reads outstanding, never its limit of %0d", current.name,
+                     head_key_peak, head_key_limit));
+  endfunction
+
   // Read requests
   function automatic void accept_read();
     read_t read;
@@ -407,6 +469,7 @@
       key_reads.push_back(read);
       if (key_reads.size() > KEY_READS_LIMIT)
         fail($sformatf("%0d key reads outstanding", key_reads.size()));
+      note_key_reads();
     end
   endfunction
 
@@ -527,6 +590,7 @@
     index_due_last = 0;
     key_due_last = 0;
     note_busy(1'b1);
+    capture_key_limit();
   endfunction
 
   function automatic void take_query_beat();
@@ -570,6 +634,7 @@
     note_heads(heads_register + 1);
     note_busy(1'b0);
     $display("BENCH head %0d (%s) done in %0d cycles", heads_accepted - 1, current.name, elapsed);
+    check_key_limit();
     if (current.shift == 0)
       shift_0_heads++;
     if (current.shift == 15)
@@ -776,6 +841,8 @@
   endfunction
 
   function automatic bit valid_address(logic [11:0] address);
+    if (address == ADDR_KEYREADS)
+      return 1'b1;
     return address == ADDR_CTRL || address == ADDR_SHIFT || address == ADDR_STATUS || address == ADDR_HEADS ||
            address == ADDR_ID;
   endfunction
@@ -886,6 +953,8 @@
       enable_off = 1'b0;
     if (request.write && request.address == ADDR_SHIFT)
       shift_write_active = 1'b1;
+    if (request.write && request.address == ADDR_KEYREADS)
+      limits_possible[request.data[1:0]] = 1'b1;
   endfunction
 
   function automatic void apb_write_done(apb_request_t request, bit slverr, int waits, longint start_cycle,
@@ -897,6 +966,8 @@
     if (apb_quiet_reset && !rst_n && waits > AT_ONCE_WAITS &&
         (request.address == ADDR_CTRL || request.address == ADDR_SHIFT || request.address == ADDR_STATUS))
       fail($sformatf("write to 0x%03h during the main reset took %0d wait states", request.address, waits));
+    if (apb_quiet_reset && !rst_n && waits > AT_ONCE_WAITS && request.address == ADDR_KEYREADS)
+      fail($sformatf("KEYREADS write during the main reset took %0d wait states", waits));
     case (request.address)
       ADDR_CTRL: begin
         ctrl_model = {31'd0, request.data[0]};
@@ -904,6 +975,7 @@
           enable_off = 1'b1;
       end
       ADDR_SHIFT: shift_model = {28'd0, request.data[3:0]};
+      ADDR_KEYREADS: keyreads_model = {30'd0, request.data[1:0]};
       ADDR_STATUS:
         for (int kind = 0; kind < 2; kind++)
           if (request.data[kind + 1]) begin
@@ -912,6 +984,10 @@
           end
       default: ;
     endcase
+
+    // A completed CTRL, SHIFT or KEYREADS write leaves the main domain with the APB domain's LIMIT
+    if (request.address == ADDR_CTRL || request.address == ADDR_SHIFT || request.address == ADDR_KEYREADS)
+      limits_possible = 4'b0001 << keyreads_model[1:0];
   endfunction
 
   function automatic void apb_read_done(apb_request_t request, logic [31:0] value, bit slverr, int waits,
@@ -929,6 +1005,13 @@
       ADDR_SHIFT:
         if (value !== shift_model)
           fail($sformatf("SHIFT read 0x%08h, expected 0x%08h", value, shift_model));
+      ADDR_KEYREADS: begin
+        if (value !== keyreads_model)
+          fail($sformatf("KEYREADS read 0x%08h, expected 0x%08h", value, keyreads_model));
+        if (waits > AT_ONCE_WAITS &&
+            real'(start_cycle - presetn_rise_cycle) * period_ns > 2 * APB_RELEASE_EDGES * pclk_ns)
+          fail($sformatf("KEYREADS read took %0d wait states, as if it waited for the main domain", waits));
+      end
       ADDR_ID:
         if (value !== ID_VALUE)
           fail($sformatf("ID read 0x%08h, expected 0x%08h", value, ID_VALUE));
@@ -1099,6 +1182,9 @@
   always @(negedge presetn)
     presetn_falls++;
 
+  always @(posedge presetn)
+    presetn_rise_cycle = cycle;
+
   function automatic void check_apb_held(logic [33:0] after_rise, int falls, string when);
     if ({apb_pslverr, apb_prdata} !== after_rise[32:0])
       fail($sformatf("apb_prdata or apb_pslverr changed %s: 0x%08h %0d after the rising edge, now 0x%08h %0d",
@@ -1153,6 +1239,8 @@
   function automatic bit apb_at_once(bit write, logic [11:0] address);
     if (!valid_address(address))
       return 1'b1;
+    if (address == ADDR_KEYREADS)
+      return !write;
     if (write)
       return address == ADDR_HEADS || address == ADDR_ID;
     return address == ADDR_CTRL || address == ADDR_SHIFT || address == ADDR_ID;
@@ -1256,6 +1344,8 @@
     presetn = 1'b0;
     ctrl_model = 32'd0;
     shift_model = 32'd0;
+    keyreads_model = 32'd0;
+    limits_possible[0] = 1'b1;
     #0.001;
     check_apb_mask("right after it falls");
   endtask
@@ -1706,6 +1796,151 @@
     check_registers();
   endtask
 
+  // KEYREADS cases, run after the test of a run that gives +keyreads=1: the register, the key read
+  // limit of each head, writes during a head, rst_n and presetn
+  // A head shows the fabric all the key reads that its limit allows only once the fabric latency
+  // covers the issue of that many reads: from about 160 cycles at 32, 200 at 64 and 380 at 128.
+  // Heads at LIMIT 2 and 3 therefore run at 200 cycles, and the others at these latencies.
+  localparam int LIMIT_2_LATENCY = 200;
+  localparam int LIMIT_1_LATENCY = 300;
+  localparam int LIMIT_0_LATENCY = 500;
+  localparam int LIMIT_WAIT_CYCLES = 3000;
+
+  task automatic set_latency(int cycles);
+    latency = cycles;
+    latency_max = cycles;
+  endtask
+
+  // Close the run's own test as the end of a run does, so that its coverage rests on its own heads
+  task automatic close_test();
+    wait_cycles(50);
+    if (head_loaded || pending_heads.size() > 0)
+      fail({"test ", test_name, " ended with a head still loaded or waiting"});
+    if (index_reads.size() != 0 || key_reads.size() != 0)
+      fail({"test ", test_name, " ended with reads outstanding"});
+    $display("BENCH test %s done with %0d errors, %0d heads accepted, %0d completed; KEYREADS cases follow",
+             test_name, error_count, heads_accepted, heads_completed);
+    report_coverage();
+  endtask
+
+  // Add the KEYREADS heads behind the run's own cases and return the first one's number
+  function automatic int add_keyreads_cases();
+    string lines[6] = '{
+      "keyreads_limit_3 random random 5 2d4f8a1c93be6075 0 0 0 1800000000 1900000000",
+      "keyreads_limit_1 random random 9 7e91c3a5b20d4f86 0 0 0 1a00000000 1b00000000",
+      "keyreads_written random random 7 4b6c0f2e8d19a357 0 0 0 1c00000080 1c00900040",
+      "keyreads_next random random 7 c38e51f7a2604db9 0 0 0 1e00000000 1f00000000",
+      "keyreads_presetn few random 3 19f2d6b84ec37a05 0 0 0 2400000000 2500000000",
+      "keyreads_after random random 0 e6a0375c9b18f2d4 0 0 0 2600000000 2700000000"};
+    head_case c;
+    string problem;
+    int first;
+    first = cases.size();
+    foreach (lines[n])
+      if (parse_case(lines[n], c, problem) > 0)
+        cases.push_back(c);
+      else
+        fail($sformatf("bench: KEYREADS case %0d: %s", n, problem));
+    return first;
+  endfunction
+
+  task automatic run_keyreads();
+    int first;
+    int accepted;
+    int completed;
+    close_test();
+    first = add_keyreads_cases();
+    accepted = heads_accepted;
+    completed = heads_completed;
+
+    // full rate and a fixed latency, so that every head reaches its limit
+    set_latency(LIMIT_2_LATENCY);
+    ar_stall = 0;
+    r_gap = 0;
+    q_gap = 0;
+    res_stall = 0;
+    interleave = 0;
+    index_stall = 0;
+
+    $display("BENCH step: KEYREADS value, readback of each LIMIT and of a write of ones");
+    read_register(ADDR_KEYREADS);
+    for (int value = 0; value < 4; value++) begin
+      apb_write(ADDR_KEYREADS, {30'(next_random()), 2'(value)});
+      read_register(ADDR_KEYREADS);
+    end
+    apb_write(ADDR_KEYREADS, 32'hFFFF_FFFF);
+    read_register(ADDR_KEYREADS);
+    check_registers();
+    configure(cases[first].shift, 1'b1);
+
+    // every head from here on must reach its limit exactly
+    $display("BENCH step: LIMIT 3 with the descriptor right behind its write");
+    reach_limit = 1'b1;
+    apb_write(ADDR_KEYREADS, {30'(next_random()), 2'd3});
+    queue_head(first);
+    wait_heads(completed + 1);
+
+    $display("BENCH step: LIMIT 1 written during rst_n and resent after it");
+    set_latency(LIMIT_1_LATENCY);
+    main_reset_begin();
+    wait_cycles(60);
+    apb_write(ADDR_KEYREADS, 32'h0000_0001);
+    read_register(ADDR_KEYREADS);
+    main_reset_end(MAIN_RESET_CYCLES);
+    queue_head(first + 1);
+    wait_heads(completed + 2);
+    set_latency(LIMIT_2_LATENCY);
+
+    // The head is loaded from its descriptor on, so a write while its query beats are held
+    // comes during the head too.
+    $display("BENCH step: LIMIT 2, then 1 written between descriptor and query beats and 0 in mid-head");
+    apb_write(ADDR_KEYREADS, 32'h0000_0002);
+    q_hold = 1'b1;
+    queue_head(first + 2);
+    wait (heads_accepted == accepted + 3);
+    apb_write(ADDR_KEYREADS, 32'h0000_0001);
+    read_register(ADDR_KEYREADS);
+    if (query_done)
+      fail("bench: query beats taken before the KEYREADS write completed");
+    q_hold = 1'b0;
+    wait_cycles(LIMIT_WAIT_CYCLES);
+    if (!head_loaded)
+      fail("bench: head ended before the KEYREADS write");
+    apb_write(ADDR_KEYREADS, 32'h0000_0000);
+    read_register(ADDR_KEYREADS);
+    wait_heads(completed + 3);
+    set_latency(LIMIT_0_LATENCY);
+    queue_head(first + 3);
+    wait_heads(completed + 4);
+    set_latency(LIMIT_2_LATENCY);
+
+    // The head keeps its limit of 32 after presetn, and must reach it again once the pulse is over
+    $display("BENCH step: LIMIT 2, presetn in mid-head");
+    apb_write(ADDR_KEYREADS, 32'h0000_0002);
+    queue_head(first + 4);
+    wait (heads_accepted == accepted + 5);
+    wait_cycles(LIMIT_WAIT_CYCLES);
+    if (!head_loaded)
+      fail("bench: head ended before presetn");
+    apb_reset(APB_RESET_CYCLES);
+    late_key_peak = 0;
+    read_register(ADDR_KEYREADS);
+    read_register(ADDR_CTRL);
+    wait_heads(completed + 5);
+    if (late_key_peak != KEY_READS_BY_LIMIT[2])
+      fail($sformatf("head %s held at most %0d key reads outstanding after presetn, not its limit of %0d",
+                     current.name, late_key_peak, KEY_READS_BY_LIMIT[2]));
+
+    $display("BENCH step: LIMIT 0 from presetn, once ENABLE is written again");
+    set_latency(LIMIT_0_LATENCY);
+    apb_write(ADDR_CTRL, 32'h0000_0001);
+    queue_head(first + 5);
+    wait_heads(completed + 6);
+    reach_limit = 1'b0;
+    read_register(ADDR_KEYREADS);
+    check_registers();
+  endtask
+
   // Result coverage that each run must show
   function automatic bit required(string item);
     case (item)
@@ -1766,6 +2001,7 @@
     void'($value$plusargs("index_stall=%d", index_stall));
     void'($value$plusargs("index_stall_cycles=%d", index_stall_cycles));
     void'($value$plusargs("watchdog=%d", watchdog_cycles));
+    void'($value$plusargs("keyreads=%d", keyreads));
     trace_apb = $test$plusargs("trace_apb");
     random_state = seed << 24;
     if (latency < 1 || latency_max < latency)
@@ -1792,6 +2028,8 @@
             fail({"unknown test ", test_name});
         end
       endcase
+    if (keyreads != 0)
+      run_keyreads();
 
     // settle and finish
     wait_cycles(50);
diff -ruN a/tests/gather/tka_gather_tb.sv b/tests/gather/tka_gather_tb.sv
--- a/tests/gather/tka_gather_tb.sv
+++ b/tests/gather/tka_gather_tb.sv
@@ -25,6 +25,7 @@
   logic [39:5]  index_base = '0;
   logic [3:0]   round = 4'd0;
   logic         head_start = 1'b0;
+  logic [1:0]   head_limit = 2'd0;
 
   logic         survivor_valid = 1'b0;
   logic         survivor_ready;
@@ -69,6 +70,7 @@
     .index_base        (index_base),
     .round             (round),
     .head_start        (head_start),
+    .head_limit        (head_limit),
     .survivor_valid    (survivor_valid),
     .survivor_ready    (survivor_ready),
     .survivor_rank     (survivor_rank),
@@ -233,6 +235,9 @@
 
   localparam int KEY_SLOTS = 128;
 
+  // Key reads outstanding that the head's LIMIT allows
+  int              key_cap = KEY_SLOTS;
+
   typedef struct {
     longint unsigned address;
     longint unsigned ready;
@@ -521,8 +526,8 @@
       if (key_accepted_count - tags_popped > max_slots_held) begin
         max_slots_held = key_accepted_count - tags_popped;
       end
-      if (key_accepted_count - key_returned_count > KEY_SLOTS) begin
-        fail($sformatf("%0d key reads outstanding", key_accepted_count - key_returned_count));
+      if (key_accepted_count - key_returned_count > key_cap) begin
+        fail($sformatf("%0d key reads outstanding, over the cap of %0d", key_accepted_count - key_returned_count, key_cap));
       end
       if (key_accepted_count - slot_frees > KEY_SLOTS) begin
         fail($sformatf("%0d key reads hold key buffer slots", key_accepted_count - slot_frees));
@@ -930,6 +935,28 @@
       run_head();
     end
 
+    // One head at each LIMIT, held through the head as the round controller holds it. LIMIT 1
+    // and 2 cap the key reads outstanding at 64 and 32, and 3 acts as 2. LIMIT 0 comes last at a
+    // fabric latency of 500 cycles, which its 128 reads need, to show that the cap follows each
+    // head's own LIMIT. Every head must reach its cap.
+    if (runs == "all" || runs == "limit") begin
+      for (int step = 0; step < 4; step++) begin
+        int limit;
+        int latency;
+        limit   = (step + 1) % 4;
+        latency = limit == 0 ? 500 : 200;
+        configure($sformatf("limit %0d", limit), latency, latency, 0, 0, 0, 0, 0, 0, 300, 1'b0);
+        head_limit = 2'(limit);
+        key_cap    = KEY_SLOTS >> (limit == 3 ? 2 : limit);
+        run_head();
+        $display("limit %0d: %0d key reads outstanding at most, cap %0d", limit, max_outstanding, key_cap);
+        if (max_outstanding != key_cap) begin
+          fail($sformatf("LIMIT %0d: %0d key reads outstanding at most, expected the cap of %0d", limit,
+                         max_outstanding, key_cap));
+        end
+      end
+    end
+
     // Reset with reads outstanding, then a whole head
     if (runs == "all" || runs == "reset") begin
       configure("reset", 1, 120, 200, 200, 10, 10, 200, 5, 300, 1'b0);
diff -ruN a/tests/latency/tka_latency_tb.sv b/tests/latency/tka_latency_tb.sv
--- a/tests/latency/tka_latency_tb.sv
+++ b/tests/latency/tka_latency_tb.sv
@@ -40,6 +40,13 @@
   int  latency   = 200;
   real period_ns = 1.0;
 
+  // KEYREADS.LIMIT, written before the first head when +limit is given and
+  // otherwise left at its reset value of 0, and the key reads outstanding
+  // that each LIMIT allows
+  int  limit = 0;
+  bit  limit_given = 1'b0;
+  int  limit_reads [4] = '{128, 64, 32, 32};
+
   // The main clock in whole picoseconds, so that every period is exact: its
   // high and low phases, and where the inputs of the clk domain change after
   // a rising edge (a tenth of the period)
@@ -669,6 +676,11 @@
       latency = 200;
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
+    limit_given = $value$plusargs("limit=%d", limit);
+    if (limit < 0 || limit > 3) begin
+      $error("bad LIMIT %0d: KEYREADS.LIMIT is 0 to 3", limit);
+      $fatal(1);
+    end
     if (latency < 1) begin
       $error("bad fabric latency %0d cycles", latency);
       $fatal(1);
@@ -679,8 +691,8 @@
       $fatal(1);
     end
     start_clocks();
-    $display("tka_latency_tb: %0d heads, fabric latency %0d cycles, clk period %0.3f ns, bounds: sort %0d, respawn %0d, head time %0d, group wait %s",
-             heads, latency, period_ns, sort_bound, respawn_bound, head_bound,
+    $display("tka_latency_tb: %0d heads, fabric latency %0d cycles, clk period %0.3f ns, LIMIT %0d, bounds: sort %0d, respawn %0d, head time %0d, group wait %s",
+             heads, latency, period_ns, limit, sort_bound, respawn_bound, head_bound,
              group_wait_bound < 0 ? "none" : $sformatf("%0d", group_wait_bound));
     clear_head();
 
@@ -697,6 +709,13 @@
 
     apb_transfer(1'b1, 12'h000, 32'd1, value);
 
+    // Set the key read limit, which the write hands to the main domain before it completes
+    if (limit_given) begin
+      apb_transfer(1'b1, 12'h018, 32'(limit), value);
+      apb_transfer(1'b0, 12'h018, 32'd0, value);
+      if (value !== 32'(limit)) fail($sformatf("KEYREADS read 0x%08h after a write of LIMIT %0d", value, limit));
+    end
+
     for (int head = 0; head < heads; head++) begin
       int start_cycle;
       logic [255:0] beat;
@@ -748,11 +767,11 @@
     $display("sort latency: %0d to %0d cycles over %0d groups", sort_best, sort_worst, total_groups);
     $display("respawn latency: %0d to %0d cycles over %0d survivors to index reads and %0d of %0d round 7 survivors to key reads (worst %0d)",
              respawn_best, respawn_worst, total_respawns, total_token_counted, total_token_survivors, token_worst);
-    $display("head time: %0d to %0d cycles over %0d heads, descriptor to last result, at a fabric latency of %0d cycles and a %0.3f ns clk",
-             head_best, head_worst, heads_timed, latency, period_ns);
+    $display("head time: %0d to %0d cycles over %0d heads, descriptor to last result, at a fabric latency of %0d cycles and a %0.3f ns clk, LIMIT %0d",
+             head_best, head_worst, heads_timed, latency, period_ns, limit);
     $display("group wait: %0d cycles over %0d heads in which a group's first key beat waited on group_grant, %0d groups, longest hold-off %0d cycles",
              total_group_wait, heads, total_groups_waited, group_hold_longest);
-    $display("fabric: at most %0d key reads outstanding", key_reads_peak);
+    $display("fabric: at most %0d key reads outstanding, LIMIT %0d allows %0d", key_reads_peak, limit, limit_reads[limit]);
     $display("FIGURE sort_latency_cycles %0d", sort_worst);
     $display("FIGURE respawn_latency_cycles %0d", respawn_worst);
     $display("FIGURE head_time_cycles %0d", head_worst);
@@ -771,6 +790,9 @@
       fail($sformatf("a first beat waited %0d cycles on group_grant, over %0d, at a fabric latency of %0d cycles",
                      total_group_wait, group_wait_bound, latency));
     end
+    if (key_reads_peak > limit_reads[limit]) begin
+      fail($sformatf("%0d key reads outstanding, over the %0d that LIMIT %0d allows", key_reads_peak, limit_reads[limit], limit));
+    end
     if (heads_timed != heads) fail($sformatf("%0d heads timed, expected %0d", heads_timed, heads));
     if (total_groups != GROUPS * heads) fail($sformatf("%0d groups measured, expected %0d", total_groups, GROUPS * heads));
     if (total_respawns != RESPAWNS * heads) fail($sformatf("%0d survivors measured, expected %0d", total_respawns, RESPAWNS * heads));
diff -ruN a/tests/regs/tka_regs_tb.sv b/tests/regs/tka_regs_tb.sv
--- a/tests/regs/tka_regs_tb.sv
+++ b/tests/regs/tka_regs_tb.sv
@@ -6,7 +6,7 @@
   localparam int MAIN_RESET    = 64;
   localparam int APB_RESET     = 8;
   localparam int APB_TIMEOUT   = 60;
-  localparam logic [31:0] ID_VALUE = 32'h544B_4102;
+  localparam logic [31:0] ID_VALUE = 32'h544B_4103;
 
   // Clocks, with an event just before each rising edge for sampling. The
   // sequence runs again with a main clock slower than pclk, which opens the
@@ -53,6 +53,7 @@
 
   logic         cfg_enable;
   logic [3:0]   cfg_shift;
+  logic [1:0]   cfg_limit;
   logic         status_busy;
   logic         status_index_error;
   logic         status_read_error;
@@ -66,6 +67,7 @@
   logic [39:7]  key_base;
   logic [39:5]  index_base;
   logic [3:0]   head_shift;
+  logic [1:0]   head_limit;
   logic         query_write;
   logic [1:0]   query_beat;
   logic [255:0] query_data;
@@ -119,6 +121,7 @@
     .main_port_reset_n  (main_port_reset_n),
     .cfg_enable         (cfg_enable),
     .cfg_shift          (cfg_shift),
+    .cfg_limit          (cfg_limit),
     .status_busy        (status_busy),
     .status_index_error (status_index_error),
     .status_read_error  (status_read_error),
@@ -137,9 +140,11 @@
     .q_data                (q_data),
     .cfg_enable            (cfg_enable),
     .cfg_shift             (cfg_shift),
+    .cfg_limit             (cfg_limit),
     .key_base              (key_base),
     .index_base            (index_base),
     .shift                 (head_shift),
+    .limit                 (head_limit),
     .query_write           (query_write),
     .query_beat            (query_beat),
     .query_data            (query_data),
@@ -185,6 +190,7 @@
   // Expected state in the APB domain and the main domain
   logic       model_enable = 1'b0;
   logic [3:0] model_shift = 4'd0;
+  logic [1:0] model_limit = 2'd0;
   logic       model_index_error = 1'b0;
   logic       model_read_error = 1'b0;
   logic       model_busy = 1'b0;
@@ -225,7 +231,7 @@
       model_read_error  = 1'b0;
       model_heads       = 0;
     end else begin
-      if ($isunknown({clear_index_error, clear_read_error, cfg_enable})) begin
+      if ($isunknown({clear_index_error, clear_read_error, cfg_enable, cfg_limit, head_limit})) begin
         fail("main-domain output unknown out of reset");
       end
       clear_pulses += int'(clear_index_error) + int'(clear_read_error);
@@ -242,12 +248,12 @@
   logic        read_slverr;
   logic        transfer_done;
   int          transfer_wait;
-  logic [4:0]  config_at_done;
+  logic [6:0]  config_at_done;
 
   // Note what the main domain holds at the edge that completes a transfer
   always @(pclk_sample) begin
     if (apb_psel && apb_penable && apb_pready) begin
-      config_at_done = {cfg_enable, cfg_shift};
+      config_at_done = {cfg_limit, cfg_enable, cfg_shift};
     end
   end
 
@@ -301,6 +307,7 @@
     if (transfer_done && !read_slverr && apb_resets == resets_before) begin
       if (address == 12'h000) model_enable = data[0];
       if (address == 12'h004) model_shift = data[3:0];
+      if (address == 12'h018) model_limit = data[1:0];
     end
   endtask
 
@@ -324,8 +331,9 @@
     apb_write(address, data);
     if (!transfer_done || read_slverr !== 1'b0) begin
       fail($sformatf("config write to 0x%03h failed", address));
-    end else if (rst_n && main_resets == resets_before && config_at_done !== {model_enable, model_shift}) begin
-      fail($sformatf("config write done but main holds %b/%0d, expected %b/%0d", config_at_done[4], config_at_done[3:0], model_enable, model_shift));
+    end else if (rst_n && main_resets == resets_before && config_at_done !== {model_limit, model_enable, model_shift}) begin
+      fail($sformatf("config write done but main holds %0d/%b/%0d, expected %0d/%b/%0d", config_at_done[6:5], config_at_done[4],
+                     config_at_done[3:0], model_limit, model_enable, model_shift));
     end
   endtask
 
@@ -378,6 +386,8 @@
   task automatic run_head(input logic [3:0] wanted_shift, input bit toggle_enable, input bit pulse_presetn);
     logic taken;
     logic [255:0] descriptor;
+    logic [1:0] wanted_limit;
+    wanted_limit = model_limit;
     descriptor = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
     send_q_beat(descriptor, 2000, taken);
     if (!taken) begin
@@ -390,14 +400,19 @@
     if (head_shift !== wanted_shift) begin
       fail($sformatf("head took SHIFT %0d, expected %0d", head_shift, wanted_shift));
     end
+    if (head_limit !== wanted_limit) begin
+      fail($sformatf("head took LIMIT %0d, expected %0d", head_limit, wanted_limit));
+    end
     @(clk_sample);
     if (key_base !== descriptor[39:7] || index_base !== descriptor[103:69]) begin
       fail("descriptor fields not captured");
     end
 
-    // Between descriptor and query beats, disable or reset the APB side
+    // Between descriptor and query beats, disable or reset the APB side. A KEYREADS write or
+    // the LIMIT 0 that presetn resends must not reach the loaded head.
     if (toggle_enable) begin
       write_config(12'h000, 32'd0);
+      write_config(12'h018, 32'(wanted_limit + 2'd1));
     end
     if (pulse_presetn) begin
       apb_reset(APB_RESET);
@@ -460,6 +475,7 @@
     // Round 8 streams out to the result port
     @(clk_sample);
     if (round !== 4'd8) fail("round 8 not reached");
+    if (head_limit !== wanted_limit) fail($sformatf("head's LIMIT %0d in round 8, taken as %0d", head_limit, wanted_limit));
     for (int s = 0; s < 256; s++) begin
       logic [15:0] cand;
       logic [15:0] key;
@@ -522,6 +538,7 @@
     apb_penable = 1'b0;
     model_enable = 1'b0;
     model_shift  = 4'd0;
+    model_limit  = 2'd0;
     repeat (cycles) @(posedge pclk);
     #(1 + $urandom % 9000);
     presetn = 1'b1;
@@ -543,7 +560,8 @@
   task automatic expect_config_arrives(input string what);
     int waited;
     waited = 0;
-    while (waited < 20 * 10 && !(cfg_enable === model_enable && cfg_shift === model_shift && dut.config_valid)) begin
+    while (waited < 20 * 10 && !(cfg_enable === model_enable && cfg_shift === model_shift && cfg_limit === model_limit &&
+                                 dut.config_valid)) begin
       @(clk_sample);
       waited++;
     end
@@ -555,6 +573,7 @@
   task automatic read_all(input string what);
     expect_read(12'h000, {31'd0, model_enable}, what);
     expect_read(12'h004, {28'd0, model_shift}, what);
+    expect_read(12'h018, {30'd0, model_limit}, what);
     expect_read(12'h008, expected_status(), what);
     expect_read(12'h00C, 32'(model_heads), what);
     expect_read(12'h010, ID_VALUE, what);
@@ -562,7 +581,7 @@
 
   // Main sequence
   int resets_done = 0;
-  logic [11:0] unmapped_list [10] = '{12'h014, 12'h018, 12'h100, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h011};
+  logic [11:0] unmapped_list [10] = '{12'h014, 12'h01C, 12'h100, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h011};
 
   initial begin
     for (int pass = 0; pass < 2; pass++) begin
@@ -573,6 +592,7 @@
       presetn = 1'b0;
       model_enable = 1'b0;
       model_shift  = 4'd0;
+      model_limit  = 2'd0;
       model_busy   = 1'b0;
       expected_words.delete();
       #(3000 + $urandom % 5000);
@@ -594,6 +614,32 @@
       write_config(12'h004, 32'h0000_000A);
       read_all("after enable");
 
+      // Each write must reach cfg_limit before it completes, and bits 31:2 read 0.
+      // LIMIT stays at 2, so that the later sections see it kept and resent.
+      $display("tka_regs_tb: KEYREADS");
+      expect_read(12'h018, 32'd0, "KEYREADS after power-up");
+      if (cfg_limit !== 2'd0) fail("LIMIT not 0 in the main domain after power-up");
+      for (int value = 0; value < 4; value++) begin
+        write_config(12'h018, {30'($urandom), 2'(value)});
+        expect_read(12'h018, 32'(value), "KEYREADS readback");
+      end
+      write_config(12'h018, 32'hFFFF_FFFF);
+      read_all("after a write of ones to KEYREADS");
+      write_config(12'h018, 32'h0000_0002);
+      write_config(12'h004, 32'h0000_0005);
+      write_config(12'h000, 32'h0000_0001);
+      read_all("after KEYREADS writes");
+      if (cfg_limit !== 2'd2) fail("LIMIT lost by CTRL and SHIFT writes");
+
+      // presetn clears KEYREADS, and the resent word carries LIMIT 0
+      apb_reset(APB_RESET);
+      repeat (4) @(posedge pclk);
+      read_all("KEYREADS after presetn");
+      expect_config_arrives("LIMIT after presetn");
+      write_config(12'h000, 32'h0000_0001);
+      write_config(12'h004, 32'h0000_000A);
+      write_config(12'h018, 32'h0000_0002);
+
       // Unmapped and unaligned addresses
       foreach (unmapped_list[i]) begin
         logic [11:0] address;
@@ -607,7 +653,7 @@
         if (clear_pulses != pulses_before) fail("unmapped write cleared a status bit");
       end
       read_all("after unmapped accesses");
-      if (cfg_enable !== model_enable || cfg_shift !== model_shift) fail("unmapped write reached the main domain");
+      if (cfg_enable !== model_enable || cfg_shift !== model_shift || cfg_limit !== model_limit) fail("unmapped write reached the main domain");
 
       // Writes to read-only registers
       apb_write(12'h00C, 32'h1234_5678);
@@ -664,6 +710,7 @@
         logic [3:0] wanted;
         wanted = 4'($urandom);
         write_config(12'h004, 32'(wanted));
+        write_config(12'h018, 32'($urandom));
         if (h == 0) begin
           fork
             run_head(wanted, 1'b0, 1'b0);
@@ -731,6 +778,7 @@
       for (int k = 0; k < 24; k++) begin
         pulse_event(k[0]);
         write_config(12'h004, 32'(k + 1));
+        write_config(12'h018, 32'(k % 3 + 1));
         fork
           begin
             case (k % 3)
@@ -749,12 +797,14 @@
         if (cfg_enable !== 1'b0) fail("ENABLE still high in the main domain after presetn");
         read_all("first cycle after presetn");
         if (cfg_enable !== 1'b0) fail("ENABLE high after presetn");
+        expect_config_arrives("LIMIT after presetn");
         write_config(12'h000, 32'd1);
         resets_done++;
       end
 
       $display("tka_regs_tb: APB reset during a head");
       write_config(12'h004, 32'd3);
+      write_config(12'h018, 32'd2);
       fork
         run_head(4'd3, 1'b0, 1'b0);
         begin
@@ -798,6 +848,9 @@
         if (!transfer_done || transfer_wait > 2) fail($sformatf("access %0d during the main reset took %0d wait states", i, transfer_wait));
         if (i < 2 && read_data !== 32'd0) fail("STATUS or HEADS not 0 during the main reset");
       end
+      apb_write(12'h018, 32'd3);
+      if (!transfer_done || transfer_wait > 2) fail($sformatf("KEYREADS write during the main reset took %0d wait states", transfer_wait));
+      expect_read(12'h018, 32'd3, "KEYREADS during the main reset");
       #(1 + $urandom % 999);
       rst_n = 1'b1;
       expect_config_arrives("after accesses in the main reset");
diff -ruN a/tests/top/tka_top_tb.sv b/tests/top/tka_top_tb.sv
--- a/tests/top/tka_top_tb.sv
+++ b/tests/top/tka_top_tb.sv
@@ -373,7 +373,7 @@
     presetn = 1'b1;
 
     apb_transfer(1'b0, 12'h010, 32'd0, value);
-    if (value !== 32'h544B_4102) fail("ID mismatch");
+    if (value !== 32'h544B_4103) fail("ID mismatch");
     apb_transfer(1'b1, 12'h000, 32'd1, value);
 
     for (int head = 0; head < HEADS; head++) begin
diff -ruN a/tests/xcheck/tka_xcheck_tb.sv b/tests/xcheck/tka_xcheck_tb.sv
--- a/tests/xcheck/tka_xcheck_tb.sv
+++ b/tests/xcheck/tka_xcheck_tb.sv
@@ -16,7 +16,7 @@
   localparam int REPORTED_ERRORS = 4;
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_ID = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h544B_4102;
+  localparam logic [31:0] ID_VALUE = 32'h544B_4103;
 
   // A register cleared by a reset takes two edges of its clock to reach its
   // port, one for the synchronizer's registered copy and one for the register
