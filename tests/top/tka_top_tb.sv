// Top smoke testbench

module tka_top_tb;

  parameter int HEADS       = 2;
  parameter int LATENCY_MIN = 20;
  parameter int LATENCY_MAX = 60;

  localparam logic [39:0] KEY_BASE   = 40'h10_0000_0000;
  localparam logic [39:0] INDEX_BASE = 40'h20_0000_0000;

  // Clocks, with an event just before each rising edge for sampling
  logic clk = 1'b0;
  logic pclk = 1'b0;
  event clk_sample;
  event pclk_sample;

  initial begin
    forever begin
      #499;
      -> clk_sample;
      #1 clk = 1'b1;
      #500 clk = 1'b0;
    end
  end

  initial begin
    #3700;
    forever begin
      #4999;
      -> pclk_sample;
      #1 pclk = 1'b1;
      #5000 pclk = 1'b0;
    end
  end

  // Design under test
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         q_valid = 1'b0;
  logic         q_ready;
  logic [255:0] q_data = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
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
  logic         res_ready = 1'b0;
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

  always @(clk_sample) cycle++;

  // Memory contents, computed from the address
  int unsigned head_seed = 0;

  function automatic int unsigned mix32(input int unsigned value);
    int unsigned z;
    z = value * 32'h9E37_79B1;
    z = z ^ (z >> 15);
    z = z * 32'h85EB_CA6B;
    z = z ^ (z >> 13);
    return z;
  endfunction

  function automatic logic [7:0] key_byte(input int token, input int element);
    return 8'(mix32(head_seed ^ 32'(token * 128 + element)));
  endfunction

  // Entry j of level L holds a token inside chunk j
  function automatic int unsigned index_entry(input int level, input int chunk);
    int size;
    size = 128 >> level;
    return 32'(chunk * size) + (mix32(head_seed + 32'(level * 70000 + chunk)) % 32'(size));
  endfunction

  function automatic logic [7:0] memory_byte(input logic [39:0] address);
    if (address >= KEY_BASE && address < KEY_BASE + 40'h80_0000) begin
      int offset;
      offset = int'(address - KEY_BASE);
      return key_byte(offset / 128, offset % 128);
    end
    if (address >= INDEX_BASE && address < INDEX_BASE + 40'd260096) begin
      int offset;
      int level;
      int entry;
      offset = int'(address - INDEX_BASE);
      level = 0;
      while (offset >= 2048 * ((2 << level) - 1)) level++;
      entry = (offset - 2048 * ((1 << level) - 1)) / 4;
      return 8'(index_entry(level, entry) >> (8 * (offset % 4)));
    end
    $error("read outside the head's tables at 0x%010h", address);
    errors++;
    return 8'h00;
  endfunction

  // Exact search of one head
  logic signed [7:0] query [128];
  int                head_shift;
  int                expected [$];

  function automatic int score_of(input int token);
    int dot;
    int shifted;
    dot = 0;
    for (int i = 0; i < 128; i++) begin
      dot += $signed(key_byte(token, i)) * query[i];
    end
    shifted = dot >>> head_shift;
    if (shifted > 32767) return 32767;
    if (shifted < -32768) return -32768;
    return shifted;
  endfunction

  task automatic compute_reference();
    int survivors [$];
    for (int s = 0; s < 256; s++) survivors.push_back(s);
    for (int level = 0; level < 8; level++) begin
      longint order [$];
      order.delete();
      foreach (survivors[s]) begin
        for (int child = 0; child < 2; child++) begin
          int cand;
          int token;
          longint score_key;
          cand  = 2 * survivors[s] + child;
          token = (level < 7) ? int'(index_entry(level, cand) & 32'hFFFF) : cand;
          score_key = longint'(score_of(token)) + 64'sd32768;
          order.push_back((score_key << 16) | longint'(65535 - longint'(cand)));
        end
      end
      order.rsort();
      survivors.delete();
      for (int s = 0; s < 256; s++) survivors.push_back(65535 - int'(order[s] & 64'hFFFF));
    end
    expected = survivors;
  endtask

  // AXI fabric: each ID in order, the two IDs interleaved at random
  typedef struct {
    logic [39:0] address;
    int          beats;
    int          ready_cycle;
  } read_t;

  read_t index_reads [$];
  read_t key_reads [$];
  int    key_beat = 0;
  int    keys_outstanding = 0;
  int    keys_peak = 0;
  int    reads_index = 0;
  int    reads_key = 0;
  logic  ar_pending = 1'b0;
  logic  [48:0] ar_held;
  logic  r_fire = 1'b0;

  always @(clk_sample) begin
    if (rst_n) begin
      // Address channel
      if (axi_arvalid) begin
        if (ar_pending && ar_held !== {axi_arid, axi_araddr, axi_arlen}) fail("AR changed before ARREADY");
        ar_pending = !axi_arready;
        ar_held    = {axi_arid, axi_araddr, axi_arlen};
        if (axi_arready) begin
          read_t read;
          read.address     = axi_araddr;
          read.ready_cycle = cycle + LATENCY_MIN + int'($urandom % (LATENCY_MAX - LATENCY_MIN + 1));
          if (axi_arid) begin
            if (axi_arlen != 8'd3 || axi_araddr[6:0] != 7'd0) fail("bad key read");
            read.beats = 4;
            key_reads.push_back(read);
            keys_outstanding++;
            reads_key++;
            if (keys_outstanding > keys_peak) keys_peak = keys_outstanding;
            if (keys_outstanding > 32) fail("more than 32 key reads outstanding");
          end else begin
            if (axi_arlen != 8'd0 || axi_araddr[2:0] != 3'd0) fail("bad index read");
            read.beats = 1;
            index_reads.push_back(read);
            reads_index++;
          end
        end
      end else if (ar_pending) begin
        fail("ARVALID dropped before ARREADY");
      end

      // Data channel
      r_fire = axi_rvalid && axi_rready;
      if (r_fire) begin
        if (axi_rid) begin
          key_beat++;
          if (key_beat == 4) begin
            key_beat = 0;
            void'(key_reads.pop_front());
            keys_outstanding--;
          end
        end else begin
          void'(index_reads.pop_front());
        end
      end
    end
  end

  always @(posedge clk) begin
    #100;
    axi_arready = ($urandom % 4) != 0;
    res_ready   = ($urandom % 5) != 0;
    if (r_fire || !rst_n) begin
      axi_rvalid = 1'b0;
      r_fire     = 1'b0;
    end
    if (!axi_rvalid && rst_n) begin
      logic index_ready;
      logic key_ready;
      index_ready = index_reads.size() != 0 && index_reads[0].ready_cycle <= cycle;
      key_ready   = key_reads.size() != 0 && (key_beat != 0 || key_reads[0].ready_cycle <= cycle);
      if (key_ready && (!index_ready || $urandom % 2 == 0)) begin
        logic [39:0] base;
        base = key_reads[0].address + 40'(32 * key_beat);
        for (int i = 0; i < 32; i++) axi_rdata[8*i +: 8] = memory_byte(base + 40'(i));
        axi_rid    = 1'b1;
        axi_rlast  = key_beat == 3;
        axi_rvalid = ($urandom % 8) != 0;
      end else if (index_ready) begin
        logic [39:0] block;
        block = {index_reads[0].address[39:5], 5'd0};
        for (int i = 0; i < 32; i++) axi_rdata[8*i +: 8] = memory_byte(block + 40'(i));
        axi_rid    = 1'b0;
        axi_rlast  = 1'b1;
        axi_rvalid = 1'b1;
      end
    end
  end

  // APB master
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] value);
    int waited;
    @(posedge pclk);
    #100;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #100;
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(pclk_sample);
      waited++;
    end while (!apb_pready && waited < 100);
    if (!apb_pready || apb_pslverr) fail($sformatf("APB transfer to 0x%03h failed", address));
    value = apb_prdata;
    @(posedge pclk);
    #100;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Query port
  task automatic send_q_beat(input logic [255:0] data);
    @(posedge clk);
    #100;
    q_valid = 1'b1;
    q_data  = data;
    do @(clk_sample); while (!q_ready);
    @(posedge clk);
    #100;
    q_valid = 1'b0;
  endtask

  // Results
  int results = 0;
  int head_results = 0;

  always @(clk_sample) begin
    if (rst_n && res_valid && res_ready) begin
      if (expected.size() == 0) begin
        fail("result with none expected");
      end else begin
        int token;
        token = expected.pop_front();
        if (res_data !== 32'(token)) fail($sformatf("result %0d is %0d, expected %0d", head_results, res_data, token));
        if (res_last !== (head_results == 255)) fail($sformatf("res_last %b on result %0d", res_last, head_results));
      end
      results++;
      head_results = res_last ? 0 : head_results + 1;
    end
  end

  // Main sequence
  initial begin
    logic [31:0] value;
    $display("tka_top_tb: %0d heads, fabric latency %0d to %0d cycles", HEADS, LATENCY_MIN, LATENCY_MAX);
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (100) @(posedge clk);
    rst_n   = 1'b1;
    presetn = 1'b1;

    apb_transfer(1'b0, 12'h010, 32'd0, value);
    if (value !== 32'h544B_4101) fail("ID mismatch");
    apb_transfer(1'b1, 12'h000, 32'd1, value);

    for (int head = 0; head < HEADS; head++) begin
      int start_cycle;
      head_seed  = 32'(head * 7919 + 17);
      head_shift = (head == 0) ? 8 : 12;
      apb_transfer(1'b1, 12'h004, 32'(head_shift), value);
      for (int i = 0; i < 128; i++) query[i] = 8'($urandom);
      $display("  head %0d: computing the reference", head);
      compute_reference();

      start_cycle = cycle;
      send_q_beat({152'd0, INDEX_BASE[39:5], 5'd0, 24'd0, KEY_BASE});
      for (int b = 0; b < 4; b++) begin
        logic [255:0] beat;
        for (int i = 0; i < 32; i++) beat[8*i +: 8] = query[32*b + i];
        send_q_beat(beat);
      end
      $display("  head %0d: running", head);
      while (expected.size() != 0 && cycle - start_cycle < 200000) @(clk_sample);
      if (expected.size() != 0) fail($sformatf("head %0d stopped with %0d results missing", head, expected.size()));
      $display("  head %0d: %0d cycles, %0d index reads, %0d key reads, at most %0d keys outstanding",
               head, cycle - start_cycle, reads_index, reads_key, keys_peak);
      repeat (20) @(posedge clk);
      apb_transfer(1'b0, 12'h008, 32'd0, value);
      if (value !== 32'd0) fail($sformatf("STATUS 0x%08h after the head", value));
      apb_transfer(1'b0, 12'h00C, 32'd0, value);
      if (value !== 32'(head + 1)) fail($sformatf("HEADS %0d after head %0d", value, head));
    end

    if (results != 256 * HEADS) fail($sformatf("%0d results, expected %0d", results, 256 * HEADS));
    if (errors != 0) begin
      $error("TEST FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("TEST PASS");
    $finish;
  end

endmodule
