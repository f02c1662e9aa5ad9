Revision 1.2 of tka on the deep key-buffer derivative (level tka_read_limit): register KEYREADS at
0x018, whose field LIMIT caps the key reads outstanding at 128, 64 or 32 from the next head on, and
ID 0x544B4103. The results are revision 1.1's for every LIMIT.
Applied with patch -p1 after eco/result_key/result_key.patch and deep_buffer/deep_buffer.patch by
eco/read_limit/read_limit.mk.

diff -ruN a/rtl/tka_gather.sv b/rtl/tka_gather.sv
--- a/rtl/tka_gather.sv
+++ b/rtl/tka_gather.sv
@@ -21,6 +21,7 @@
   input  logic [39:5]  index_base,
   input  logic [3:0]   round,
   input  logic         head_start,
+  input  logic [1:0]   head_limit,
 
   input  logic         survivor_valid,
   output logic         survivor_ready,
@@ -630,16 +631,26 @@
   logic [31:0] walk_read_data;
   logic [31:0] walk_held;
   logic        tag_full;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [7:0]  tag_count;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic        reads_at_limit;
   logic [31:0] walk_entry;
   logic        clk_walk;
   logic        clk_key_request;
 
+  // Cap the tags held, and so the key reads outstanding, at 64 for LIMIT 1 and
+  // at 32 for LIMIT 2 or 3. LIMIT 0 leaves the cap of 128 to tag_full.
+  assign reads_at_limit = head_limit[1] ? (tag_count[7:5] != 3'd0)
+                                        : (head_limit[0] & (tag_count[7:6] != 2'd0));
+
   // A tag leaves the FIFO only after its key has been scored, so after its
   // four beats left the key buffer. A free tag entry therefore also means
   // room for four beats, and no separate slot count is kept.
   assign walk_ready = (walk_phase != write_phase) | (write_rank > walk_rank);
   assign walk_read  = walk_ready
                     & !tag_full
+                    & !reads_at_limit
                     & !walk_pending
                     & !key_request_valid
                     & !walk_conflict;
@@ -728,7 +739,8 @@
     .pop       (tag_pop),
     .valid     (tag_valid),
     .full      (tag_full),
-    .head      (tag_cand)
+    .head      (tag_cand),
+    .count     (tag_count)
   );
 
 `ifndef SYNTHESIS
diff -ruN a/rtl/tka_regs.sv b/rtl/tka_regs.sv
--- a/rtl/tka_regs.sv
+++ b/rtl/tka_regs.sv
@@ -22,6 +22,7 @@
 
   output logic        cfg_enable,
   output logic [3:0]  cfg_shift,
+  output logic [1:0]  cfg_limit,
 
   input  logic        status_busy,
   input  logic        status_index_error,
@@ -31,7 +32,7 @@
   output logic        clear_read_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h544B_4102;
+  localparam logic [31:0] ID_VALUE = 32'h544B_4103;
 
   // APB reset
   logic apb_port_reset_n;
@@ -109,6 +110,7 @@
   logic hit_status;
   logic hit_heads;
   logic hit_id;
+  logic hit_keyreads;
   logic unmapped;
 
   assign access     = psel_reg && penable_reg && !answered;
@@ -117,7 +119,8 @@
   assign hit_status = paddr_reg == 12'h008;
   assign hit_heads  = paddr_reg == 12'h00C;
   assign hit_id     = paddr_reg == 12'h010;
-  assign unmapped   = !(hit_ctrl || hit_shift || hit_status || hit_heads || hit_id);
+  assign hit_keyreads = paddr_reg == 12'h018;
+  assign unmapped   = !(hit_ctrl || hit_shift || hit_status || hit_heads || hit_id || hit_keyreads);
 
   // Transfer state: waiting for the config word or for the main domain's answer
   logic config_wait;
@@ -130,13 +133,14 @@
   logic finish_now;
 
   assign start        = access && !config_wait && !status_wait;
-  assign start_config = start && pwrite_reg && (hit_ctrl || hit_shift);
+  assign start_config = start && pwrite_reg && (hit_ctrl || hit_shift || hit_keyreads);
   assign start_status = start && (hit_status || (hit_heads && !pwrite_reg));
   assign finish_now   = start && (!(start_config || start_status) || !main_active_p);
 
-  // CTRL and SHIFT
+  // CTRL, SHIFT and KEYREADS
   logic       ctrl_enable;
   logic [3:0] shift_value;
+  logic [1:0] keyreads_limit;
   logic       clk_config;
 
   tka_clock_gate u_cg_config (
@@ -150,10 +154,13 @@
     if (!apb_reset_n) begin
       ctrl_enable <= 1'b0;
       shift_value <= 4'd0;
+      keyreads_limit <= 2'd0;
     end else if (hit_ctrl) begin
       ctrl_enable <= pwdata_reg[0];
-    end else begin
+    end else if (hit_shift) begin
       shift_value <= pwdata_reg[3:0];
+    end else begin
+      keyreads_limit <= pwdata_reg[1:0];
     end
   end
 
@@ -163,7 +170,7 @@
   logic       config_pending;
   logic       config_current;
   logic       config_launch;
-  logic [4:0] config_word;
+  logic [6:0] config_word;
   logic       clk_config_word;
 
   assign config_launch = config_pending && !config_request && !config_ack_p && main_active_p && !start_config;
@@ -200,11 +207,11 @@
   );
 
   always_ff @(posedge clk_config_word) begin
-    config_word <= {ctrl_enable, shift_value};
+    config_word <= {keyreads_limit, ctrl_enable, shift_value};
   end
 
-  // A write to CTRL or SHIFT completes once the main domain holds its word,
-  // or at once while the main domain is in reset.
+  // A write to CTRL, SHIFT or KEYREADS completes once the main domain holds
+  // its word, or at once while the main domain is in reset.
   assign config_done = config_wait && (!main_active_p || (config_current && config_request && config_ack_p));
 
   // Status handshake, four-phase: a read takes a snapshot of STATUS and
@@ -272,6 +279,8 @@
       read_value = {31'd0, ctrl_enable};
     end else if (hit_shift) begin
       read_value = {28'd0, shift_value};
+    end else if (hit_keyreads) begin
+      read_value = {30'd0, keyreads_limit};
     end else if (hit_id) begin
       read_value = ID_VALUE;
     end else if (main_active_p && status_request && status_ack_p) begin
@@ -351,7 +360,7 @@
   // APB domain sends it again
   logic       config_valid;
   logic       config_capture;
-  logic [4:0] config_main;
+  logic [6:0] config_main;
   logic       clk_config_main;
 
   assign config_capture = config_request_m && !config_ack && apb_active_m;
@@ -382,7 +391,7 @@
 
   always_ff @(posedge clk_config_main) begin
     if (!main_reset_n) begin
-      config_main <= 5'd0;
+      config_main <= 7'd0;
     end else begin
       config_main <= config_word;
     end
@@ -390,6 +399,7 @@
 
   assign cfg_enable = config_valid && config_main[4];
   assign cfg_shift  = config_main[3:0];
+  assign cfg_limit  = config_main[6:5];
 
   // Snapshot and clear in the main domain
   logic status_capture;
diff -ruN a/rtl/tka_round.sv b/rtl/tka_round.sv
--- a/rtl/tka_round.sv
+++ b/rtl/tka_round.sv
@@ -12,10 +12,12 @@
 
   input  logic         cfg_enable,
   input  logic [3:0]   cfg_shift,
+  input  logic [1:0]   cfg_limit,
 
   output logic [39:7]  key_base,
   output logic [39:5]  index_base,
   output logic [3:0]   shift,
+  output logic [1:0]   limit,
 
   output logic         query_write,
   output logic [1:0]   query_beat,
@@ -138,7 +140,7 @@
     end
   end
 
-  // Take SHIFT in the cycle of the descriptor transfer
+  // Take SHIFT and LIMIT in the cycle of the descriptor transfer
   logic clk_shift;
 
   tka_clock_gate u_cg_shift (
@@ -151,8 +153,10 @@
   always_ff @(posedge clk_shift) begin
     if (!reset_n) begin
       shift <= 4'd0;
+      limit <= 2'd0;
     end else begin
       shift <= cfg_shift;
+      limit <= cfg_limit;
     end
   end
 
diff -ruN a/rtl/tka_tag_fifo.sv b/rtl/tka_tag_fifo.sv
--- a/rtl/tka_tag_fifo.sv
+++ b/rtl/tka_tag_fifo.sv
@@ -12,14 +12,14 @@
   input  logic             pop,
   output logic             valid,
   output logic             full,
-  output logic [WIDTH-1:0] head
+  output logic [WIDTH-1:0] head,
+  output logic [$clog2(DEPTH):0] count
 );
 
   localparam int POINTER_BITS = $clog2(DEPTH);
 
   logic [POINTER_BITS-1:0]   write_pointer;
   logic [POINTER_BITS-1:0]   read_pointer;
-  logic [POINTER_BITS:0]     count;
   logic [DEPTH-1:0][WIDTH-1:0] entries;
   logic                      clk_control;
 
diff -ruN a/rtl/tka_top.sv b/rtl/tka_top.sv
--- a/rtl/tka_top.sv
+++ b/rtl/tka_top.sv
@@ -60,6 +60,7 @@
   // Registers and crossings
   logic        cfg_enable;
   logic [3:0]  cfg_shift;
+  logic [1:0]  cfg_limit;
   logic        status_busy;
   logic        status_index_error;
   logic        status_read_error;
@@ -84,6 +85,7 @@
     .main_port_reset_n  (main_port_reset_n),
     .cfg_enable         (cfg_enable),
     .cfg_shift          (cfg_shift),
+    .cfg_limit          (cfg_limit),
     .status_busy        (status_busy),
     .status_index_error (status_index_error),
     .status_read_error  (status_read_error),
@@ -96,6 +98,7 @@
   logic [39:7]  key_base;
   logic [39:5]  index_base;
   logic [3:0]   shift;
+  logic [1:0]   head_limit;
   logic         query_write;
   logic [1:0]   query_beat;
   logic [255:0] query_data;
@@ -124,9 +127,11 @@
     .q_data                (q_data),
     .cfg_enable            (cfg_enable),
     .cfg_shift             (cfg_shift),
+    .cfg_limit             (cfg_limit),
     .key_base              (key_base),
     .index_base            (index_base),
     .shift                 (shift),
+    .limit                 (head_limit),
     .query_write           (query_write),
     .query_beat            (query_beat),
     .query_data            (query_data),
@@ -189,6 +194,7 @@
     .index_base        (index_base),
     .round             (round),
     .head_start        (head_start),
+    .head_limit        (head_limit),
     .survivor_valid    (gather_survivor_valid),
     .survivor_ready    (gather_survivor_ready),
     .survivor_rank     (gather_survivor_rank),
