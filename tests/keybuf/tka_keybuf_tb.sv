// Key buffer testbench

module tka_keybuf_tb;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         key_beat_valid = 1'b0;
  logic [255:0] key_beat_data = '0;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_ready = 1'b0;
  logic         key_slot_free;

  always #1 clk = !clk;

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

  function automatic logic [255:0] beat_value(int beat);
    logic [255:0] value;
    for (int w = 0; w < 4; w++) begin
      value[64*w +: 64] = mix64(longint'(beat) ^ 64'(w << 56) ^ 64'h3C6E_F372);
    end
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Settings and state

  string           run_name;
  int              latency_max;
  int              input_gap;
  int              beat_stall;
  int              long_stall;
  int              long_stall_length;
  int              keys_target;

  longint unsigned cycle = 0;
  bit              reset_request = 1'b1;
  bit              run_active = 1'b0;
  bit              run_done = 1'b0;
  int              credits;
  int              keys_issued;
  longint unsigned key_ready [$];
  int              beats_sent;
  int              beats_taken;
  int              slot_frees;
  int              stall_left;
  int              stored_max;
  int              bypass_count;
  int              reset_cycles;

  task automatic clear_run();
    key_ready.delete();
    credits       = 32;
    keys_issued   = 0;
    beats_sent    = 0;
    beats_taken   = 0;
    slot_frees    = 0;
    stall_left    = 0;
    stored_max    = 0;
    bypass_count  = 0;
  endtask

  // ------------------------------------------------------------------
  // Cycle process

  always @(posedge clk) begin
    int taken_before;

    cycle++;
    reset_n <= !reset_request;

    if (!reset_n) begin
      reset_cycles++;
      if (reset_cycles >= 2 && {beat_valid, key_slot_free} !== 2'd0) begin
        fail("output active or unknown in reset");
      end
      clear_run();
      key_beat_valid <= 1'b0;
      beat_ready     <= 1'b0;
    end else begin
      reset_cycles = 0;
      if ($isunknown({beat_valid, key_slot_free})) begin
        fail("control output unknown");
      end

      // Taken beats arrive in order, exactly once
      taken_before = beats_taken;
      if (beat_valid && beat_ready) begin
        if (beats_taken >= beats_sent) begin
          fail($sformatf("beat %0d taken before it was sent", beats_taken));
        end else if (beat_data !== beat_value(beats_taken)) begin
          fail($sformatf("beat %0d: data differs", beats_taken));
        end
        beats_taken++;
      end else if (beat_valid && beats_taken >= beats_sent) begin
        fail("beat offered with none sent");
      end

      // An arriving beat with nothing stored must pass in its own cycle
      if (key_beat_valid && beat_ready && taken_before == beats_sent - 1) begin
        if (beats_taken == beats_sent) begin
          bypass_count++;
        end else begin
          fail($sformatf("beat %0d met an empty buffer and a ready score side but waited", beats_sent - 1));
        end
      end

      if (key_slot_free) begin
        slot_frees++;
        credits++;
        if (slot_frees > beats_taken / 4) begin
          fail($sformatf("slot %0d freed before its fourth beat left", slot_frees));
        end
      end
      if (credits > 32) begin
        fail("more than 32 slots");
      end
      if (beats_sent - beats_taken > stored_max) begin
        stored_max = beats_sent - beats_taken;
      end

      // Issue keys while slots last
      if (run_active && credits > 0 && keys_issued < keys_target && !chance(200)) begin
        credits--;
        keys_issued++;
        key_ready.push_back(cycle + 64'(1 + random_below(latency_max)));
      end

      // Beats of issued keys in order, with gaps
      if (key_ready.size() > 0 && key_ready[0] <= cycle && !chance(input_gap)) begin
        key_beat_valid <= 1'b1;
        key_beat_data  <= beat_value(beats_sent);
        beats_sent++;
        if (beats_sent % 4 == 0) begin
          void'(key_ready.pop_front());
        end
      end else begin
        key_beat_valid <= 1'b0;
        key_beat_data  <= {4{random_word()}};
      end

      if (stall_left > 0) begin
        stall_left--;
      end else if (chance(long_stall)) begin
        stall_left = long_stall_length / 2 + random_below(long_stall_length);
      end
      beat_ready <= (stall_left == 0) && !chance(beat_stall);

      if (run_active && beats_taken == 4 * keys_target && slot_frees == keys_target) begin
        run_active = 1'b0;
        run_done   = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Runs

  task automatic configure(string name, int keys, int max_latency, int gap, int stall, int stall_long,
                           int stall_length);
    run_name          = name;
    latency_max       = max_latency;
    input_gap         = gap;
    beat_stall        = stall;
    long_stall        = stall_long;
    long_stall_length = stall_length;
    keys_target       = keys_issued + keys;
    bypass_count      = 0;
    stored_max        = 0;
    run_done          = 1'b0;
    run_active        = 1'b1;
  endtask

  task automatic run(string name, int keys, int max_latency, int gap, int stall, int stall_long, int stall_length);
    configure(name, keys, max_latency, gap, stall, stall_long, stall_length);
    do begin
      @(posedge clk);
      if (cycle > 2000000) begin
        $fatal(1, "run %s did not finish", name);
      end
    end while (!run_done);
    $display("[%0d] %s: %0d keys, %0d beats bypassed, %0d beats stored at most", cycle, name, keys,
             bypass_count, stored_max);
  endtask

  task automatic apply_reset(int length);
    reset_request = 1'b1;
    repeat (length) @(posedge clk);
    reset_request = 1'b0;
    repeat (3) @(posedge clk);
    clear_run();
  endtask

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = mix64(longint'(seed));
    $display("key buffer testbench, seed %0d", seed);
    apply_reset(64);

    run("flow", 2000, 40, 300, 0, 0, 1);
    if (bypass_count != 4 * 2000) begin
      fail($sformatf("%0d of %0d beats bypassed with the score side always ready", bypass_count, 4 * 2000));
    end

    run("random", 4000, 60, 200, 300, 10, 40);

    run("fill", 2000, 4, 0, 100, 20, 400);
    if (stored_max != 128) begin
      fail($sformatf("buffer filled to %0d beats, expected 128", stored_max));
    end
    $display("FIGURE keybuf_stored_max %0d", stored_max);

    // Beats arriving slower than they leave, so the buffer keeps emptying
    run("gaps and stalls", 4000, 3, 600, 400, 0, 1);
    if (bypass_count < 1000 || stored_max < 4) begin
      fail($sformatf("run moved between bypass and buffer too seldom: %0d bypassed, %0d stored at most",
                     bypass_count, stored_max));
    end

    // Reset with beats stored, then run again
    configure("reset", 4000, 3, 100, 300, 20, 200);
    repeat (2000) @(posedge clk);
    $display("[%0d] reset with %0d beats stored", cycle, beats_sent - beats_taken);
    if (run_done || beats_sent == beats_taken) begin
      fail("nothing stored when the reset came");
    end
    run_active = 1'b0;
    apply_reset(64);
    run("after reset", 4000, 20, 300, 300, 10, 100);

    if (error_count != 0) begin
      $fatal(1, "%0d checks failed", error_count);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
