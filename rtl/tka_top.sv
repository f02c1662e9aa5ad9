// Top-k attention selection engine

module tka_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic [255:0] q_data,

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

  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_data,
  output logic         res_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Main reset
  logic main_port_reset_n;
  logic reset_n;

  tka_reset_sync u_main_reset (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .port_reset_n (main_port_reset_n),
    .reset_n      (reset_n)
  );

  // Registers and crossings
  logic        cfg_enable;
  logic [3:0]  cfg_shift;
  logic        status_busy;
  logic        status_index_error;
  logic        status_read_error;
  logic [31:0] heads_count;
  logic        clear_index_error;
  logic        clear_read_error;

  tka_regs u_regs (
    .pclk               (pclk),
    .presetn            (presetn),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .main_reset_n       (reset_n),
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

  // Round controller
  logic [39:7]  key_base;
  logic [39:5]  index_base;
  logic [3:0]   shift;
  logic         query_write;
  logic [1:0]   query_beat;
  logic [255:0] query_data;
  logic         head_start;
  logic [3:0]   round;
  logic         round_done;
  logic         survivor_valid;
  logic         survivor_ready;
  logic [7:0]   survivor_rank;
  logic [15:0]  survivor_cand;
  logic         gather_survivor_valid;
  logic         gather_survivor_ready;
  logic [7:0]   gather_survivor_rank;
  logic [15:0]  gather_survivor_cand;
  logic         index_error_event;
  logic         read_error_event;

  tka_round u_round (
    .clk                   (clk),
    .reset_n               (reset_n),
    .port_reset_n          (main_port_reset_n),
    .scan_en               (scan_en),
    .q_valid               (q_valid),
    .q_ready               (q_ready),
    .q_data                (q_data),
    .cfg_enable            (cfg_enable),
    .cfg_shift             (cfg_shift),
    .key_base              (key_base),
    .index_base            (index_base),
    .shift                 (shift),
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

  // Gather engine
  logic         gather_arvalid;
  logic         gather_rready;
  logic         readback_valid;
  logic [7:0]   readback_rank;
  logic [15:0]  readback_cand;
  logic         readback_done;
  logic         key_beat_valid;
  logic [255:0] key_beat_data;
  logic         key_slot_free;
  logic         tag_valid;
  logic [15:0]  tag_cand;
  logic         tag_pop;

  tka_gather u_gather (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .axi_arvalid       (gather_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (gather_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .key_base          (key_base),
    .index_base        (index_base),
    .round             (round),
    .head_start        (head_start),
    .survivor_valid    (gather_survivor_valid),
    .survivor_ready    (gather_survivor_ready),
    .survivor_rank     (gather_survivor_rank),
    .survivor_cand     (gather_survivor_cand),
    .readback_valid    (readback_valid),
    .readback_rank     (readback_rank),
    .readback_cand     (readback_cand),
    .readback_done     (readback_done),
    .key_beat_valid    (key_beat_valid),
    .key_beat_data     (key_beat_data),
    .key_slot_free     (key_slot_free),
    .tag_valid         (tag_valid),
    .tag_cand          (tag_cand),
    .tag_pop           (tag_pop),
    .index_error_event (index_error_event),
    .read_error_event  (read_error_event)
  );

  // Mask the AXI handshakes from the moment rst_n asserts
  assign axi_arvalid = gather_arvalid && main_port_reset_n;
  assign axi_rready  = gather_rready && main_port_reset_n;

  // Key buffer
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_ready;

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

  // Score array
  logic        group_grant;
  logic        group_start;
  logic        score_valid;
  logic [15:0] score;
  logic [15:0] score_cand;

  tka_score u_score (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .query_write (query_write),
    .query_beat  (query_beat),
    .query_data  (query_data),
    .shift       (shift),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_ready  (beat_ready),
    .group_grant (group_grant),
    .group_start (group_start),
    .tag_valid   (tag_valid),
    .tag_cand    (tag_cand),
    .tag_pop     (tag_pop),
    .score_valid (score_valid),
    .score       (score),
    .score_cand  (score_cand)
  );

  // Selection unit
  tka_select u_select (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .score_valid    (score_valid),
    .score          (score),
    .score_cand     (score_cand),
    .group_start    (group_start),
    .group_grant    (group_grant),
    .head_start     (head_start),
    .round          (round),
    .round_done     (round_done),
    .survivor_valid (survivor_valid),
    .survivor_ready (survivor_ready),
    .survivor_rank  (survivor_rank),
    .survivor_cand  (survivor_cand),
    .readback_valid (readback_valid),
    .readback_rank  (readback_rank),
    .readback_cand  (readback_cand),
    .readback_done  (readback_done)
  );

endmodule
