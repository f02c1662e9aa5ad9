// Gather engine

module tka_gather (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic         axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic         axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  input  logic [39:7]  key_base,
  input  logic [39:5]  index_base,
  input  logic [3:0]   round,
  input  logic         head_start,

  input  logic         survivor_valid,
  output logic         survivor_ready,
  input  logic [7:0]   survivor_rank,
  input  logic [15:0]  survivor_cand,

  output logic         readback_valid,
  output logic [7:0]   readback_rank,
  input  logic [15:0]  readback_cand,
  output logic         readback_done,

  output logic         key_beat_valid,
  output logic [255:0] key_beat_data,
  input  logic         key_slot_free,

  output logic         tag_valid,
  output logic [15:0]  tag_cand,
  input  logic         tag_pop,

  output logic         index_error_event,
  output logic         read_error_event
);

  localparam logic [3:0] LEVEL_IDLE   = 4'd8;
  localparam logic [3:0] LEVEL_TOKENS = 4'd7;

  // R register
  logic         rready_q;
  logic         r_valid_q;
  logic         r_id_q;
  logic         r_error_q;
  logic [255:0] r_data_q;
  logic         r_load;
  logic         clk_r;

  assign r_load = axi_rvalid & rready_q;

  tka_clock_gate u_cg_r (
    .clk         (clk),
    .enable      (r_load | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_r)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rready_q  <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      rready_q  <= 1'b1;
      r_valid_q <= r_load;
    end
  end

  always_ff @(posedge clk_r) begin
    r_id_q    <= axi_rid;
    r_error_q <= axi_rresp[1];
    r_data_q  <= axi_rdata;
  end

  assign axi_rready     = rready_q;
  assign key_beat_valid = r_valid_q & r_id_q;
  assign key_beat_data  = r_data_q;

  logic index_beat;

  assign index_beat = r_valid_q & !r_id_q;

  // Survivor FIFO, ready one cycle ahead

  logic [15:0] survivor_entry0;
  logic [15:0] survivor_entry1;
  logic        survivor_write_pointer;
  logic        survivor_read_pointer;
  logic [1:0]  survivor_count;
  logic [1:0]  survivor_count_next;
  logic        survivor_ready_q;
  logic        survivor_push;
  logic        survivor_pop;
  logic [15:0] survivor_head;
  logic        clk_survivor0;
  logic        clk_survivor1;
  logic        clk_survivor_control;

  assign survivor_push = survivor_valid & survivor_ready_q;

  tka_clock_gate u_cg_survivor0 (
    .clk         (clk),
    .enable      ((survivor_push & !survivor_write_pointer) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_survivor0)
  );

  tka_clock_gate u_cg_survivor1 (
    .clk         (clk),
    .enable      ((survivor_push & survivor_write_pointer) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_survivor1)
  );

  always_ff @(posedge clk_survivor0) begin
    survivor_entry0 <= survivor_cand;
  end

  always_ff @(posedge clk_survivor1) begin
    survivor_entry1 <= survivor_cand;
  end

  tka_clock_gate u_cg_survivor_control (
    .clk         (clk),
    .enable      (survivor_push | survivor_pop | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_survivor_control)
  );

  assign survivor_count_next = survivor_count + {1'b0, survivor_push} - {1'b0, survivor_pop};

  always_ff @(posedge clk_survivor_control) begin
    if (!reset_n) begin
      survivor_write_pointer <= 1'b0;
      survivor_read_pointer  <= 1'b0;
      survivor_count         <= 2'd0;
    end else begin
      survivor_write_pointer <= survivor_write_pointer ^ survivor_push;
      survivor_read_pointer  <= survivor_read_pointer ^ survivor_pop;
      survivor_count         <= survivor_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      survivor_ready_q <= 1'b0;
    end else begin
      survivor_ready_q <= (survivor_count_next != 2'd2);
    end
  end

  assign survivor_ready = survivor_ready_q;
  assign survivor_head  = survivor_read_pointer ? survivor_entry1 : survivor_entry0;

  // Request source: level 0 generated, levels 1 to 7 from survivors

  logic [3:0]  request_level;
  logic [7:0]  request_rank;
  logic        source_valid;
  logic [15:0] source_cand;
  logic        source_direct;
  logic        index_go;
  logic        direct_go;
  logic        request_take;
  logic        clk_request;

  assign source_valid  = (request_level == 4'd0) | ((request_level < LEVEL_IDLE) & (survivor_count != 2'd0));
  assign source_cand   = (request_level == 4'd0) ? {8'h00, request_rank} : survivor_head;
  assign source_direct = (request_level == LEVEL_TOKENS);
  assign request_take  = index_go | direct_go;
  assign survivor_pop  = request_take & (request_level != 4'd0);

  tka_clock_gate u_cg_request (
    .clk         (clk),
    .enable      (request_take | head_start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  always_ff @(posedge clk_request) begin
    if (!reset_n) begin
      request_level <= LEVEL_IDLE;
      request_rank  <= 8'd0;
    end else if (head_start) begin
      request_level <= 4'd0;
      request_rank  <= 8'd0;
    end else begin
      request_rank <= request_rank + 8'd1;
      if (request_rank == 8'd255) begin
        request_level <= request_level + 4'd1;
      end
    end
  end

  // Index request register

  logic        index_request_valid;
  logic [15:0] index_request_cand;
  logic        index_request_taken;
  logic        clk_index_request;

  assign index_go = source_valid & !source_direct & (!index_request_valid | index_request_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_request_valid <= 1'b0;
    end else begin
      index_request_valid <= index_go | (index_request_valid & !index_request_taken);
    end
  end

  tka_clock_gate u_cg_index_request (
    .clk         (clk),
    .enable      (index_go | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_index_request)
  );

  always_ff @(posedge clk_index_request) begin
    index_request_cand <= source_cand;
  end

  // AR register, index reads first

  logic         ar_valid_q;
  logic         ar_id_q;
  logic [39:3]  ar_address_q;
  logic         ar_load;
  logic         ar_fill;
  logic         key_request_valid;
  logic [15:0]  key_request_token;
  logic [39:5]  level_base;
  logic [39:19] level_high_next;
  logic [39:7]  head_key_base;
  logic [39:23] key_high_next;
  logic         key_request_taken;
  logic         clk_ar;

  assign ar_load             = !ar_valid_q | axi_arready;
  assign ar_fill             = ar_load & (index_request_valid | key_request_valid);
  assign index_request_taken = ar_load & index_request_valid;
  assign key_request_taken   = ar_load & !index_request_valid & key_request_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_valid_q <= 1'b0;
    end else if (ar_load) begin
      ar_valid_q <= index_request_valid | key_request_valid;
    end
  end

  tka_clock_gate u_cg_ar (
    .clk         (clk),
    .enable      (ar_fill | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_ar)
  );

  // Add only across the operand width and pick the upper bits by the carry,
  // from local copies of the bases incremented ahead, to keep the adders short.
  logic [16:0] key_low;
  logic [39:7] key_address;
  logic [14:0] index_low;
  logic [39:3] index_address;

  assign key_low       = {1'b0, head_key_base[22:7]} + {1'b0, key_request_token};
  assign key_address   = {key_low[16] ? key_high_next : head_key_base[39:23], key_low[15:0]};
  assign index_low     = {1'b0, level_base[18:5]} + {1'b0, index_request_cand[15:2]};
  assign index_address = {index_low[14] ? level_high_next : level_base[39:19], index_low[13:0], index_request_cand[1:0]};

  always_ff @(posedge clk_ar) begin
    ar_id_q      <= !index_request_valid;
    ar_address_q <= index_request_valid ? index_address : {key_address, 4'h0};
  end

  assign axi_arvalid = ar_valid_q;
  assign axi_arid    = ar_id_q;
  assign axi_araddr  = {ar_address_q, 3'b000};
  assign axi_arlen   = {6'd0, ar_id_q, ar_id_q};

  // Write rank and level

  logic [3:0]  write_level;
  logic [7:0]  write_rank;
  logic        write_phase;
  logic        rep_write;
  logic        level_end;
  logic        level_zero;
  logic        readback_enable;
  logic [2:0]  check_shift;
  logic [15:0] check_mask;
  logic        clk_write;

  assign level_end = rep_write & (write_rank == 8'd255);

  tka_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (rep_write | head_start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_write)
  );

  // Each level also sets up its index check, in which the token's bits from
  // 7 - L upward must equal the candidate.
  always_ff @(posedge clk_write) begin
    if (!reset_n) begin
      write_level     <= LEVEL_IDLE;
      write_rank      <= 8'd0;
      write_phase     <= 1'b0;
      level_zero      <= 1'b0;
      readback_enable <= 1'b0;
      check_shift     <= 3'd7;
      check_mask      <= 16'hFF80;
    end else if (head_start) begin
      write_level     <= 4'd0;
      write_rank      <= 8'd0;
      write_phase     <= 1'b0;
      level_zero      <= 1'b1;
      readback_enable <= 1'b0;
      check_shift     <= 3'd7;
      check_mask      <= 16'hFF80;
    end else begin
      write_rank <= write_rank + 8'd1;
      if (level_end) begin
        write_level     <= write_level + 4'd1;
        write_phase     <= !write_phase;
        level_zero      <= 1'b0;
        readback_enable <= (write_level < 4'd6);
        check_shift     <= check_shift - 3'd1;
        check_mask      <= {1'b1, check_mask[15:1]};
      end
    end
  end

  // Index reads of a level are all issued while the writes are at that level,
  // so the table base steps by 2048 * 2^L bytes as the level's writes end.
  logic        level_base_moved;
  logic [14:0] level_low;
  logic        clk_level_base;
  logic        clk_level_high;
  logic        clk_key_base;

  tka_clock_gate u_cg_level_base (
    .clk         (clk),
    .enable      (level_end | head_start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_level_base)
  );

  assign level_low = {1'b0, level_base[18:5]} + (15'd64 << write_level[2:0]);

  always_ff @(posedge clk_level_base) begin
    if (head_start) begin
      level_base <= index_base;
    end else begin
      level_base <= {level_low[14] ? level_high_next : level_base[39:19], level_low[13:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level_base_moved <= 1'b0;
    end else begin
      level_base_moved <= level_end | head_start;
    end
  end

  tka_clock_gate u_cg_level_high (
    .clk         (clk),
    .enable      (level_base_moved | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_level_high)
  );

  always_ff @(posedge clk_level_high) begin
    level_high_next <= level_base[39:19] + 21'd1;
  end

  tka_clock_gate u_cg_key_base (
    .clk         (clk),
    .enable      (head_start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_key_base)
  );

  always_ff @(posedge clk_key_base) begin
    head_key_base <= key_base;
    key_high_next <= key_base[39:23] + 17'd1;
  end

  // Chunk readback ahead of the index beats

  logic        readback_go;
  logic        readback_pending;
  logic [8:0]  readback_owed;
  logic [7:0]  readback_count;
  logic [15:0] chunk_entry0;
  logic [15:0] chunk_entry1;
  logic        chunk_write_pointer;
  logic        chunk_read_pointer;
  logic [1:0]  chunk_held;
  logic        chunk_pop;
  logic        clk_readback;
  logic        clk_chunk0;
  logic        clk_chunk1;
  logic        clk_chunk_control;

  // Count both ways ahead of the AR handshake, which arrives late from its
  // port, so that it only selects between finished sums.
  logic [8:0]  readback_owed_up;
  logic [8:0]  readback_owed_down;
  logic [8:0]  readback_owed_next;

  assign readback_owed_up   = readback_go ? readback_owed : readback_owed + 9'd1;
  assign readback_owed_down = readback_go ? readback_owed - 9'd1 : readback_owed;
  assign readback_owed_next = index_request_taken ? readback_owed_up : readback_owed_down;

  // Read a rank back once its index read is issued, keeping at most two
  // chunks held or on the way, which the order of the beats needs.
  assign chunk_pop   = index_beat & readback_enable;
  assign readback_go = readback_enable & (readback_owed != 9'd0) & ((chunk_held != 2'd2) | chunk_pop);

  tka_clock_gate u_cg_readback (
    .clk         (clk),
    .enable      (index_request_taken | readback_go | chunk_pop | level_end | head_start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_readback)
  );

  always_ff @(posedge clk_readback) begin
    if (!reset_n || head_start || level_end) begin
      readback_owed  <= 9'd0;
      readback_count <= 8'd0;
      chunk_held     <= 2'd0;
    end else begin
      readback_owed  <= readback_owed_next;
      readback_count <= readback_count + 8'(readback_go);
      chunk_held     <= chunk_held + 2'(readback_go) - 2'(chunk_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readback_pending <= 1'b0;
    end else begin
      readback_pending <= readback_go;
    end
  end

  assign readback_valid = readback_go;
  assign readback_rank  = readback_count;

  tka_clock_gate u_cg_chunk0 (
    .clk         (clk),
    .enable      ((readback_pending & !chunk_write_pointer) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_chunk0)
  );

  tka_clock_gate u_cg_chunk1 (
    .clk         (clk),
    .enable      ((readback_pending & chunk_write_pointer) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_chunk1)
  );

  always_ff @(posedge clk_chunk0) begin
    chunk_entry0 <= readback_cand;
  end

  always_ff @(posedge clk_chunk1) begin
    chunk_entry1 <= readback_cand;
  end

  tka_clock_gate u_cg_chunk_control (
    .clk         (clk),
    .enable      (readback_pending | chunk_pop | head_start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_chunk_control)
  );

  always_ff @(posedge clk_chunk_control) begin
    if (!reset_n || head_start) begin
      chunk_write_pointer <= 1'b0;
      chunk_read_pointer  <= 1'b0;
    end else begin
      chunk_write_pointer <= chunk_write_pointer ^ readback_pending;
      chunk_read_pointer  <= chunk_read_pointer ^ chunk_pop;
    end
  end

  // Index beat: pick the pair, check it and write it at once

  logic [15:0] return_chunk;
  logic [63:0] return_pair;
  logic [31:0] entry_even;
  logic [31:0] entry_odd;

  // Beats return in rank order, so the write rank is the beat's rank. Level 0
  // chunks equal their rank, later ones come from the readback.
  assign return_chunk = level_zero ? {8'h00, write_rank}
                      : (chunk_read_pointer ? chunk_entry1 : chunk_entry0);
  assign return_pair  = r_data_q[64*return_chunk[1:0] +: 64];
  assign entry_even   = return_pair[31:0];
  assign entry_odd    = return_pair[63:32];

  // Compare token >> (7 - L) with the candidate on the bits that the shift keeps
  logic [15:0] cand_even;
  logic [15:0] cand_odd;
  logic        bad_even;
  logic        bad_odd;

  assign cand_even   = {return_chunk[14:0], 1'b0};
  assign cand_odd    = {return_chunk[14:0], 1'b1};
  assign bad_even    = (entry_even[31:16] != 16'd0) | (((entry_even[15:0] ^ (cand_even << check_shift)) & check_mask) != 16'd0);
  assign bad_odd     = (entry_odd[31:16] != 16'd0) | (((entry_odd[15:0] ^ (cand_odd << check_shift)) & check_mask) != 16'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_error_event <= 1'b0;
      read_error_event  <= 1'b0;
      readback_done     <= 1'b0;
    end else begin
      index_error_event <= index_beat & (bad_even | bad_odd);
      read_error_event  <= r_valid_q & r_error_q;
      readback_done     <= level_end;
    end
  end

  // Representative-index buffers

  logic        walk_read;
  logic        walk_odd;
  logic [7:0]  walk_rank;
  logic [15:0] direct_even;
  logic [7:0]  rep_even_address;
  logic [7:0]  rep_odd_address;
  logic        rep_even_write;
  logic        rep_odd_write;
  logic        walk_sram;
  logic        walk_buffer_odd;
  logic        walk_tokens;
  logic        walk_conflict;
  logic [31:0] rep_even_write_data;
  logic [31:0] rep_odd_write_data;
  logic [31:0] rep_even_read_data;
  logic [31:0] rep_odd_read_data;
  logic        rep_even_enable;
  logic        rep_odd_enable;
  logic        clk_rep_even;
  logic        clk_rep_odd;

  // Port order: index writes, level 7 writes, walker reads
  // Round 8 has no index lead, so its first keys return soon after round 7's
  // last merge begins. That merge must stream at full rate to free its two run
  // registers in time, so its survivors' writes go ahead of the walker. Level 7
  // keeps one entry a survivor, in the buffer of its rank's parity, since both
  // tokens follow from the chunk. A write then holds one buffer, and the walker
  // reads the other or waits a cycle.
  assign direct_go   = source_valid & source_direct & !index_beat;
  assign rep_write   = index_beat | direct_go;
  assign direct_even = {source_cand[14:0], 1'b0};

  assign rep_even_write = index_beat | (direct_go & !write_rank[0]);
  assign rep_odd_write  = index_beat | (direct_go & write_rank[0]);

  assign walk_buffer_odd = walk_tokens ? walk_rank[0] : walk_odd;
  assign walk_sram       = walk_read & !(walk_tokens & walk_odd);
  assign walk_conflict   = index_beat | (direct_go & !(walk_tokens & walk_odd) & (write_rank[0] == walk_buffer_odd));

  assign rep_even_address    = rep_even_write ? (direct_go ? {1'b0, write_rank[7:1]} : write_rank)
                                              : (walk_tokens ? {1'b0, walk_rank[7:1]} : walk_rank);
  assign rep_odd_address     = rep_odd_write ? (direct_go ? {1'b0, write_rank[7:1]} : write_rank)
                                             : (walk_tokens ? {1'b0, walk_rank[7:1]} : walk_rank);
  assign rep_even_write_data = index_beat ? {cand_even, entry_even[15:0]} : {direct_even, direct_even};
  assign rep_odd_write_data  = index_beat ? {cand_odd, entry_odd[15:0]} : {direct_even, direct_even};
  assign rep_even_enable     = rep_even_write | (walk_sram & !walk_buffer_odd);
  assign rep_odd_enable      = rep_odd_write | (walk_sram & walk_buffer_odd);

  tka_clock_gate u_cg_rep_even (
    .clk         (clk),
    .enable      (rep_even_enable | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_rep_even)
  );

  tka_clock_gate u_cg_rep_odd (
    .clk         (clk),
    .enable      (rep_odd_enable | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_rep_odd)
  );

  tka_sram_256x32 u_rep_even (
    .clk        (clk_rep_even),
    .enable     (rep_even_enable),
    .write      (rep_even_write),
    .address    (rep_even_address),
    .write_data (rep_even_write_data),
    .read_data  (rep_even_read_data)
  );

  tka_sram_256x32 u_rep_odd (
    .clk        (clk_rep_odd),
    .enable     (rep_odd_enable),
    .write      (rep_odd_write),
    .address    (rep_odd_address),
    .write_data (rep_odd_write_data),
    .read_data  (rep_odd_read_data)
  );

  // Key-request walker

  logic        walk_phase;
  logic        walk_ready;
  logic        walk_pending;
  logic        walk_pending_odd;
  logic        walk_pending_buffer;
  logic        walk_pending_tokens;
  logic [2:0]  walk_level;
  logic [31:0] walk_read_data;
  logic [31:0] walk_held;
  logic        tag_full;
  logic [31:0] walk_entry;
  logic        clk_walk;
  logic        clk_key_request;

  // A tag leaves the FIFO only after its key has been scored, so after its
  // four beats left the key buffer. A free tag entry therefore also means
  // room for four beats, and no separate slot count is kept.
  assign walk_ready = (walk_phase != write_phase) | (write_rank > walk_rank);
  assign walk_read  = walk_ready
                    & !tag_full
                    & !walk_pending
                    & !key_request_valid
                    & !walk_conflict;

  tka_clock_gate u_cg_walk (
    .clk         (clk),
    .enable      (walk_read | head_start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_walk)
  );

  always_ff @(posedge clk_walk) begin
    if (!reset_n || head_start) begin
      walk_rank   <= 8'd0;
      walk_odd    <= 1'b0;
      walk_phase  <= 1'b0;
      walk_tokens <= 1'b0;
      walk_level  <= 3'd0;
    end else begin
      walk_odd <= !walk_odd;
      if (walk_odd) begin
        walk_rank <= walk_rank + 8'd1;
        if (walk_rank == 8'd255) begin
          walk_phase  <= !walk_phase;
          walk_level  <= walk_level + 3'd1;
          walk_tokens <= (walk_level == 3'd6);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_pending <= 1'b0;
    end else begin
      walk_pending <= walk_read;
    end
  end

  always_ff @(posedge clk) begin
    walk_pending_odd    <= walk_odd;
    walk_pending_buffer <= walk_buffer_odd;
    walk_pending_tokens <= walk_tokens;
  end

  // Take a level 7 survivor's odd token from its even one, held from the read
  assign walk_read_data = walk_pending_buffer ? rep_odd_read_data : rep_even_read_data;

  always_ff @(posedge clk_key_request) begin
    if (!walk_pending_odd) begin
      walk_held <= walk_read_data;
    end
  end

  assign walk_entry = (walk_pending_tokens & walk_pending_odd) ? {walk_held[31:17], 1'b1, walk_held[15:1], 1'b1}
                                                               : walk_read_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_request_valid <= 1'b0;
    end else begin
      key_request_valid <= walk_pending | (key_request_valid & !key_request_taken);
    end
  end

  tka_clock_gate u_cg_key_request (
    .clk         (clk),
    .enable      (walk_pending | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_key_request)
  );

  always_ff @(posedge clk_key_request) begin
    key_request_token <= walk_entry[15:0];
  end

  tka_tag_fifo #(
    .DEPTH (32),
    .WIDTH (16)
  ) u_tags (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (walk_pending),
    .push_data (walk_entry[31:16]),
    .pop       (tag_pop),
    .valid     (tag_valid),
    .full      (tag_full),
    .head      (tag_cand)
  );

`ifndef SYNTHESIS
  localparam logic [6:0] KEY_SLOTS = 7'd32;

  logic [3:0] survivor_level_seen;
  logic [7:0] survivor_rank_seen;
  logic [6:0] slots_used;

  always @(posedge clk) begin
    if (!reset_n) begin
      slots_used <= 7'd0;
    end else begin
      slots_used <= slots_used + 7'(walk_read) - 7'(key_slot_free);
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      survivor_level_seen <= LEVEL_IDLE;
      survivor_rank_seen  <= 8'd0;
    end else if (head_start) begin
      survivor_level_seen <= 4'd1;
      survivor_rank_seen  <= 8'd0;
    end else if (survivor_push) begin
      survivor_rank_seen <= survivor_rank_seen + 8'd1;
      if (survivor_rank_seen == 8'd255) begin
        survivor_level_seen <= survivor_level_seen + 4'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset_n) begin
      if (survivor_push) begin
        assert (survivor_level_seen >= 4'd1 && survivor_level_seen <= LEVEL_TOKENS)
          else $error("survivor outside rounds 1 to 7");
        assert (survivor_rank == survivor_rank_seen)
          else $error("survivor rank %0d, expected %0d", survivor_rank, survivor_rank_seen);
        assert (round == survivor_level_seen)
          else $error("survivor of round %0d arrived in round %0d", survivor_level_seen, round);
      end
      if (index_beat) begin
        assert (write_level < LEVEL_TOKENS) else $error("index beat without an index read");
        assert (!chunk_pop || chunk_held > 2'(readback_pending)) else $error("index beat ahead of its readback");
      end
      if (r_load && !axi_rid) begin
        assert (axi_rlast) else $error("index beat without RLAST");
      end
      assert (slots_used <= KEY_SLOTS) else $error("key reads hold %0d key buffer slots", slots_used);
    end
  end
`endif

endmodule
