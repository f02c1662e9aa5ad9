// APB registers and crossings testbench

module tka_regs_tb;

  localparam int PCLK_HALF     = 5003;
  localparam int MAIN_RESET    = 64;
  localparam int APB_RESET     = 8;
  localparam int APB_TIMEOUT   = 60;
  localparam logic [31:0] ID_VALUE = 32'h544B_4101;

  // Clocks, with an event just before each rising edge for sampling. The
  // sequence runs again with a main clock slower than pclk, which opens the
  // windows that a handshake could otherwise hide.
  int   clk_half = 500;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  event clk_sample;
  event pclk_sample;

  initial begin
    forever begin
      #(clk_half - 1);
      -> clk_sample;
      #1 clk = 1'b1;
      #(clk_half) clk = 1'b0;
    end
  end

  initial begin
    #(1000 + $urandom % 9000);
    forever begin
      #(PCLK_HALF - 1);
      -> pclk_sample;
      #1 pclk = 1'b1;
      #(PCLK_HALF) pclk = 1'b0;
    end
  end

  // Design under test
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         main_port_reset_n;
  logic         main_reset_n;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         cfg_enable;
  logic [3:0]   cfg_shift;
  logic         status_busy;
  logic         status_index_error;
  logic         status_read_error;
  logic [31:0]  heads_count;
  logic         clear_index_error;
  logic         clear_read_error;

  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [255:0] q_data = '0;
  logic [39:7]  key_base;
  logic [39:5]  index_base;
  logic [3:0]   head_shift;
  logic         query_write;
  logic [1:0]   query_beat;
  logic [255:0] query_data;
  logic         head_start;
  logic [3:0]   round;
  logic         round_done = 1'b0;
  logic         survivor_valid = 1'b0;
  logic         survivor_ready;
  logic [7:0]   survivor_rank = '0;
  logic [15:0]  survivor_cand = '0;
  logic         gather_survivor_valid;
  logic         gather_survivor_ready = 1'b0;
  logic [7:0]   gather_survivor_rank;
  logic [15:0]  gather_survivor_cand;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [31:0]  res_data;
  logic         res_last;
  logic         event_index = 1'b0;
  logic         event_read = 1'b0;
  logic         collide = 1'b0;
  logic         index_error_event;
  logic         read_error_event;

  // A collision drives a new error in the very cycle of the clear.
  assign index_error_event = event_index || (collide && clear_index_error);
  assign read_error_event  = event_read || (collide && clear_read_error);

  tka_reset_sync u_main_reset (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .port_reset_n (main_port_reset_n),
    .reset_n      (main_reset_n)
  );

  tka_regs dut (
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_en            (1'b0),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .main_reset_n       (main_reset_n),
    .main_port_reset_n  (main_port_reset_n),
    .cfg_enable         (cfg_enable),
    .cfg_shift          (cfg_shift),
    .status_busy        (status_busy),
    .status_index_error (status_index_error),
    .status_read_error  (status_read_error),
    .heads_count        (heads_count),
    .clear_index_error  (clear_index_error),
    .clear_read_error   (clear_read_error)
  );

  tka_round u_round (
    .clk                   (clk),
    .reset_n               (main_reset_n),
    .port_reset_n          (main_port_reset_n),
    .scan_en               (1'b0),
    .q_valid               (q_valid),
    .q_ready               (q_ready),
    .q_data                (q_data),
    .cfg_enable            (cfg_enable),
    .cfg_shift             (cfg_shift),
    .key_base              (key_base),
    .index_base            (index_base),
    .shift                 (head_shift),
    .query_write           (query_write),
    .query_beat            (query_beat),
    .query_data            (query_data),
    .head_start            (head_start),
    .round                 (round),
    .round_done            (round_done),
    .survivor_valid        (survivor_valid),
    .survivor_ready        (survivor_ready),
    .survivor_rank         (survivor_rank),
    .survivor_cand         (survivor_cand),
    .gather_survivor_valid (gather_survivor_valid),
    .gather_survivor_ready (gather_survivor_ready),
    .gather_survivor_rank  (gather_survivor_rank),
    .gather_survivor_cand  (gather_survivor_cand),
    .res_valid             (res_valid),
    .res_ready             (res_ready),
    .res_data              (res_data),
    .res_last              (res_last),
    .index_error_event     (index_error_event),
    .read_error_event      (read_error_event),
    .clear_index_error     (clear_index_error),
    .clear_read_error      (clear_read_error),
    .status_busy           (status_busy),
    .status_index_error    (status_index_error),
    .status_read_error     (status_read_error),
    .heads_count           (heads_count)
  );

  int errors = 0;
  int checks = 0;
  int main_resets = 0;
  int apb_resets = 0;

  always @(negedge rst_n) main_resets++;
  always @(negedge presetn) apb_resets++;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // Expected state in the APB domain and the main domain
  logic       model_enable = 1'b0;
  logic [3:0] model_shift = 4'd0;
  logic       model_index_error = 1'b0;
  logic       model_read_error = 1'b0;
  logic       model_busy = 1'b0;
  int         model_heads = 0;
  int         clear_pulses = 0;

  // Port handshakes stay low in every cycle of their reset
  always @(clk_sample) begin
    if (!rst_n && (q_ready !== 1'b0 || res_valid !== 1'b0)) begin
      fail("q_ready or res_valid high during rst_n");
    end
  end

  always @(pclk_sample) begin
    if (!presetn && apb_pready !== 1'b0) begin
      fail("apb_pready high during presetn");
    end
  end

  always @(negedge rst_n) begin
    #1;
    if (q_ready !== 1'b0 || res_valid !== 1'b0) begin
      fail("q_ready or res_valid high just after rst_n fell");
    end
  end

  always @(negedge presetn) begin
    #1;
    if (apb_pready !== 1'b0) begin
      fail("apb_pready high just after presetn fell");
    end
  end

  // Main-domain model of the status bits, set wins over a clear
  always @(clk_sample) begin
    if (main_reset_n !== 1'b1) begin
      model_index_error = 1'b0;
      model_read_error  = 1'b0;
      model_heads       = 0;
    end else begin
      if ($isunknown({clear_index_error, clear_read_error, cfg_enable})) begin
        fail("main-domain output unknown out of reset");
      end
      clear_pulses += int'(clear_index_error) + int'(clear_read_error);
      model_index_error = index_error_event || (model_index_error && !clear_index_error);
      model_read_error  = read_error_event || (model_read_error && !clear_read_error);
      if (res_valid && res_ready && res_last) begin
        model_heads++;
      end
    end
  end

  // APB master
  logic [31:0] read_data;
  logic        read_slverr;
  logic        transfer_done;
  int          transfer_wait;
  logic [4:0]  config_at_done;

  // Note what the main domain holds at the edge that completes a transfer
  always @(pclk_sample) begin
    if (apb_psel && apb_penable && apb_pready) begin
      config_at_done = {cfg_enable, cfg_shift};
    end
  end

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    transfer_done = 1'b0;
    read_data     = 'x;
    read_slverr   = 1'bx;
    transfer_wait = 0;
    @(posedge pclk);
    #100;
    if (!presetn) begin
      return;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    forever begin
      @(pclk_sample);
      if (!presetn) begin
        break;
      end
      if (apb_pready) begin
        transfer_done = 1'b1;
        read_data     = apb_prdata;
        read_slverr   = apb_pslverr;
        break;
      end
      transfer_wait++;
      if (transfer_wait > APB_TIMEOUT) begin
        fail($sformatf("APB transfer to 0x%03h timed out", address));
        break;
      end
    end
    @(posedge pclk);
    #100;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    checks++;
  endtask

  // Keep the config model in step with completed writes
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int resets_before;
    resets_before = apb_resets;
    apb_transfer(1'b1, address, data);
    if (transfer_done && !read_slverr && apb_resets == resets_before) begin
      if (address == 12'h000) model_enable = data[0];
      if (address == 12'h004) model_shift = data[3:0];
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    apb_transfer(1'b0, address, 32'd0);
    if (!transfer_done) begin
      fail($sformatf("%s: read of 0x%03h did not complete", what, address));
    end else if (read_data !== value || read_slverr !== 1'b0) begin
      fail($sformatf("%s: read 0x%03h gave 0x%08h err %b, expected 0x%08h", what, address, read_data, read_slverr, value));
    end
  endtask

  function automatic logic [31:0] expected_status();
    return {29'd0, model_read_error, model_index_error, model_busy};
  endfunction

  // A completed CTRL or SHIFT write must already be held by the main domain
  task automatic write_config(input logic [11:0] address, input logic [31:0] data);
    int resets_before;
    resets_before = main_resets;
    apb_write(address, data);
    if (!transfer_done || read_slverr !== 1'b0) begin
      fail($sformatf("config write to 0x%03h failed", address));
    end else if (rst_n && main_resets == resets_before && config_at_done !== {model_enable, model_shift}) begin
      fail($sformatf("config write done but main holds %b/%0d, expected %b/%0d", config_at_done[4], config_at_done[3:0], model_enable, model_shift));
    end
  endtask

  // A clear must reach the main domain once for each bit it names
  task automatic clear_status(input logic [31:0] data);
    int pulses_before;
    pulses_before = clear_pulses;
    apb_write(12'h008, data);
    if (!transfer_done || read_slverr !== 1'b0) begin
      fail("STATUS write failed");
    end else if (clear_pulses - pulses_before != int'(data[1]) + int'(data[2])) begin
      fail($sformatf("STATUS write 0x%0h gave %0d clear pulses", data, clear_pulses - pulses_before));
    end
  endtask

  // Main-domain stimulus: single-cycle error events
  task automatic pulse_event(input logic index_kind);
    @(posedge clk);
    #100;
    if (index_kind) event_index = 1'b1; else event_read = 1'b1;
    @(posedge clk);
    #100;
    event_index = 1'b0;
    event_read  = 1'b0;
  endtask

  // Head driver on the query port and the survivor stream
  int  heads_started = 0;
  int  results_seen = 0;
  logic [15:0] expected_tokens [$];

  task automatic send_q_beat(input logic [255:0] data, input int limit, output logic taken);
    int waited;
    @(posedge clk);
    #100;
    q_valid = 1'b1;
    q_data  = data;
    taken   = 1'b0;
    waited  = 0;
    while (!taken && waited < limit && rst_n) begin
      @(clk_sample);
      taken = q_valid && q_ready;
      waited++;
    end
    @(posedge clk);
    #100;
    q_valid = 1'b0;
  endtask

  task automatic run_head(input logic [3:0] wanted_shift, input bit toggle_enable, input bit pulse_presetn);
    logic taken;
    logic [255:0] descriptor;
    descriptor = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    send_q_beat(descriptor, 2000, taken);
    if (!taken) begin
      fail("descriptor not accepted");
      return;
    end
    model_busy = 1'b1;
    heads_started++;
    @(clk_sample);
    if (head_shift !== wanted_shift) begin
      fail($sformatf("head took SHIFT %0d, expected %0d", head_shift, wanted_shift));
    end
    @(clk_sample);
    if (key_base !== descriptor[39:7] || index_base !== descriptor[103:69]) begin
      fail("descriptor fields not captured");
    end

    // Between descriptor and query beats, disable or reset the APB side
    if (toggle_enable) begin
      write_config(12'h000, 32'd0);
    end
    if (pulse_presetn) begin
      apb_reset(APB_RESET);
    end

    for (int b = 0; b < 4; b++) begin
      logic [255:0] beat;
      beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      repeat ($urandom % 3) @(posedge clk);
      send_q_beat(beat, 1, taken);
      if (!taken) begin
        fail($sformatf("query beat %0d not taken at once", b));
        return;
      end
      @(clk_sample);
      if (!(query_write && query_beat == 2'(b) && query_data == beat)) begin
        fail($sformatf("query beat %0d not written to the score array", b));
      end
    end

    // Rounds 1 to 7 send a few survivors to the gather engine
    while (!head_start) begin
      @(clk_sample);
      if (!rst_n) return;
    end
    for (int r = 1; r <= 7; r++) begin
      @(clk_sample);
      if (round !== 4'(r)) fail($sformatf("round %0d, expected %0d", round, r));
      for (int s = 0; s < 3; s++) begin
        logic [15:0] cand;
        cand = 16'($urandom);
        @(posedge clk);
        #100;
        survivor_valid = 1'b1;
        survivor_rank  = 8'(s);
        survivor_cand  = cand;
        forever begin
          @(clk_sample);
          if (!rst_n) return;
          if (survivor_valid && survivor_ready) begin
            if (!gather_survivor_valid || gather_survivor_cand !== cand || gather_survivor_rank !== 8'(s) || res_valid) begin
              fail("survivor not steered to the gather engine");
            end
            break;
          end
        end
        @(posedge clk);
        #100;
        survivor_valid = 1'b0;
      end
      repeat (200) @(posedge clk);
      if (!rst_n) return;
      #100;
      round_done = 1'b1;
      @(posedge clk);
      #100;
      round_done = 1'b0;
    end

    // Round 8 streams out to the result port
    @(clk_sample);
    if (round !== 4'd8) fail("round 8 not reached");
    for (int s = 0; s < 256; s++) begin
      logic [15:0] cand;
      cand = 16'($urandom);
      expected_tokens.push_back(cand);
      repeat ($urandom % 2) @(posedge clk);
      @(posedge clk);
      #100;
      survivor_valid = 1'b1;
      survivor_rank  = 8'(s);
      survivor_cand  = cand;
      forever begin
        @(clk_sample);
        if (!rst_n) return;
        if (gather_survivor_valid) fail("round 8 survivor sent to the gather engine");
        if (survivor_valid && survivor_ready) break;
      end
      #100;
      survivor_valid = 1'b0;
    end
    @(posedge clk);
    #100;
    round_done = 1'b1;
    @(posedge clk);
    #100;
    round_done = 1'b0;
    while (model_busy && rst_n) @(clk_sample);
  endtask

  // Result consumer with random back-pressure
  always @(clk_sample) begin
    if (main_reset_n && res_valid && res_ready) begin
      if (expected_tokens.size() == 0) begin
        fail("result with none expected");
      end else begin
        logic [15:0] token;
        token = expected_tokens.pop_front();
        results_seen++;
        if (res_data !== {16'd0, token}) fail($sformatf("result %0d is 0x%08h, expected 0x%04h", results_seen, res_data, token));
        if (res_last !== (expected_tokens.size() == 0)) fail("res_last misplaced");
        if (res_last) model_busy = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    #100;
    res_ready = ($urandom % 3) != 0;
    gather_survivor_ready = ($urandom % 2) != 0;
  end

  // Resets
  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #(1 + $urandom % 9000);
    presetn = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    model_enable = 1'b0;
    model_shift  = 4'd0;
    repeat (cycles) @(posedge pclk);
    #(1 + $urandom % 9000);
    presetn = 1'b1;
  endtask

  task automatic main_reset(input int cycles);
    rst_n = 1'b0;
    model_busy = 1'b0;
    expected_tokens.delete();
    q_valid = 1'b0;
    survivor_valid = 1'b0;
    round_done = 1'b0;
    repeat (cycles) @(posedge clk);
    #(1 + $urandom % 999);
    rst_n = 1'b1;
  endtask

  // The main copy must follow CTRL and SHIFT within a bounded time
  task automatic expect_config_arrives(input string what);
    int waited;
    waited = 0;
    while (waited < 20 * 10 && !(cfg_enable === model_enable && cfg_shift === model_shift && dut.config_valid)) begin
      @(clk_sample);
      waited++;
    end
    if (waited >= 20 * 10) begin
      fail($sformatf("%s: config word never arrived in the main domain", what));
    end
  endtask

  task automatic read_all(input string what);
    expect_read(12'h000, {31'd0, model_enable}, what);
    expect_read(12'h004, {28'd0, model_shift}, what);
    expect_read(12'h008, expected_status(), what);
    expect_read(12'h00C, 32'(model_heads), what);
    expect_read(12'h010, ID_VALUE, what);
  endtask

  // Main sequence
  int resets_done = 0;
  logic [11:0] unmapped_list [10] = '{12'h014, 12'h018, 12'h100, 12'hFFC, 12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h011};

  initial begin
    for (int pass = 0; pass < 2; pass++) begin
      clk_half = (pass == 0) ? 500 : 7000;
      $display("tka_regs_tb: power-up, main clock %0d ps", 2 * clk_half);
      #1;
      rst_n   = 1'b0;
      presetn = 1'b0;
      model_enable = 1'b0;
      model_shift  = 4'd0;
      model_busy   = 1'b0;
      expected_tokens.delete();
      #(3000 + $urandom % 5000);
      repeat (MAIN_RESET) @(posedge clk);
      #(1 + $urandom % 999);
      rst_n = 1'b1;
      repeat (APB_RESET) @(posedge pclk);
      #(1 + $urandom % 9000);
      presetn = 1'b1;
      repeat (4) @(posedge pclk);

      $display("tka_regs_tb: register access");
      read_all("after power-up");
      if (cfg_enable !== 1'b0) fail("ENABLE high after power-up");
      write_config(12'h004, 32'hFFFF_FFF7);
      write_config(12'h000, 32'hFFFF_FFFE);
      read_all("after writes");
      write_config(12'h000, 32'h0000_0001);
      write_config(12'h004, 32'h0000_000A);
      read_all("after enable");

      // Unmapped and unaligned addresses
      foreach (unmapped_list[i]) begin
        logic [11:0] address;
        int pulses_before;
        address = unmapped_list[i];
        pulses_before = clear_pulses;
        apb_transfer(1'b0, address, 32'd0);
        if (!transfer_done || read_slverr !== 1'b1 || read_data !== 32'd0) fail($sformatf("read of unmapped 0x%03h not refused", address));
        apb_transfer(1'b1, address, 32'hFFFF_FFFF);
        if (!transfer_done || read_slverr !== 1'b1) fail($sformatf("write to unmapped 0x%03h not refused", address));
        if (clear_pulses != pulses_before) fail("unmapped write cleared a status bit");
      end
      read_all("after unmapped accesses");
      if (cfg_enable !== model_enable || cfg_shift !== model_shift) fail("unmapped write reached the main domain");

      // Writes to read-only registers
      apb_write(12'h00C, 32'h1234_5678);
      if (!transfer_done || read_slverr !== 1'b0) fail("write to HEADS refused");
      apb_write(12'h010, 32'h0);
      if (!transfer_done || read_slverr !== 1'b0) fail("write to ID refused");
      read_all("after read-only writes");

      $display("tka_regs_tb: status bits and write-one-to-clear");
      pulse_event(1'b1);
      read_all("index error");
      pulse_event(1'b0);
      read_all("both errors");
      clear_status(32'h2);
      read_all("index error cleared");
      pulse_event(1'b1);
      clear_status(32'h6);
      read_all("both cleared");
      pulse_event(1'b1);
      pulse_event(1'b0);
      clear_status(32'h2);
      clear_status(32'h4);
      read_all("two clears back to back");

      // A read right after another must still take a fresh snapshot
      for (int i = 0; i < 8; i++) begin
        expect_read(12'h008, expected_status(), "first of two reads");
        pulse_event(i[0]);
        expect_read(12'h008, expected_status(), "second of two reads");
        clear_status(32'h6);
        expect_read(12'h008, expected_status(), "read right after a clear");
      end

      // A clear in the cycle of a new error leaves the bit set
      pulse_event(1'b1);
      pulse_event(1'b0);
      collide = 1'b1;
      clear_status(32'h6);
      collide = 1'b0;
      if (!model_index_error || !model_read_error) fail("collision not produced");
      read_all("clear against new errors");
      clear_status(32'h6);
      read_all("cleared after the collision");

      $display("tka_regs_tb: heads");
      begin
        logic taken;
        write_config(12'h000, 32'd0);
        send_q_beat('0, 300, taken);
        if (taken) fail("descriptor accepted with ENABLE 0");
        write_config(12'h000, 32'd1);
      end
      for (int h = 0; h < 3; h++) begin
        logic [3:0] wanted;
        wanted = 4'($urandom);
        write_config(12'h004, 32'(wanted));
        if (h == 0) begin
          fork
            run_head(wanted, 1'b0, 1'b0);
            begin
              repeat (200) @(posedge clk);
              read_all("during a head");
            end
          join
        end else begin
          run_head(wanted, h == 1, h == 2);
        end
        if (h == 1) write_config(12'h000, 32'd1);
        if (h == 2) begin
          write_config(12'h000, 32'd1);
        end
        read_all($sformatf("after head %0d", h));
      end

      $display("tka_regs_tb: main reset alone, swept across a transfer");
      for (int k = 0; k < 24; k++) begin
        int heads_before;
        pulse_event(k[0]);
        heads_before = model_heads;
        fork
          begin
            case (k % 3)
              0: write_config(12'h004, 32'(k));
              1: apb_transfer(1'b0, 12'h00C, 32'd0);
              default: apb_write(12'h008, 32'h6);
            endcase
          end
          begin
            repeat (k / 3) @(posedge pclk);
            #(1 + $urandom % 10000);
            main_reset(MAIN_RESET);
          end
        join
        if (!transfer_done) fail("APB transfer lost across a main reset");
        if (k % 3 == 1 && read_data !== 32'd0 && read_data !== 32'(heads_before)) fail("HEADS read across a main reset");

        // Offer a descriptor and an APB read in the first cycle after the reset
        fork
          begin
            @(posedge clk);
            #100;
            q_valid = 1'b1;
            for (int waited = 0; waited < 400 && !cfg_enable; waited++) begin
              @(clk_sample);
              if (q_valid && q_ready && !cfg_enable) fail("descriptor taken before the config word arrived");
            end
            q_valid = 1'b0;
          end
          expect_read(12'h008, 32'd0, "first cycle after the main reset");
        join
        expect_config_arrives("after the main reset");
        // A descriptor may have gone in; clear it with a second reset
        main_reset(MAIN_RESET);
        expect_config_arrives("after the second main reset");
        read_all("after the main reset");
        resets_done++;
      end

      $display("tka_regs_tb: APB reset alone, swept across a transfer");
      write_config(12'h000, 32'd1);
      for (int k = 0; k < 24; k++) begin
        pulse_event(k[0]);
        write_config(12'h004, 32'(k + 1));
        fork
          begin
            case (k % 3)
              0: apb_write(12'h004, 32'(k));
              1: apb_transfer(1'b0, 12'h00C, 32'd0);
              default: apb_write(12'h008, 32'h0);
            endcase
          end
          begin
            repeat (k / 3) @(posedge pclk);
            #(1 + $urandom % 10000);
            apb_reset(APB_RESET);
          end
        join
        // The APB domain sends its reset word: ENABLE stays 0 in the main domain
        if (cfg_enable !== 1'b0) fail("ENABLE still high in the main domain after presetn");
        read_all("first cycle after presetn");
        if (cfg_enable !== 1'b0) fail("ENABLE high after presetn");
        write_config(12'h000, 32'd1);
        resets_done++;
      end

      $display("tka_regs_tb: APB reset during a head");
      write_config(12'h004, 32'd3);
      fork
        run_head(4'd3, 1'b0, 1'b0);
        begin
          repeat (300) @(posedge clk);
          apb_reset(APB_RESET);
          read_all("during a head after presetn");
        end
      join
      read_all("after a head across presetn");
      if (model_heads == 0) fail("no head completed");

      $display("tka_regs_tb: main reset during a head");
      write_config(12'h000, 32'd1);
      fork
        run_head(4'd0, 1'b0, 1'b0);
        begin
          repeat (400) @(posedge clk);
          main_reset(MAIN_RESET);
        end
      join
      q_valid = 1'b0;
      survivor_valid = 1'b0;
      round_done = 1'b0;
      expect_config_arrives("after a main reset during a head");
      read_all("after a main reset during a head");
      if (res_valid) fail("results continue after the main reset");

      $display("tka_regs_tb: accesses while the main domain is in reset");
      rst_n = 1'b0;
      model_busy = 1'b0;
      repeat (MAIN_RESET) @(posedge clk);
      repeat (4) @(posedge pclk);
      for (int i = 0; i < 5; i++) begin
        case (i)
          0: apb_transfer(1'b0, 12'h008, 32'd0);
          1: apb_transfer(1'b0, 12'h00C, 32'd0);
          2: apb_write(12'h004, 32'd5);
          3: apb_write(12'h008, 32'h6);
          default: apb_write(12'h000, 32'd1);
        endcase
        if (!transfer_done || transfer_wait > 2) fail($sformatf("access %0d during the main reset took %0d wait states", i, transfer_wait));
        if (i < 2 && read_data !== 32'd0) fail("STATUS or HEADS not 0 during the main reset");
      end
      #(1 + $urandom % 999);
      rst_n = 1'b1;
      expect_config_arrives("after accesses in the main reset");
      read_all("after accesses in the main reset");

      $display("tka_regs_tb: both resets together");
      fork
        main_reset(MAIN_RESET);
        apb_reset(APB_RESET);
      join
      read_all("after both resets");
      expect_config_arrives("after both resets");
      write_config(12'h000, 32'd1);
      run_head(4'd0, 1'b0, 1'b0);
      read_all("after a head");

    end

    $display("transfers %0d, resets %0d, clear pulses %0d, heads %0d, results %0d",
             checks, resets_done, clear_pulses, heads_started, results_seen);
    if (resets_done != 96) fail("reset sweeps incomplete");
    if (errors != 0) begin
      $error("TEST FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("TEST PASS");
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $error("TEST FAIL: time-out");
    $fatal(1);
  end

endmodule
