// Key buffer

module tka_keybuf (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         key_beat_valid,
  input  logic [255:0] key_beat_data,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         beat_ready,

  output logic         key_slot_free
);

  localparam logic [7:0] CAPACITY = 8'd128;

  logic [7:0]   write_pointer;
  logic [7:0]   head_pointer;
  logic [7:0]   head_next;
  logic [7:0]   stored;
  logic         read_pending;
  logic         bypass;
  logic         take_stored;
  logic         take_bypass;
  logic         write_beat;
  logic         remaining;
  logic         read_issue;
  logic [1:0]   beat_count;
  logic [255:0] read_data [2];
  logic         clk_write_pointer;
  logic         clk_head_pointer;
  logic         clk_beat_count;

  // Stored beats are written in order and read from the head, one read in
  // flight. A beat bypasses the macros only while none is stored, so a
  // bypassed beat and a read beat never compete for the output.
  assign stored      = write_pointer - head_pointer;
  assign bypass      = key_beat_valid & (stored == 8'd0);
  assign beat_valid  = read_pending | bypass;
  assign beat_data   = read_pending ? read_data[head_pointer[0]] : key_beat_data;
  assign take_stored = read_pending & beat_ready;
  assign take_bypass = !read_pending & bypass & beat_ready;
  assign write_beat  = key_beat_valid & !take_bypass;
  assign head_next   = take_stored ? head_pointer + 8'd1 : head_pointer;

  // Read the next head unless it is the beat written now, or its macro is
  // being written, in which case the read waits a cycle. A head that was
  // read but not taken is read again.
  assign remaining  = take_stored ? (stored != 8'd1) : (stored != 8'd0);
  assign read_issue = remaining & !(write_beat & (write_pointer[0] == head_next[0]));

  // Macros, beat b in macro b mod 2
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       write_here;
    logic       read_here;
    logic       enable;
    logic [5:0] address;
    logic       clk_macro;

    assign write_here = write_beat & (write_pointer[0] == m);
    assign read_here  = read_issue & (head_next[0] == m);
    assign enable     = write_here | read_here;
    assign address    = write_here ? write_pointer[6:1] : head_next[6:1];

    tka_clock_gate u_cg_macro (
      .clk         (clk),
      .enable      (enable | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_macro)
    );

    tka_sram_64x256 u_ram (
      .clk        (clk_macro),
      .enable     (enable),
      .write      (write_here),
      .address    (address),
      .write_data (key_beat_data),
      .read_data  (read_data[m])
    );
  end

  // Pointers
  tka_clock_gate u_cg_write_pointer (
    .clk         (clk),
    .enable      (write_beat | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_write_pointer)
  );

  always_ff @(posedge clk_write_pointer) begin
    if (!reset_n) begin
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  tka_clock_gate u_cg_head_pointer (
    .clk         (clk),
    .enable      (take_stored | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_head_pointer)
  );

  always_ff @(posedge clk_head_pointer) begin
    if (!reset_n) begin
      head_pointer <= 8'd0;
    end else begin
      head_pointer <= head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
    end
  end

  // Slot return on the fourth beat of a key
  tka_clock_gate u_cg_beat_count (
    .clk         (clk),
    .enable      (take_stored | take_bypass | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_beat_count)
  );

  always_ff @(posedge clk_beat_count) begin
    if (!reset_n) begin
      beat_count <= 2'd0;
    end else begin
      beat_count <= beat_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_slot_free <= 1'b0;
    end else begin
      key_slot_free <= (take_stored | take_bypass) & (beat_count == 2'd3);
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(read_pending && bypass)) else $error("bypassed beat met a buffered beat");
      assert (!(write_beat && stored == CAPACITY)) else $error("key buffer overflow");
    end
  end
`endif

endmodule
