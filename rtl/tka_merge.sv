// Merge engine and candidate banks

module tka_merge (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        head_start,
  input  logic        runs_ready,
  output logic        merge_release,
  output logic        run_a_offset,
  output logic        run_b_offset,
  output logic        run_a_shift,
  output logic        run_b_shift,
  input  logic [31:0] run_a_first,
  input  logic [31:0] run_a_second,
  input  logic [31:0] run_b_first,
  input  logic [31:0] run_b_second,
  output logic        survivor_valid,
  input  logic        survivor_ready,
  output logic [7:0]  survivor_rank,
  output logic [15:0] survivor_cand,
  output logic        round_done,
  input  logic        readback_valid,
  input  logic [7:0]  readback_rank,
  output logic [15:0] readback_cand,
  input  logic        readback_done
);

  // Ranking helpers
  // Keys are {score with its sign flipped, ~cand}, banks hold {score, cand}.
  function automatic logic ahead(input logic [31:0] key, input logic valid,
                                 input logic [31:0] other_key, input logic other_valid);
    return valid && (!other_valid || key > other_key);
  endfunction

  function automatic logic [31:0] bank_entry(input logic [31:0] key);
    return {~key[31], key[30:16], ~key[15:0]};
  endfunction

  logic        merge_active;
  logic [3:0]  merge_index;
  logic [2:0]  round_index;
  logic [8:0]  list_length;
  logic        list_held;
  logic [4:0]  count_a;
  logic [4:0]  count_b;
  logic [8:0]  list_left;
  logic [6:0]  step_index;
  logic [7:0]  read_left;
  logic [6:0]  read_address;
  logic        read_inflight;
  logic [2:0]  fifo_count;
  logic [63:0] fifo_slot [4];
  logic [31:0] out_key [2];
  logic [1:0]  out_pending;
  logic [6:0]  out_address;
  logic        out_final;
  logic        out_pair;
  logic        readback_parity;
  logic [31:0] bank_read_data [4];
  logic        merge_end;

  // Pair roles
  // Merges alternate between the two pairs. Sixteen merges a round keep the
  // final list in pair 0, the pair that readbacks address.
  logic final_merge;
  logic write_pair;
  logic read_pair;

  assign final_merge = merge_index == 4'd15;
  assign write_pair  = !merge_index[0];
  assign read_pair   = merge_index[0];

  // List heads
  logic        list_offset;
  logic        list_valid0;
  logic        list_valid1;
  logic [31:0] list_first;
  logic [31:0] list_second;

  assign list_offset = list_left[0];
  assign list_valid0 = list_left != 9'd0;
  assign list_valid1 = list_left[8:1] != 8'd0;
  assign list_first  = list_offset ? fifo_slot[0][63:32] : fifo_slot[0][31:0];
  assign list_second = list_offset ? fifo_slot[1][31:0] : fifo_slot[0][63:32];

  // Run heads
  logic run_a_valid0;
  logic run_a_valid1;
  logic run_b_valid0;
  logic run_b_valid1;

  assign run_a_offset = count_a[0];
  assign run_b_offset = count_b[0];
  assign run_a_valid0 = !count_a[4];
  assign run_a_valid1 = !count_a[4] && count_a[3:0] != 4'd15;
  assign run_b_valid0 = !count_b[4];
  assign run_b_valid1 = !count_b[4] && count_b[3:0] != 4'd15;

  // Compare registered heads
  logic list_a;
  logic list_b;
  logic a_b;
  logic second_list_a;
  logic second_list_b;
  logic list_second_a;
  logic second_a_b;
  logic list_second_b;
  logic a_second_b;

  assign list_a        = ahead(list_first, list_valid0, run_a_first, run_a_valid0);
  assign list_b        = ahead(list_first, list_valid0, run_b_first, run_b_valid0);
  assign a_b           = ahead(run_a_first, run_a_valid0, run_b_first, run_b_valid0);
  assign second_list_a = ahead(list_second, list_valid1, run_a_first, run_a_valid0);
  assign second_list_b = ahead(list_second, list_valid1, run_b_first, run_b_valid0);
  assign list_second_a = ahead(list_first, list_valid0, run_a_second, run_a_valid1);
  assign second_a_b    = ahead(run_a_second, run_a_valid1, run_b_first, run_b_valid0);
  assign list_second_b = ahead(list_first, list_valid0, run_b_second, run_b_valid1);
  assign a_second_b    = ahead(run_a_first, run_a_valid0, run_b_second, run_b_valid1);

  // Pick the two best heads
  logic       first_list;
  logic       first_a;
  logic       first_b;
  logic       second_list;
  logic       second_a;
  logic       second_b;
  logic [1:0] take_list;
  logic [1:0] take_a;
  logic [1:0] take_b;

  assign first_list = list_a && list_b;
  assign first_a    = !list_a && a_b;
  assign first_b    = !list_b && !a_b;

  assign second_list = (first_list && second_list_a && second_list_b)
                    || (first_a && list_second_a && list_b)
                    || (first_b && list_a && list_second_b);
  assign second_a    = (first_list && !second_list_a && a_b)
                    || (first_a && !list_second_a && second_a_b)
                    || (first_b && !list_a && a_second_b);
  assign second_b    = (first_list && !second_list_b && !a_b)
                    || (first_a && !list_b && !second_a_b)
                    || (first_b && !list_second_b && !a_second_b);

  assign take_list = {first_list && second_list, first_list ^ second_list};
  assign take_a    = {first_a && second_a, first_a ^ second_a};
  assign take_b    = {first_b && second_b, first_b ^ second_b};

  logic [31:0] pick_first;
  logic [31:0] pick_second;

  assign pick_first  = first_list ? list_first : (first_a ? run_a_first : run_b_first);
  assign pick_second = second_list ? (first_list ? list_second : list_first)
                     : second_a ? (first_a ? run_a_second : run_a_first)
                     : (first_b ? run_b_second : run_b_first);

  // Drain the output pair
  // Readbacks own their bank for the cycle. In the final merge each entry
  // also moves into the survivor register as it is written, one a cycle, so
  // a readback of its rank always finds it in the bank.
  logic [1:0] readback_hit;
  logic       survivor_free;
  logic [1:0] leave;
  logic       out_free;

  assign readback_hit[0] = readback_valid && !out_pair && !readback_rank[0];
  assign readback_hit[1] = readback_valid && !out_pair && readback_rank[0];
  assign survivor_free   = !survivor_valid || survivor_ready;

  assign leave[0] = out_pending[0] && !readback_hit[0] && (!out_final || survivor_free);
  assign leave[1] = out_pending[1] && !readback_hit[1]
                 && (!out_final || (survivor_free && !out_pending[0]));
  assign out_free = (!out_pending[0] || leave[0]) && (!out_pending[1] || leave[1]);

  // Start and step
  logic       heads_ready;
  logic       start;
  logic       step;
  logic       last_step;
  logic [8:0] step_limit;
  logic [6:0] last_index;
  logic       list_pop;

  assign heads_ready = !list_valid0 || fifo_count != 3'd0;
  assign start = !merge_active && runs_ready && out_pending == 2'b00 && !(list_held && !write_pair);
  assign step  = merge_active && heads_ready && out_free;

  assign step_limit = {1'b0, list_length[8:1]} + 9'd15;
  assign last_index = step_limit[8:7] != 2'b00 ? 7'd127 : step_limit[6:0];
  assign last_step  = step && step_index == last_index;

  assign list_pop      = take_list[1] || (list_offset && take_list[0]);
  assign run_a_shift   = step && (take_a[1] || (count_a[0] && take_a[0]));
  assign run_b_shift   = step && (take_b[1] || (count_b[0] && take_b[0]));
  assign merge_release = merge_end;

  // Track the active merge
  always_ff @(posedge clk) begin
    if (!reset_n || head_start) begin
      merge_active <= 1'b0;
      merge_end    <= 1'b0;
    end else begin
      merge_active <= start || (merge_active && !last_step);
      merge_end    <= last_step;
    end
  end

  // Sequence merges and rounds
  // These registers move a cycle after the last step, to keep the readback
  // and survivor inputs off their paths. The next merge cannot start before
  // then, because the last output pair is still pending.
  // The final list of rounds 1 to 6 is read back during the next round, so
  // it is held until readback_done. Rounds 7 and 8 have no readbacks.
  logic clk_sequence;

  tka_clock_gate u_cg_sequence (
    .clk         (clk),
    .enable      (merge_end | head_start | readback_done | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_sequence)
  );

  always_ff @(posedge clk_sequence) begin
    if (!reset_n || head_start) begin
      merge_index <= '0;
      round_index <= '0;
      list_length <= '0;
      list_held   <= 1'b0;
    end else begin
      if (merge_end) begin
        merge_index <= merge_index + 4'd1;
        if (final_merge) begin
          round_index <= round_index + 3'd1;
          list_length <= '0;
          list_held   <= round_index <= 3'd5;
        end else begin
          list_length <= list_length[8] || list_length[7:5] == 3'b111 ? 9'd256 : list_length + 9'd32;
        end
      end
      if (readback_done) begin
        list_held <= 1'b0;
      end
    end
  end

  // Advance the heads
  logic clk_step;

  tka_clock_gate u_cg_step (
    .clk         (clk),
    .enable      (start | step | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_step)
  );

  always_ff @(posedge clk_step) begin
    if (!reset_n) begin
      count_a    <= '0;
      count_b    <= '0;
      list_left  <= '0;
      step_index <= '0;
    end else if (start) begin
      count_a    <= '0;
      count_b    <= '0;
      list_left  <= list_length;
      step_index <= '0;
    end else begin
      count_a    <= count_a + {3'd0, take_a};
      count_b    <= count_b + {3'd0, take_b};
      list_left  <= list_left - {7'd0, take_list};
      step_index <= step_index + 7'd1;
    end
  end

  // Prefetch the list
  // A pair is read only when the FIFO has room for it even if nothing is
  // taken meanwhile, because the take decision comes too late for the bank.
  // This keeps a second pair queued whenever the list head sits at an odd
  // rank, so only the first head needs a check. No readback can meet a list
  // read, because a merge that reads pair 0 starts after readback_done.
  logic read_issue;
  logic arrive;
  logic clk_read;

  assign read_issue = merge_active && read_left != 8'd0
                   && ({1'b0, fifo_count} + {3'd0, read_inflight}) <= 4'd3;
  assign arrive = read_inflight;

  tka_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (start | read_issue | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_read)
  );

  always_ff @(posedge clk_read) begin
    if (!reset_n) begin
      read_left    <= '0;
      read_address <= '0;
    end else if (start) begin
      read_left    <= list_length[8:1];
      read_address <= '0;
    end else begin
      read_left    <= read_left - 8'd1;
      read_address <= read_address + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= read_issue;
    end
  end

  // Queue list pairs
  logic        fifo_pop;
  logic [2:0]  fifo_next;
  logic [63:0] arrival;
  logic        clk_fifo_count;

  assign fifo_pop  = step && list_pop;
  assign fifo_next = fifo_count - {2'd0, fifo_pop} + {2'd0, arrive};
  assign arrival   = read_pair ? {bank_entry(bank_read_data[3]), bank_entry(bank_read_data[2])}
                               : {bank_entry(bank_read_data[1]), bank_entry(bank_read_data[0])};

  tka_clock_gate u_cg_fifo_count (
    .clk         (clk),
    .enable      (start | fifo_pop | arrive | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_fifo_count)
  );

  always_ff @(posedge clk_fifo_count) begin
    if (!reset_n || start) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_next;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic [63:0] pair;
    logic        clk_slot;
    logic        shift_in;

    if (slot < 3) begin : g_shift
      assign shift_in = fifo_pop && fifo_count > slot + 1;
    end else begin : g_last
      assign shift_in = 1'b0;
    end

    tka_clock_gate u_cg_slot (
      .clk         (clk),
      .enable      (fifo_pop | (arrive && fifo_count == slot) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      if (shift_in) begin
        pair <= fifo_slot[(slot + 1) % 4];
      end else begin
        pair <= arrival;
      end
    end

    assign fifo_slot[slot] = pair;
  end

  // Register the output pair
  logic clk_out;
  logic clk_pending;

  tka_clock_gate u_cg_out (
    .clk         (clk),
    .enable      (step | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    out_key[0]  <= pick_first;
    out_key[1]  <= pick_second;
    out_address <= step_index;
    out_final   <= final_merge;
    out_pair    <= write_pair;
  end

  tka_clock_gate u_cg_pending (
    .clk         (clk),
    .enable      (step | leave[0] | leave[1] | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_pending)
  );

  always_ff @(posedge clk_pending) begin
    if (!reset_n) begin
      out_pending <= 2'b00;
    end else if (step) begin
      out_pending <= 2'b11;
    end else begin
      out_pending <= out_pending & ~leave;
    end
  end

  // Stream survivors
  logic survivor_load;
  logic clk_survivor;

  assign survivor_load = out_final && leave != 2'b00;

  tka_clock_gate u_cg_survivor (
    .clk         (clk),
    .enable      (survivor_load | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_survivor)
  );

  always_ff @(posedge clk_survivor) begin
    survivor_rank <= {out_address, leave[1]};
    survivor_cand <= leave[1] ? ~out_key[1][15:0] : ~out_key[0][15:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      survivor_valid <= 1'b0;
      round_done     <= 1'b0;
    end else begin
      survivor_valid <= survivor_load || (survivor_valid && !survivor_ready);
      round_done     <= survivor_valid && survivor_ready && survivor_rank == 8'd255;
    end
  end

  // Read back the final list
  always_ff @(posedge clk) begin
    if (readback_valid) begin
      readback_parity <= readback_rank[0];
    end
  end

  assign readback_cand = readback_parity ? bank_read_data[1][15:0] : bank_read_data[0][15:0];

  // Candidate banks
  // Bank 2p holds the even ranks of pair p and bank 2p + 1 the odd ranks.
  logic [3:0] bank_readback;
  logic [3:0] bank_list_read;
  logic [3:0] bank_write;
  logic [3:0] bank_overlap;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int PAIR   = bank / 2;
    localparam int PARITY = bank % 2;

    logic [7:0] address;

    assign bank_readback[bank]  = readback_valid && PAIR == 0 && readback_rank[0] == 1'(PARITY);
    assign bank_list_read[bank] = read_issue && read_pair == 1'(PAIR);
    assign bank_write[bank]     = leave[PARITY] && out_pair == 1'(PAIR);
    assign bank_overlap[bank]   = (bank_readback[bank] && bank_list_read[bank])
                               || (bank_readback[bank] && bank_write[bank])
                               || (bank_list_read[bank] && bank_write[bank]);

    assign address = bank_readback[bank] ? {1'b0, readback_rank[7:1]}
                   : bank_list_read[bank] ? {1'b0, read_address}
                   : {1'b0, out_address};

    tka_sram_256x32 u_bank (
      .clk        (clk),
      .enable     (bank_readback[bank] | bank_list_read[bank] | bank_write[bank]),
      .write      (bank_write[bank]),
      .address    (address),
      .write_data (bank_entry(out_key[PARITY])),
      .read_data  (bank_read_data[bank])
    );
  end

  // Check bank and list use
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (bank_overlap == 4'b0000)
        else $error("candidate bank accessed twice in one cycle (%b)", bank_overlap);
      assert (!(start && read_inflight))
        else $error("merge started with a list read in flight");
      assert (!(arrive && !fifo_pop && fifo_count == 3'd4))
        else $error("list pair arrived at a full queue");
      assert (!(merge_active && list_valid1 && list_offset && fifo_count < 3'd2))
        else $error("second list head missing");
      assert (!(merge_active && head_start))
        else $error("head_start during a merge");
    end
  end

endmodule
