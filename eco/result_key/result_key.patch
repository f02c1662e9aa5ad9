Revision 1.1 of tka: the result word carries the token's score in bits 31:16, and ID reads 0x544B4102.
Applied with patch -p1 to a copy of the sources by eco/result_key/result_key.mk.

diff --git a/model/test_tka_model.py b/model/test_tka_model.py
index 295ad6e..86e7ef2 100644
--- a/model/test_tka_model.py
+++ b/model/test_tka_model.py
@@ -88,6 +88,10 @@ def index_reads(memory):
             if INDEX_BASE <= address < INDEX_BASE + TABLE_BYTES}
 
 
+def words_of(pairs):
+    return [model.result_word(score, token) for score, token in pairs]
+
+
 def check_status(result, index_error, read_error):
     assert result.index_error is index_error, f"index_error {result.index_error}"
     assert result.read_error is read_error, f"read_error {result.read_error}"
@@ -102,6 +106,8 @@ def test_hand_case():
     memory = Memory(entry=last_token, key=key_with_first(scores, rest=77))
     result = memory.run(unit_query(), 2)
     assert result.tokens == [65535, 40959] + list(range(1, 255)), result.tokens[:8]
+    expected = [0x0019_FFFF, 0x000C_9FFF] + list(range(1, 255))
+    assert result.words == expected, [hex(word) for word in result.words[:8]]
     check_status(result, False, False)
 
 
@@ -111,6 +117,12 @@ def test_all_keys_equal():
     memory = Memory(key=lambda token: uniform_key(3))
     result = memory.run(query, 4)
     assert result.tokens == list(range(256)), result.tokens[:8]
+
+    # Every key scores 3 * -1216 >> 4 = -228, so adjacent words tie, the lower token first
+    score = model.scale(3 * sum(query), 4)
+    assert score == -228, score
+    assert result.words == words_of((score, token) for token in range(256))
+    assert all(word >> 16 == 0xFF1C for word in result.words)
     check_status(result, False, False)
 
 
@@ -118,6 +130,7 @@ def test_ties_in_upper_half():
     memory = Memory(key=lambda token: [5 if token >= 32768 else 0] + [0] * 127)
     result = memory.run(unit_query(), 0)
     assert result.tokens == list(range(32768, 33024)), result.tokens[:8]
+    assert result.words == words_of((5, token) for token in range(32768, 33024))
 
 
 # Score arithmetic
@@ -140,6 +153,16 @@ def test_saturation():
     assert model.scale(-2080768, 6) == -32512
 
 
+def test_result_word():
+    assert model.result_word(0, 0) == 0
+    assert model.result_word(32767, 65535) == 0x7FFF_FFFF
+    assert model.result_word(-32768, 0) == 0x8000_0000
+    assert model.result_word(-1, 5) == 0xFFFF_0005
+    assert model.result_word(-48, 300) == 0xFFD0_012C
+    for score in (-32768, -32767, -1, 0, 1, 32767):
+        assert model.word_score(model.result_word(score, 65535)) == score
+
+
 def test_shift_rounds_toward_minus_infinity():
     assert model.scale(5, 2) == 1
     assert model.scale(-5, 2) == -2
@@ -162,6 +185,9 @@ def test_saturation_in_a_head():
     result = memory.run([-128] * model.QUERY_ELEMENTS, 0)
     expected = [200, 300] + list(range(0, 200)) + list(range(201, 255))
     assert result.tokens == expected, result.tokens[:8]
+    assert result.words[:2] == [0x7FFF_00C8, 0x7FFF_012C], [hex(word) for word in result.words[:2]]
+    assert result.words[2:] == [0x8000_0000 | token for token in expected[2:]]
+    assert result.scores[1:3] == [32767, -32768]
 
 
 def test_shift_0_and_15_in_a_head():
@@ -178,8 +204,13 @@ def test_shift_0_and_15_in_a_head():
     evens = list(range(0, 200, 2))
     at_0 = memory.run([1] * model.QUERY_ELEMENTS, 0)
     assert at_0.tokens == [401] + evens + list(range(200, 355)), at_0.tokens[:8]
+    assert at_0.words == [0x0080_0191] + words_of((0, token) for token in evens + list(range(200, 355)))
+
+    # At SHIFT 15, 128 drops to 0 and token 401 loses the tie to every lower token at 0
     at_15 = memory.run([1] * model.QUERY_ELEMENTS, 15)
     assert at_15.tokens == evens + list(range(200, 356)), at_15.tokens[:8]
+    assert at_15.words == words_of((0, token) for token in evens + list(range(200, 356)))
+    assert model.scale(128, 15) == 0 and model.scale(-128, 15) == -1
 
 
 # Index check
@@ -377,6 +408,7 @@ def test_random_head_order():
 
     # Recompute the survivors' scores from the keys
     scores = [model.scale(sum(q * k for q, k in zip(query, key(token))), 9) for token in result.tokens]
+    assert result.scores == scores, f"first scores {result.scores[:4]}, recomputed {scores[:4]}"
     for position in range(255):
         higher = scores[position] > scores[position + 1]
         tie = scores[position] == scores[position + 1] and result.tokens[position] < result.tokens[position + 1]
diff --git a/model/tka_model.py b/model/tka_model.py
index f8fc937..6e3edb2 100644
--- a/model/tka_model.py
+++ b/model/tka_model.py
@@ -17,10 +17,18 @@ SHIFT_MAX = 15
 
 
 class HeadResult(NamedTuple):
-    tokens: list
+    words: list
     index_error: bool
     read_error: bool
 
+    @property
+    def tokens(self):
+        return [word & 0xFFFF for word in self.words]
+
+    @property
+    def scores(self):
+        return [word_score(word) for word in self.words]
+
 
 def chunk_size(level):
     return 128 >> level
@@ -56,6 +64,15 @@ def scale(dot, shift):
     return max(SCORE_MIN, min(SCORE_MAX, shifted))
 
 
+def result_word(score, token):
+    return ((score & 0xFFFF) << 16) | token
+
+
+def word_score(word):
+    score = (word >> 16) & 0xFFFF
+    return score - 0x10000 if score & 0x8000 else score
+
+
 def decode_descriptor(beat):
     key_base = ((beat >> 7) & ((1 << 33) - 1)) << 7
     index_base = ((beat >> 69) & ((1 << 35) - 1)) << 5
@@ -96,7 +113,10 @@ def check_arguments(query, shift, key_base, index_base):
 def run_head(query: Sequence[int], shift: int,
              read_byte: Callable[[int], int], is_error: Callable[[int], bool],
              key_base: int, index_base: int) -> HeadResult:
-    """Run one head and return its 256 tokens best first and the two STATUS error bits.
+    """Run one head and return its 256 result words best first and the two STATUS error bits.
+
+    A result word is {score, token}: bits 31:16 hold the token's round 8 score in two's
+    complement and bits 15:0 the token.
 
     read_byte(address) gives the memory byte at a 40-bit byte address. It must depend
     on the address alone and may be called for a byte any number of times.
@@ -158,4 +178,5 @@ def run_head(query: Sequence[int], shift: int,
         ranked.sort()
         survivors = [candidate for _, candidate in ranked[:SURVIVORS]]
 
-    return HeadResult(survivors, index_error, read_error)
+    words = [result_word(-negative_score, candidate) for negative_score, candidate in ranked[:SURVIVORS]]
+    return HeadResult(words, index_error, read_error)
diff --git a/rtl/tka_merge.sv b/rtl/tka_merge.sv
index 28ec162..be46883 100644
--- a/rtl/tka_merge.sv
+++ b/rtl/tka_merge.sv
@@ -19,6 +19,7 @@ module tka_merge (
   input  logic        survivor_ready,
   output logic [7:0]  survivor_rank,
   output logic [15:0] survivor_cand,
+  output logic [15:0] survivor_key,
   output logic        round_done,
   input  logic        readback_valid,
   input  logic [7:0]  readback_rank,
@@ -422,6 +423,7 @@ module tka_merge (
   always_ff @(posedge clk_survivor) begin
     survivor_rank <= {out_address, leave[1]};
     survivor_cand <= leave[1] ? ~out_key[1][15:0] : ~out_key[0][15:0];
+    survivor_key  <= leave[1] ? {~out_key[1][31], out_key[1][30:16]} : {~out_key[0][31], out_key[0][30:16]};
   end
 
   always_ff @(posedge clk) begin
diff --git a/rtl/tka_regs.sv b/rtl/tka_regs.sv
index 03192d8..912fb33 100644
--- a/rtl/tka_regs.sv
+++ b/rtl/tka_regs.sv
@@ -31,7 +31,7 @@ module tka_regs (
   output logic        clear_read_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h544B_4101;
+  localparam logic [31:0] ID_VALUE = 32'h544B_4102;
 
   // APB reset
   logic apb_port_reset_n;
diff --git a/rtl/tka_round.sv b/rtl/tka_round.sv
index 0f349f0..2d7701f 100644
--- a/rtl/tka_round.sv
+++ b/rtl/tka_round.sv
@@ -29,6 +29,7 @@ module tka_round (
   output logic         survivor_ready,
   input  logic [7:0]   survivor_rank,
   input  logic [15:0]  survivor_cand,
+  input  logic [15:0]  survivor_key,
 
   output logic         gather_survivor_valid,
   input  logic         gather_survivor_ready,
@@ -192,8 +193,10 @@ module tka_round (
   // further than the two result registers.
   logic        res_valid_reg;
   logic [15:0] res_token;
+  logic [15:0] res_key;
   logic        skid_valid;
   logic [15:0] skid_token;
+  logic [15:0] skid_key;
   logic        skid_last;
   logic        res_load;
   logic        clk_result;
@@ -205,7 +208,7 @@ module tka_round (
   assign result_fire    = res_valid && res_ready;
   assign res_load       = !res_valid_reg || result_fire;
   assign result_done    = result_fire && res_last;
-  assign res_data       = {16'd0, res_token};
+  assign res_data       = {res_key, res_token};
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -229,12 +232,15 @@ module tka_round (
   always_ff @(posedge clk_result) begin
     if (!reset_n) begin
       res_token <= 16'd0;
+      res_key   <= 16'd0;
       res_last  <= 1'b0;
     end else if (skid_valid) begin
       res_token <= skid_token;
+      res_key   <= skid_key;
       res_last  <= skid_last;
     end else begin
       res_token <= survivor_cand;
+      res_key   <= survivor_key;
       res_last  <= survivor_rank == 8'd255;
     end
   end
@@ -248,6 +254,7 @@ module tka_round (
 
   always_ff @(posedge clk_skid) begin
     skid_token <= survivor_cand;
+    skid_key   <= survivor_key;
     skid_last  <= survivor_rank == 8'd255;
   end
 
diff --git a/rtl/tka_select.sv b/rtl/tka_select.sv
index 15a0f84..aafdff0 100644
--- a/rtl/tka_select.sv
+++ b/rtl/tka_select.sv
@@ -16,6 +16,7 @@ module tka_select (
   input  logic        survivor_ready,
   output logic [7:0]  survivor_rank,
   output logic [15:0] survivor_cand,
+  output logic [15:0] survivor_key,
   input  logic        readback_valid,
   input  logic [7:0]  readback_rank,
   output logic [15:0] readback_cand,
@@ -87,6 +88,7 @@ module tka_select (
     .survivor_ready (survivor_ready),
     .survivor_rank  (survivor_rank),
     .survivor_cand  (survivor_cand),
+    .survivor_key   (survivor_key),
     .round_done     (round_done),
     .readback_valid (readback_valid),
     .readback_rank  (readback_rank),
diff --git a/rtl/tka_top.sv b/rtl/tka_top.sv
index 2f761d9..aaa4b2f 100644
--- a/rtl/tka_top.sv
+++ b/rtl/tka_top.sv
@@ -106,6 +106,7 @@ module tka_top (
   logic         survivor_ready;
   logic [7:0]   survivor_rank;
   logic [15:0]  survivor_cand;
+  logic [15:0]  survivor_key;
   logic         gather_survivor_valid;
   logic         gather_survivor_ready;
   logic [7:0]   gather_survivor_rank;
@@ -136,6 +137,7 @@ module tka_top (
     .survivor_ready        (survivor_ready),
     .survivor_rank         (survivor_rank),
     .survivor_cand         (survivor_cand),
+    .survivor_key          (survivor_key),
     .gather_survivor_valid (gather_survivor_valid),
     .gather_survivor_ready (gather_survivor_ready),
     .gather_survivor_rank  (gather_survivor_rank),
@@ -271,6 +273,7 @@ module tka_top (
     .survivor_ready (survivor_ready),
     .survivor_rank  (survivor_rank),
     .survivor_cand  (survivor_cand),
+    .survivor_key   (survivor_key),
     .readback_valid (readback_valid),
     .readback_rank  (readback_rank),
     .readback_cand  (readback_cand),
diff --git a/tb/tka_ref_tb.sv b/tb/tka_ref_tb.sv
index c9e639d..0b97bad 100644
--- a/tb/tka_ref_tb.sv
+++ b/tb/tka_ref_tb.sv
@@ -38,6 +38,7 @@ module tka_ref_tb;
       end else if (status > 0) begin
         search(c, c.shift);
         $display("%s", expect_line(c, heads, c.shift));
+        $display("%s", scores_line(c, heads));
         heads++;
       end
     end
diff --git a/tb/tka_tb.sv b/tb/tka_tb.sv
index d250913..897fc95 100644
--- a/tb/tka_tb.sv
+++ b/tb/tka_tb.sv
@@ -12,7 +12,7 @@ module tka_tb;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_HEADS = 12'h00C;
   localparam logic [11:0] ADDR_ID = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h544B_4101;
+  localparam logic [31:0] ID_VALUE = 32'h544B_4102;
 
   // limits from the specification
   localparam int HEAD_CYCLES_LIMIT = 45000;
@@ -263,6 +263,22 @@ module tka_tb;
   longint last_progress = 0;
   event head_done_event;
 
+  // result coverage
+  localparam logic [15:0] SCORE_MAX = 16'h7FFF;
+  localparam logic [15:0] SCORE_MIN = 16'h8000;
+  logic [31:0] previous_word = '0;
+  int score_max_words = 0;
+  int score_min_words = 0;
+  int shift_0_heads = 0;
+  int shift_15_heads = 0;
+  int equal_pairs = 0;
+  int skid_holds = 0;
+  int skid_holds_distinct = 0;
+  int longest_hold = 0;
+  int id_reads = 0;
+  int res_wait = 0;
+  int hold_before_take = 0;
+
   // register model
   bit [31:0] ctrl_model = 32'd0;
   bit [31:0] shift_model = 32'd0;
@@ -312,6 +328,8 @@ module tka_tb;
     head_loaded = 1'b0;
     query_done = 1'b0;
     result_count = 0;
+    res_wait = 0;
+    hold_before_take = 0;
     q_state = 0;
     note_busy(1'b0);
     note_heads(0);
@@ -496,6 +514,7 @@ module tka_tb;
     current = c;
     search(c, c.shift);
     $display("%s", expect_line(c, heads_accepted, c.shift));
+    $display("%s", scores_line(c, heads_accepted));
     $display("BENCH head %0d (%s) accepted at cycle %0d", heads_accepted, c.name, cycle);
     heads_accepted++;
     head_loaded = 1'b1;
@@ -551,6 +570,10 @@ module tka_tb;
     note_heads(heads_register + 1);
     note_busy(1'b0);
     $display("BENCH head %0d (%s) done in %0d cycles", heads_accepted - 1, current.name, elapsed);
+    if (current.shift == 0)
+      shift_0_heads++;
+    if (current.shift == 15)
+      shift_15_heads++;
     missing = 0;
     foreach (expect_index_reads[address])
       missing += int'(expect_index_reads[address]);
@@ -570,6 +593,20 @@ module tka_tb;
     -> head_done_event;
   endfunction
 
+  // Words of a head must fall in score and rise in token within a score, whatever the reference says
+  function automatic void check_order(logic [31:0] word);
+    if (result_count == 0)
+      return;
+    if ($signed(word[31:16]) > $signed(previous_word[31:16]))
+      fail($sformatf("head %s result %0d: score %0d above the previous word's %0d", current.name, result_count,
+                     $signed(word[31:16]), $signed(previous_word[31:16])));
+    else if (word[31:16] == previous_word[31:16] && word[15:0] <= previous_word[15:0])
+      fail($sformatf("head %s result %0d: token %0d after token %0d of the same score", current.name,
+                     result_count, word[15:0], previous_word[15:0]));
+    else if (word[31:16] == previous_word[31:16])
+      equal_pairs++;
+  endfunction
+
   function automatic void take_result();
     logic [31:0] expected;
     if (!head_loaded) begin
@@ -578,10 +615,17 @@ module tka_tb;
     end
     if (!query_done)
       fail("result before the four query beats");
-    expected = {16'd0, expect_tokens[result_count][15:0]};
+    expected = expect_word(result_count);
     if (res_data_seen !== expected)
-      fail($sformatf("head %s result %0d: res_data 0x%08h, expected 0x%08h", current.name, result_count,
-                     res_data_seen, expected));
+      fail($sformatf("head %s result %0d: res_data 0x%08h (score %0d, token %0d), expected 0x%08h (score %0d)",
+                     current.name, result_count, res_data_seen, $signed(res_data_seen[31:16]), res_data_seen[15:0],
+                     expected, $signed(expected[31:16])));
+    else if (expected[31:16] == SCORE_MAX)
+      score_max_words++;
+    else if (expected[31:16] == SCORE_MIN)
+      score_min_words++;
+    check_order(res_data_seen);
+    previous_word = res_data_seen;
     if (res_last_seen !== (result_count == 255))
       fail($sformatf("head %s result %0d: res_last %0d", current.name, result_count, res_last_seen));
     result_count++;
@@ -626,6 +670,15 @@ module tka_tb;
     r_done = rst_at_edge && axi_rvalid && r_ready_seen;
     q_done = rst_at_edge && q_valid && q_ready_seen;
     res_done = rst_at_edge && res_valid_seen && res_ready;
+
+    // count the cycles a word waits on res_ready
+    hold_before_take = 0;
+    if (res_done) begin
+      hold_before_take = res_wait;
+      res_wait = 0;
+    end else if (rst_at_edge && res_valid_seen) begin
+      res_wait++;
+    end
     if (ar_done)
       accept_read();
     if (r_done)
@@ -655,6 +708,17 @@ module tka_tb;
     res_data_seen = res_data;
     res_last_seen = res_last;
 
+    // A word held for two or more cycles and followed at once by the next word of its head shows
+    // that the skid register kept a survivor while res_ready was low. Only a skid word whose score
+    // differs from the word behind it shows that the skid kept its own score.
+    if (hold_before_take >= 2 && res_valid_seen && head_loaded && result_count > 0) begin
+      skid_holds++;
+      if (result_count < 255 && expect_scores[result_count] != expect_scores[result_count + 1])
+        skid_holds_distinct++;
+      if (hold_before_take > longest_hold)
+        longest_hold = hold_before_take;
+    end
+
     if (presetn)
       presetn_low_cycles = 0;
     else if (++presetn_low_cycles >= ENABLE_OFF_DELAY)
@@ -867,7 +931,9 @@ module tka_tb;
           fail($sformatf("SHIFT read 0x%08h, expected 0x%08h", value, shift_model));
       ADDR_ID:
         if (value !== ID_VALUE)
-          fail($sformatf("ID read 0x%08h", value));
+          fail($sformatf("ID read 0x%08h, expected 0x%08h", value, ID_VALUE));
+        else
+          id_reads++;
       ADDR_STATUS: begin
         if (value[31:3] !== '0)
           fail($sformatf("STATUS read 0x%08h with reserved bits set", value));
@@ -1640,6 +1706,46 @@ module tka_tb;
     check_registers();
   endtask
 
+  // Result coverage that each run must show
+  function automatic bit required(string item);
+    case (item)
+      "id": return 1'b1;
+      "score max": return test_name == "saturate";
+      "score min": return test_name == "ties";
+      "shift 0", "shift 15": return test_name == "ties" || test_name == "saturate";
+      "equal scores": return test_name == "ties" || test_name == "saturate" || test_name == "stalls_two";
+      "skid hold": return test_name == "stalls_short" || test_name == "stalls_mid";
+      default: return 1'b0;
+    endcase
+  endfunction
+
+  function automatic string mark(string item);
+    return required(item) ? " (required)" : "";
+  endfunction
+
+  function automatic void require_seen(string item, int count);
+    if (required(item) && count == 0)
+      fail($sformatf("coverage: %s never seen in this run", item));
+  endfunction
+
+  function automatic void report_coverage();
+    $display("BENCH score bounds seen: max 0x7FFF in %0d words%s, min 0x8000 in %0d words%s", score_max_words,
+             mark("score max"), score_min_words, mark("score min"));
+    $display("BENCH SHIFT seen: 0 in %0d heads%s, 15 in %0d heads%s", shift_0_heads, mark("shift 0"),
+             shift_15_heads, mark("shift 15"));
+    $display("BENCH equal scores of adjacent words seen: %0d pairs%s", equal_pairs, mark("equal scores"));
+    $display("BENCH skid holds seen: %0d, %0d with a score other than the next word's%s, longest %0d cycles",
+             skid_holds, skid_holds_distinct, mark("skid hold"), longest_hold);
+    $display("BENCH ID reads seen: %0d of 0x%08h%s", id_reads, ID_VALUE, mark("id"));
+    require_seen("score max", score_max_words);
+    require_seen("score min", score_min_words);
+    require_seen("shift 0", shift_0_heads);
+    require_seen("shift 15", shift_15_heads);
+    require_seen("equal scores", equal_pairs);
+    require_seen("skid hold", skid_holds_distinct);
+    require_seen("id", id_reads);
+  endfunction
+
   // run selection
 
   initial begin
@@ -1696,6 +1802,7 @@ module tka_tb;
     $display("BENCH %0d heads accepted, %0d completed, %0d dropped by rst_n, %0d reads, %0d clk cycles",
              heads_accepted, heads_completed, heads_dropped, reads_total, cycle);
     $display("BENCH releases timed: %0d of rst_n, %0d of presetn", main_releases_timed, apb_releases_timed);
+    report_coverage();
     if (error_count == 0)
       $display("BENCH PASS");
     else
diff --git a/tb/tka_tb_pkg.sv b/tb/tka_tb_pkg.sv
index bc66c1c..34d18b8 100644
--- a/tb/tka_tb_pkg.sv
+++ b/tb/tka_tb_pkg.sv
@@ -280,6 +280,7 @@ package tka_tb_pkg;
 
   // Reference search results
   int unsigned expect_tokens[256];
+  int expect_scores[256];
   bit expect_index_error;
   bit expect_read_error;
   int unsigned expect_index_reads[longint unsigned];
@@ -372,8 +373,15 @@ package tka_tb_pkg;
         survivor[s] = candidate[order[s]];
     end
 
-    for (int s = 0; s < 256; s++)
+    // take the result words from round 8, whose candidates are tokens
+    for (int s = 0; s < 256; s++) begin
       expect_tokens[s] = 32'(survivor[s]);
+      expect_scores[s] = score[order[s]];
+    end
+  endfunction
+
+  function automatic logic [31:0] expect_word(int rank);
+    return {16'(expect_scores[rank]), 16'(expect_tokens[rank])};
   endfunction
 
   // Whether two SHIFT values keep different candidates in round 1 of a head. It switches the
@@ -422,4 +430,16 @@ package tka_tb_pkg;
     return line;
   endfunction
 
+  // Scores of the expected words, on a line of their own so that EXPECT keeps its format
+  function automatic string scores_line(head_case c, int head);
+    string line;
+    line = $sformatf("EXPECT_SCORES case=%s head=%0d scores=", c.name, head);
+    for (int s = 0; s < 256; s++)
+      if (s == 0)
+        line = {line, $sformatf("%0d", expect_scores[s])};
+      else
+        line = {line, $sformatf(",%0d", expect_scores[s])};
+    return line;
+  endfunction
+
 endpackage
diff --git a/tests/regs/tka_regs_tb.sv b/tests/regs/tka_regs_tb.sv
index 811b7a9..a81d162 100644
--- a/tests/regs/tka_regs_tb.sv
+++ b/tests/regs/tka_regs_tb.sv
@@ -6,7 +6,7 @@ module tka_regs_tb;
   localparam int MAIN_RESET    = 64;
   localparam int APB_RESET     = 8;
   localparam int APB_TIMEOUT   = 60;
-  localparam logic [31:0] ID_VALUE = 32'h544B_4101;
+  localparam logic [31:0] ID_VALUE = 32'h544B_4102;
 
   // Clocks, with an event just before each rising edge for sampling. The
   // sequence runs again with a main clock slower than pclk, which opens the
@@ -76,6 +76,7 @@ module tka_regs_tb;
   logic         survivor_ready;
   logic [7:0]   survivor_rank = '0;
   logic [15:0]  survivor_cand = '0;
+  logic [15:0]  survivor_key = '0;
   logic         gather_survivor_valid;
   logic         gather_survivor_ready = 1'b0;
   logic [7:0]   gather_survivor_rank;
@@ -149,6 +150,7 @@ module tka_regs_tb;
     .survivor_ready        (survivor_ready),
     .survivor_rank         (survivor_rank),
     .survivor_cand         (survivor_cand),
+    .survivor_key          (survivor_key),
     .gather_survivor_valid (gather_survivor_valid),
     .gather_survivor_ready (gather_survivor_ready),
     .gather_survivor_rank  (gather_survivor_rank),
@@ -353,7 +355,7 @@ module tka_regs_tb;
   // Head driver on the query port and the survivor stream
   int  heads_started = 0;
   int  results_seen = 0;
-  logic [15:0] expected_tokens [$];
+  logic [31:0] expected_words [$];
 
   task automatic send_q_beat(input logic [255:0] data, input int limit, output logic taken);
     int waited;
@@ -460,14 +462,17 @@ module tka_regs_tb;
     if (round !== 4'd8) fail("round 8 not reached");
     for (int s = 0; s < 256; s++) begin
       logic [15:0] cand;
+      logic [15:0] key;
       cand = 16'($urandom);
-      expected_tokens.push_back(cand);
+      key  = 16'($urandom);
+      expected_words.push_back({key, cand});
       repeat ($urandom % 2) @(posedge clk);
       @(posedge clk);
       #100;
       survivor_valid = 1'b1;
       survivor_rank  = 8'(s);
       survivor_cand  = cand;
+      survivor_key   = key;
       forever begin
         @(clk_sample);
         if (!rst_n) return;
@@ -489,14 +494,14 @@ module tka_regs_tb;
   // Result consumer with random back-pressure
   always @(clk_sample) begin
     if (main_reset_n && res_valid && res_ready) begin
-      if (expected_tokens.size() == 0) begin
+      if (expected_words.size() == 0) begin
         fail("result with none expected");
       end else begin
-        logic [15:0] token;
-        token = expected_tokens.pop_front();
+        logic [31:0] word;
+        word = expected_words.pop_front();
         results_seen++;
-        if (res_data !== {16'd0, token}) fail($sformatf("result %0d is 0x%08h, expected 0x%04h", results_seen, res_data, token));
-        if (res_last !== (expected_tokens.size() == 0)) fail("res_last misplaced");
+        if (res_data !== word) fail($sformatf("result %0d is 0x%08h, expected 0x%08h", results_seen, res_data, word));
+        if (res_last !== (expected_words.size() == 0)) fail("res_last misplaced");
         if (res_last) model_busy = 1'b0;
       end
     end
@@ -525,7 +530,7 @@ module tka_regs_tb;
   task automatic main_reset(input int cycles);
     rst_n = 1'b0;
     model_busy = 1'b0;
-    expected_tokens.delete();
+    expected_words.delete();
     q_valid = 1'b0;
     survivor_valid = 1'b0;
     round_done = 1'b0;
@@ -569,7 +574,7 @@ module tka_regs_tb;
       model_enable = 1'b0;
       model_shift  = 4'd0;
       model_busy   = 1'b0;
-      expected_tokens.delete();
+      expected_words.delete();
       #(3000 + $urandom % 5000);
       repeat (MAIN_RESET) @(posedge clk);
       #(1 + $urandom % 999);
diff --git a/tests/top/tka_top_tb.sv b/tests/top/tka_top_tb.sv
index 8d43a5a..1076ccf 100644
--- a/tests/top/tka_top_tb.sv
+++ b/tests/top/tka_top_tb.sv
@@ -342,7 +342,9 @@ module tka_top_tb;
       end else begin
         int token;
         token = expected.pop_front();
-        if (res_data !== 32'(token)) fail($sformatf("result %0d is %0d, expected %0d", head_results, res_data, token));
+        if (res_data !== {16'(score_of(token)), 16'(token)})
+          fail($sformatf("result %0d is 0x%08h, expected token %0d with score %0d", head_results, res_data, token,
+                         score_of(token)));
         if (res_last !== (head_results == 255)) fail($sformatf("res_last %b on result %0d", res_last, head_results));
       end
       results++;
@@ -362,7 +364,7 @@ module tka_top_tb;
     presetn = 1'b1;
 
     apb_transfer(1'b0, 12'h010, 32'd0, value);
-    if (value !== 32'h544B_4101) fail("ID mismatch");
+    if (value !== 32'h544B_4102) fail("ID mismatch");
     apb_transfer(1'b1, 12'h000, 32'd1, value);
 
     for (int head = 0; head < HEADS; head++) begin
diff --git a/tests/xcheck/tka_xcheck_tb.sv b/tests/xcheck/tka_xcheck_tb.sv
index 47bbfba..bf3dcce 100644
--- a/tests/xcheck/tka_xcheck_tb.sv
+++ b/tests/xcheck/tka_xcheck_tb.sv
@@ -16,7 +16,7 @@ module tka_xcheck_tb;
   localparam int REPORTED_ERRORS = 4;
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_ID = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h544B_4101;
+  localparam logic [31:0] ID_VALUE = 32'h544B_4102;
 
   // A register cleared by a reset takes two edges of its clock to reach its
   // port, one for the synchronizer's registered copy and one for the register
