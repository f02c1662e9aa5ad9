// APB register resets across the crossings

module tka_regs_reset_tb;

  localparam int PCLK_HALF         = 5000;
  localparam int MAIN_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES  = 8;
  localparam int APB_TIMEOUT       = 40;
  localparam int WAIT_LIMIT        = 400;
  localparam int STEP              = 100;
  localparam int READ_SPAN         = 50000;
  localparam int WRITE_SPAN        = 70000;
  localparam int PHASE_STEP        = 137;
  localparam int MESSAGE_LIMIT     = 3;
  localparam longint TIME_LIMIT    = 64'd5_000_000_000;

  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] SHIFT  = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] HEADS  = 12'h00C;

  localparam logic [31:0] HEADS_VALUE  = 32'h1234_5678;
  localparam logic [2:0]  STATUS_VALUE = 3'b111;
  localparam logic [3:0]  SHIFT_VALUE  = 4'h5;

  // Clocks, each with an event one step before its rising edge
  int   clk_high = 500;
  int   clk_low = 500;
  int   pclk_stretch = 0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  event clk_sample;
  event pclk_sample;

  initial begin
    forever begin
      #(clk_low - 1);
      -> clk_sample;
      #1 clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // Lengthen one low phase of pclk when asked, so that its phase against clk walks
  initial begin
    int stretch;
    #3217;
    forever begin
      stretch = pclk_stretch;
      pclk_stretch = 0;
      #(PCLK_HALF - 1 + stretch);
      -> pclk_sample;
      #1 pclk = 1'b1;
      #(PCLK_HALF) pclk = 1'b0;
    end
  end

  // Design under test
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        main_port_reset_n;
  logic        main_reset_n;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        cfg_enable;
  logic [3:0]  cfg_shift;
  logic        status_busy;
  logic        status_index_error;
  logic        status_read_error;
  logic [31:0] heads_count;
  logic        clear_index_error;
  logic        clear_read_error;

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

  // Main-domain status registers, cleared by the main reset
  logic        drive = 1'b0;
  logic [2:0]  drive_status = '0;
  logic [31:0] drive_heads = '0;

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      status_busy        <= 1'b0;
      status_index_error <= 1'b0;
      status_read_error  <= 1'b0;
      heads_count        <= 32'd0;
    end else if (drive) begin
      {status_read_error, status_index_error, status_busy} <= drive_status;
      heads_count <= drive_heads;
    end else begin
      status_index_error <= status_index_error && !clear_index_error;
      status_read_error  <= status_read_error && !clear_read_error;
    end
  end

  // Checks and errors, with the first few messages of each kind printed
  int checks = 0;
  int errors = 0;
  int errors_of_kind [string];

  function automatic void fail(input string kind, input string message);
    errors++;
    if (!errors_of_kind.exists(kind)) begin
      errors_of_kind[kind] = 0;
    end
    errors_of_kind[kind]++;
    if (errors_of_kind[kind] <= MESSAGE_LIMIT) begin
      $error("%s: %s", kind, message);
    end
  endfunction

  function automatic void check(input bit condition, input string kind, input string message);
    checks++;
    if (!condition) begin
      fail(kind, message);
    end
  endfunction

  // Clear pulses seen by the main domain
  int index_clears = 0;
  int read_clears = 0;

  always @(clk_sample) begin
    if (main_reset_n === 1'b1) begin
      index_clears += int'(clear_index_error === 1'b1);
      read_clears  += int'(clear_read_error === 1'b1);
    end
  end

  // Snapshot: held exactly as loaded until status_request falls
  logic [34:0] main_inputs;
  logic [34:0] snapshot_loaded;
  logic        snapshot_held = 1'b0;
  logic        snapshot_moved = 1'b0;
  longint      snapshot_move_time;

  always @(clk_sample) begin
    main_inputs = {status_read_error, status_index_error, status_busy, heads_count};
  end

  always @(posedge dut.status_ack) begin
    #1;
    check(dut.snapshot === main_inputs, "snapshot load",
          $sformatf("snapshot loaded 0x%09h, main inputs were 0x%09h", dut.snapshot, main_inputs));
    snapshot_loaded = dut.snapshot;
    snapshot_held   = 1'b1;
    snapshot_moved  = 1'b0;
  end

  always @(dut.snapshot) begin
    if (snapshot_held && !snapshot_moved) begin
      snapshot_moved     = 1'b1;
      snapshot_move_time = $time;
    end
  end

  always @(negedge dut.status_request) begin
    if (snapshot_held) begin
      check(!snapshot_moved && dut.snapshot === snapshot_loaded, "snapshot hold",
            $sformatf("snapshot changed at %0t from 0x%09h to 0x%09h before status_request fell",
                      snapshot_move_time, snapshot_loaded, dut.snapshot));
      snapshot_held = 1'b0;
    end
  end

  // Config word: stable while config_request_m is high
  logic   config_word_moved = 1'b0;
  longint config_word_move_time;

  always @(dut.config_word) begin
    if (dut.config_request_m === 1'b1 && !config_word_moved) begin
      config_word_moved     = 1'b1;
      config_word_move_time = $time;
    end
  end

  always @(negedge dut.config_request_m) begin
    check(!config_word_moved, "config word hold",
          $sformatf("config_word changed at %0t while config_request_m was high", config_word_move_time));
    config_word_moved = 1'b0;
  end

  // Status clear: stable while status_request_m is high. The APB reset clears
  // status_clear in the same edge as status_request, while status_request_m
  // stays high for up to two more clk edges; allow that change once status_ack
  // is high, since the main domain no longer samples it then, and count it.
  logic   status_clear_moved = 1'b0;
  longint status_clear_move_time;
  int     status_clear_late_moves = 0;

  always @(dut.status_clear) begin
    if (dut.status_request_m === 1'b1) begin
      if (dut.status_ack === 1'b1 && presetn === 1'b0) begin
        status_clear_late_moves++;
      end else if (!status_clear_moved) begin
        status_clear_moved     = 1'b1;
        status_clear_move_time = $time;
      end
    end
  end

  always @(negedge dut.status_request_m) begin
    check(!status_clear_moved, "status clear hold",
          $sformatf("status_clear changed at %0t while status_request_m was high",
                    status_clear_move_time));
    status_clear_moved = 1'b0;
  end

  // APB reset: pready low from the moment presetn falls
  always @(pclk_sample) begin
    if (presetn === 1'b0) begin
      check(apb_pready === 1'b0, "pready in presetn", "apb_pready high during presetn");
    end
  end

  // Drop the transfer with presetn, as the APB requester is reset with it
  always @(negedge presetn) begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    #1;
    check(apb_pready === 1'b0, "pready in presetn", "apb_pready high just after presetn fell");
  end

  // APB requester
  logic        transfer_done;
  logic        transfer_abandoned;
  logic [31:0] transfer_data;
  logic        transfer_error;
  logic [4:0]  transfer_config;
  logic        from_snapshot;
  logic        in_main_reset;
  logic        after_main_reset_fell;

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [3:0] state;
    transfer_done         = 1'b0;
    transfer_abandoned    = 1'b0;
    transfer_data         = 'x;
    transfer_error        = 1'bx;
    transfer_config       = 'x;
    from_snapshot         = 1'b0;
    in_main_reset         = 1'b0;
    after_main_reset_fell = 1'b0;
    state                 = 'x;

    // Set up
    @(posedge pclk);
    #100;
    if (!presetn) begin
      transfer_abandoned = 1'b1;
      return;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;

    // Access
    @(posedge pclk);
    #100;
    if (!presetn) begin
      transfer_abandoned = 1'b1;
      return;
    end
    apb_penable = 1'b1;

    // Wait, noting the crossing state that the edge before pready acts on
    for (int waited = 0; ; waited++) begin
      @(pclk_sample);
      if (!presetn) begin
        transfer_abandoned = 1'b1;
        return;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      if (waited == APB_TIMEOUT) begin
        fail("hang", $sformatf("transfer to 0x%03h hung for %0d pclk cycles", address, APB_TIMEOUT));
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      state = {dut.main_active_p, dut.status_request, dut.status_ack_p, main_port_reset_n};
    end
    transfer_done         = 1'b1;
    transfer_data         = apb_prdata;
    transfer_error        = apb_pslverr;
    transfer_config       = {cfg_enable, cfg_shift};
    from_snapshot         = state[3:1] === 3'b111;
    in_main_reset         = state[3] === 1'b0;
    after_main_reset_fell = from_snapshot && state[0] === 1'b0;

    // End
    @(posedge pclk);
    #100;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Expected APB registers
  logic       ctrl_value = 1'b0;
  logic [3:0] shift_value = 4'd0;

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    apb_transfer(1'b0, address, 32'd0);
    check(transfer_done && transfer_error === 1'b0 && transfer_data === value, "read",
          $sformatf("%s: read of 0x%03h gave done %b, 0x%08h, error %b; expected 0x%08h",
                    what, address, transfer_done, transfer_data, transfer_error, value));
    if (address == STATUS || address == HEADS) begin
      check(from_snapshot, "read",
            $sformatf("%s: read of 0x%03h not answered by the main domain", what, address));
    end
  endtask

  task automatic write_config(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data);
    if (address == CTRL) ctrl_value = data[0];
    if (address == SHIFT) shift_value = data[3:0];
    check(transfer_done && transfer_error === 1'b0 && transfer_config === {ctrl_value, shift_value},
          "config write",
          $sformatf("write of 0x%0h to 0x%03h gave done %b, error %b, main word %b; expected %b",
                    data, address, transfer_done, transfer_error, transfer_config, {ctrl_value, shift_value}));
  endtask

  // Load the main-domain status registers for one cycle
  task automatic set_main(input logic [2:0] status, input logic [31:0] heads);
    @(posedge clk);
    #100;
    drive        = 1'b1;
    drive_status = status;
    drive_heads  = heads;
    @(posedge clk);
    #100;
    drive = 1'b0;
  endtask

  // Wait for the rise that a trial counts its offset from, bounded in clk cycles
  typedef enum {STATUS_CAPTURE, STATUS_ARRIVAL, CONFIG_ARRIVAL} reference_t;

  task automatic wait_for_rise(input reference_t reference, output bit seen);
    seen = 1'b0;
    fork
      begin
        fork
          begin
            case (reference)
              STATUS_CAPTURE: @(posedge dut.status_ack);
              STATUS_ARRIVAL: @(posedge dut.status_request_m);
              default:        @(posedge dut.config_request_m);
            endcase
            seen = 1'b1;
          end
          repeat (WAIT_LIMIT) @(posedge clk);
        join_any
        disable fork;
      end
    join
  endtask

  task automatic wait_main_active(input string what);
    int waited;
    waited = 0;
    while (!(dut.main_active_p === 1'b1 && main_reset_n === 1'b1) && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(waited < WAIT_LIMIT, "recovery", $sformatf("%s: main domain not active again", what));
  endtask

  task automatic wait_config_held(input string what);
    int waited;
    waited = 0;
    while (!(cfg_enable === ctrl_value && cfg_shift === shift_value) && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    check(waited < WAIT_LIMIT, "recovery",
          $sformatf("%s: main domain holds %b/%0d, expected %b/%0d",
                    what, cfg_enable, cfg_shift, ctrl_value, shift_value));
  endtask

  // Resets of minimum length, released between edges
  task automatic pulse_main_reset(input int release_delay);
    rst_n = 1'b0;
    repeat (MAIN_RESET_CYCLES + 1) @(posedge clk);
    #(release_delay);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int release_delay);
    presetn     = 1'b0;
    ctrl_value  = 1'b0;
    shift_value = 4'd0;
    repeat (APB_RESET_CYCLES + 1) @(posedge pclk);
    #(release_delay);
    presetn = 1'b1;

    // Let the APB domain leave its reset before the next access
    repeat (6) @(posedge pclk);
  endtask

  // Sweep counters
  int trials;
  int outcome_snapshot;
  int outcome_snapshot_late;
  int outcome_main_reset;
  int outcome_done;
  int outcome_abandoned;

  function automatic void clear_counts();
    trials                = 0;
    outcome_snapshot      = 0;
    outcome_snapshot_late = 0;
    outcome_main_reset    = 0;
    outcome_done          = 0;
    outcome_abandoned     = 0;
  endfunction

  function automatic int clk_period();
    return clk_high + clk_low;
  endfunction

  // Main reset swept across a STATUS or HEADS read
  task automatic main_reset_read_trial(input logic [11:0] address, input int offset);
    logic [31:0] expected;
    logic [2:0]  fresh_status;
    logic [31:0] fresh_heads;
    logic [31:0] fresh;
    bit          seen;
    string       what;

    what     = $sformatf("rst_n %0d ps after the capture of a read of 0x%03h", offset, address);
    expected = (address == HEADS) ? HEADS_VALUE : {29'd0, STATUS_VALUE};
    trials++;
    pclk_stretch = PHASE_STEP;
    set_main(STATUS_VALUE, HEADS_VALUE);

    // Read, and drop rst_n at the offset after the main domain's capture
    fork
      apb_transfer(1'b0, address, 32'd0);
      begin
        wait_for_rise(STATUS_CAPTURE, seen);
        check(seen, "reference", $sformatf("%s: no capture", what));
        #(offset);
        pulse_main_reset(1 + (trials * 37) % (clk_period() - 2));
      end
    join

    // Snapshot answer before the APB domain sees the reset, 0 after
    check(transfer_done && transfer_error === 1'b0, "read across rst_n",
          $sformatf("%s: done %b, error %b", what, transfer_done, transfer_error));
    if (from_snapshot) begin
      outcome_snapshot++;
      outcome_snapshot_late += int'(after_main_reset_fell);
      check(transfer_data === expected, "snapshot answer",
            $sformatf("%s: answered from the snapshot with 0x%08h, expected 0x%08h", what, transfer_data, expected));
    end else if (in_main_reset) begin
      outcome_main_reset++;
      check(transfer_data === 32'd0, "main reset answer",
            $sformatf("%s: answered in the main reset with 0x%08h, expected 0", what, transfer_data));
    end else if (transfer_done) begin
      check(1'b0, "read across rst_n",
            $sformatf("%s: answered neither from the snapshot nor in the main reset", what));
    end

    // Read the cleared value, then a fresh one
    wait_main_active(what);
    wait_config_held(what);
    expect_read(address, 32'd0, {what, ", cleared"});
    fresh_status = trials[0] ? 3'b101 : 3'b010;
    fresh_heads  = 32'hA5A5_0000 | trials;
    fresh        = (address == HEADS) ? fresh_heads : {29'd0, fresh_status};
    set_main(fresh_status, fresh_heads);
    expect_read(address, fresh, {what, ", driven again"});
  endtask

  task automatic main_reset_sweep(input logic [11:0] address, input string name);
    int checks_before;
    int errors_before;
    checks_before = checks;
    errors_before = errors;
    clear_counts();
    for (int offset = 0; offset <= READ_SPAN; offset += STEP) begin
      main_reset_read_trial(address, offset);
    end
    check(outcome_snapshot_late > 0 && outcome_main_reset > 0, "coverage",
          $sformatf("rst_n across %s reads: sweep missed an outcome", name));
    $display("clk %0d ps, rst_n across %s reads: %0d trials, %0d checks, %0d errors; %0d from the snapshot (%0d after rst_n fell), %0d in the main reset",
             clk_period(), name, trials, checks - checks_before, errors - errors_before, outcome_snapshot,
             outcome_snapshot_late, outcome_main_reset);
  endtask

  // APB reset swept across a STATUS write
  task automatic apb_reset_status_trial(input int offset);
    int    index_before;
    int    read_before;
    int    index_pulses;
    int    read_pulses;
    bit    seen;
    string what;

    what = $sformatf("presetn %0d ps after a STATUS write reached the main domain", offset);
    trials++;
    pclk_stretch = PHASE_STEP;
    set_main(STATUS_VALUE, HEADS_VALUE);
    index_before = index_clears;
    read_before  = read_clears;

    // Write, and drop presetn at the offset after the request arrives
    fork
      apb_transfer(1'b1, STATUS, 32'h6);
      begin
        wait_for_rise(STATUS_ARRIVAL, seen);
        check(seen, "reference", $sformatf("%s: request never arrived", what));
        #(offset);
        pulse_apb_reset(1 + (trials * 331) % (2 * PCLK_HALF - 2));
      end
    join

    // Completed writes clear once; abandoned ones at most once
    index_pulses = index_clears - index_before;
    read_pulses  = read_clears - read_before;
    check(transfer_done != transfer_abandoned, "write across presetn",
          $sformatf("%s: neither completed nor abandoned", what));
    if (transfer_done) begin
      outcome_done++;
      check(transfer_error === 1'b0 && index_pulses == 1 && read_pulses == 1, "clear pulses",
            $sformatf("%s: completed with error %b and %0d/%0d clear pulses", what, transfer_error,
                      index_pulses, read_pulses));
    end else begin
      outcome_abandoned++;
      check(index_pulses <= 1 && read_pulses <= 1, "clear pulses",
            $sformatf("%s: abandoned with %0d/%0d clear pulses", what, index_pulses, read_pulses));
    end

    // STATUS and HEADS kept, CTRL and SHIFT back to 0
    expect_read(STATUS, {29'd0, read_pulses == 0, index_pulses == 0, 1'b1}, what);
    expect_read(HEADS, HEADS_VALUE, what);
    expect_read(CTRL, 32'd0, what);
    expect_read(SHIFT, 32'd0, what);
    wait_config_held(what);
    write_config(CTRL, 32'd1);
    write_config(SHIFT, 32'(SHIFT_VALUE));
  endtask

  // APB reset swept across a SHIFT write
  task automatic apb_reset_shift_trial(input int offset);
    logic [3:0]  value;
    logic [31:0] heads;
    bit          seen;
    string       what;

    what  = $sformatf("presetn %0d ps after a SHIFT write reached the main domain", offset);
    trials++;
    pclk_stretch = PHASE_STEP;
    value = SHIFT_VALUE ^ 4'(1 + trials % 15);
    heads = 32'h5A00_0000 | trials;
    set_main(STATUS_VALUE, heads);

    // Write, and drop presetn at the offset after the request arrives
    fork
      apb_transfer(1'b1, SHIFT, 32'(value));
      begin
        wait_for_rise(CONFIG_ARRIVAL, seen);
        check(seen, "reference", $sformatf("%s: request never arrived", what));
        #(offset);
        pulse_apb_reset(1 + (trials * 331) % (2 * PCLK_HALF - 2));
      end
    join

    // A completed write is already held by the main domain
    check(transfer_done != transfer_abandoned, "write across presetn",
          $sformatf("%s: neither completed nor abandoned", what));
    if (transfer_done) begin
      outcome_done++;
      check(transfer_error === 1'b0 && transfer_config === {1'b1, value}, "write across presetn",
            $sformatf("%s: completed with error %b, main word %b, expected %b", what, transfer_error,
                      transfer_config, {1'b1, value}));
    end else begin
      outcome_abandoned++;
    end

    // CTRL and SHIFT back to 0 on both sides, HEADS kept
    expect_read(CTRL, 32'd0, what);
    expect_read(SHIFT, 32'd0, what);
    wait_config_held(what);
    expect_read(HEADS, heads, what);
    write_config(CTRL, 32'd1);
    write_config(SHIFT, 32'(SHIFT_VALUE));
  endtask

  task automatic apb_reset_sweep(input bit status_write, input string name);
    int checks_before;
    int errors_before;
    int late_moves_before;
    checks_before     = checks;
    errors_before     = errors;
    late_moves_before = status_clear_late_moves;
    clear_counts();
    for (int offset = 0; offset <= WRITE_SPAN; offset += STEP) begin
      if (status_write) begin
        apb_reset_status_trial(offset);
      end else begin
        apb_reset_shift_trial(offset);
      end
    end
    check(outcome_done > 0 && outcome_abandoned > 0, "coverage",
          $sformatf("presetn across %s writes: sweep missed an outcome", name));
    $display("clk %0d ps, presetn across %s writes: %0d trials, %0d checks, %0d errors; %0d completed, %0d abandoned, %0d late status_clear changes",
             clk_period(), name, trials, checks - checks_before, errors - errors_before, outcome_done,
             outcome_abandoned, status_clear_late_moves - late_moves_before);
  endtask

  // Both resets at power-up, then CTRL and SHIFT set
  task automatic power_up();
    #1;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    ctrl_value  = 1'b0;
    shift_value = 4'd0;
    fork
      begin
        repeat (MAIN_RESET_CYCLES + 1) @(posedge clk);
        #200;
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES + 1) @(posedge pclk);
        #3000;
        presetn = 1'b1;
      end
    join
    repeat (6) @(posedge pclk);
    wait_main_active("power-up");
    expect_read(STATUS, 32'd0, "power-up");
    expect_read(HEADS, 32'd0, "power-up");
    write_config(CTRL, 32'd1);
    write_config(SHIFT, 32'(SHIFT_VALUE));
  endtask

  // Sweeps at both speed grades
  initial begin
    for (int grade = 0; grade < 2; grade++) begin
      clk_high = (grade == 0) ? 500 : 416;
      clk_low  = (grade == 0) ? 500 : 417;
      $display("clk %0d ps, pclk %0d ps: power-up", clk_period(), 2 * PCLK_HALF);
      power_up();
      main_reset_sweep(HEADS, "HEADS");
      main_reset_sweep(STATUS, "STATUS");
      apb_reset_sweep(1'b1, "STATUS");
      apb_reset_sweep(1'b0, "SHIFT");
    end

    // Every open interval must also have held
    check(!snapshot_moved && !config_word_moved && !status_clear_moved, "hold at end",
          "a held value moved at the end of the run");
    foreach (errors_of_kind[kind]) begin
      $display("%0d errors of kind %s", errors_of_kind[kind], kind);
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (checks == 0) begin
      fail("coverage", "no checks ran");
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // Fail on a hang
  initial begin
    #(TIME_LIMIT);
    fail("hang", "time-out");
    $display("TEST FAIL");
    $finish;
  end

endmodule
