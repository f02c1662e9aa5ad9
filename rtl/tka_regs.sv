// APB registers and clock-domain crossings

module tka_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        main_reset_n,
  input  logic        main_port_reset_n,

  output logic        cfg_enable,
  output logic [3:0]  cfg_shift,

  input  logic        status_busy,
  input  logic        status_index_error,
  input  logic        status_read_error,
  input  logic [31:0] heads_count,
  output logic        clear_index_error,
  output logic        clear_read_error
);

  localparam logic [31:0] ID_VALUE = 32'h544B_4101;

  // APB reset
  logic apb_port_reset_n;
  logic apb_reset_n;

  tka_reset_sync u_apb_reset (
    .clk          (pclk),
    .reset_in_n   (presetn),
    .port_reset_n (apb_port_reset_n),
    .reset_n      (apb_reset_n)
  );

  // Synchronizers into the APB domain
  logic main_active_p;
  logic config_ack_p;
  logic status_ack_p;

  tka_sync u_sync_main_reset (
    .clk      (pclk),
    .async_in (main_port_reset_n),
    .sync_out (main_active_p)
  );

  logic config_ack;
  logic status_ack;

  tka_sync u_sync_config_ack (
    .clk      (pclk),
    .async_in (config_ack),
    .sync_out (config_ack_p)
  );

  tka_sync u_sync_status_ack (
    .clk      (pclk),
    .async_in (status_ack),
    .sync_out (status_ack_p)
  );

  // APB inputs
  logic        psel_reg;
  logic        penable_reg;
  logic        pwrite_reg;
  logic [11:0] paddr_reg;
  logic [3:0]  pwdata_reg;
  logic        clk_apb_in;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      psel_reg    <= 1'b0;
      penable_reg <= 1'b0;
    end else begin
      psel_reg    <= apb_psel;
      penable_reg <= apb_penable;
    end
  end

  tka_clock_gate u_cg_apb_in (
    .clk         (pclk),
    .enable      (apb_psel || !apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_apb_in)
  );

  always_ff @(posedge clk_apb_in) begin
    pwrite_reg <= apb_pwrite;
    paddr_reg  <= apb_paddr;
    pwdata_reg <= apb_pwdata[3:0];
  end

  // Decode the access phase once per transfer
  logic answered;
  logic access;
  logic hit_ctrl;
  logic hit_shift;
  logic hit_status;
  logic hit_heads;
  logic hit_id;
  logic unmapped;

  assign access     = psel_reg && penable_reg && !answered;
  assign hit_ctrl   = paddr_reg == 12'h000;
  assign hit_shift  = paddr_reg == 12'h004;
  assign hit_status = paddr_reg == 12'h008;
  assign hit_heads  = paddr_reg == 12'h00C;
  assign hit_id     = paddr_reg == 12'h010;
  assign unmapped   = !(hit_ctrl || hit_shift || hit_status || hit_heads || hit_id);

  // Transfer state: waiting for the config word or for the main domain's answer
  logic config_wait;
  logic status_wait;
  logic config_done;
  logic status_done;
  logic start;
  logic start_config;
  logic start_status;
  logic finish_now;

  assign start        = access && !config_wait && !status_wait;
  assign start_config = start && pwrite_reg && (hit_ctrl || hit_shift);
  assign start_status = start && (hit_status || (hit_heads && !pwrite_reg));
  assign finish_now   = start && (!(start_config || start_status) || !main_active_p);

  // CTRL and SHIFT
  logic       ctrl_enable;
  logic [3:0] shift_value;
  logic       clk_config;

  tka_clock_gate u_cg_config (
    .clk         (pclk),
    .enable      (start_config || !apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_config)
  );

  always_ff @(posedge clk_config) begin
    if (!apb_reset_n) begin
      ctrl_enable <= 1'b0;
      shift_value <= 4'd0;
    end else if (hit_ctrl) begin
      ctrl_enable <= pwdata_reg[0];
    end else begin
      shift_value <= pwdata_reg[3:0];
    end
  end

  // Config word handshake, four-phase. The word is held from the request
  // until the acknowledge has been seen low again.
  logic       config_request;
  logic       config_pending;
  logic       config_current;
  logic       config_launch;
  logic [4:0] config_word;
  logic       clk_config_word;

  assign config_launch = config_pending && !config_request && !config_ack_p && main_active_p && !start_config;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
      config_current <= 1'b0;
    end else begin
      if (!main_active_p) begin
        config_request <= 1'b0;
        config_pending <= 1'b1;
      end else if (config_launch) begin
        config_request <= 1'b1;
        config_pending <= 1'b0;
      end else if (config_request && config_ack_p) begin
        config_request <= 1'b0;
      end
      if (start_config) begin
        config_pending <= 1'b1;
        config_current <= 1'b0;
      end else if (config_launch) begin
        config_current <= 1'b1;
      end
    end
  end

  tka_clock_gate u_cg_config_word (
    .clk         (pclk),
    .enable      (config_launch),
    .test_enable (scan_en),
    .gated_clk   (clk_config_word)
  );

  always_ff @(posedge clk_config_word) begin
    config_word <= {ctrl_enable, shift_value};
  end

  // A write to CTRL or SHIFT completes once the main domain holds its word,
  // or at once while the main domain is in reset.
  assign config_done = config_wait && (!main_active_p || (config_current && config_request && config_ack_p));

  // Status handshake, four-phase: a read takes a snapshot of STATUS and
  // HEADS, a write clears the error bits named in its data.
  logic        status_request;
  logic        status_start_pending;
  logic [1:0]  status_clear;
  logic        status_launch;
  logic        clk_status_clear;
  logic [34:0] snapshot;

  assign status_launch = status_start_pending && !status_request && !status_ack_p && main_active_p;
  assign status_done   = status_wait && (!main_active_p || (status_request && status_ack_p));

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      status_request       <= 1'b0;
      status_start_pending <= 1'b0;
    end else begin
      if (!main_active_p || status_done) begin
        status_request <= 1'b0;
      end else if (status_launch) begin
        status_request <= 1'b1;
      end
      if (start_status && main_active_p) begin
        status_start_pending <= 1'b1;
      end else if (status_launch || status_done) begin
        status_start_pending <= 1'b0;
      end
    end
  end

  tka_clock_gate u_cg_status_clear (
    .clk         (pclk),
    .enable      (start_status || !apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_status_clear)
  );

  always_ff @(posedge clk_status_clear) begin
    if (!apb_reset_n) begin
      status_clear <= 2'b00;
    end else begin
      status_clear <= pwrite_reg ? {pwdata_reg[2], pwdata_reg[1]} : 2'b00;
    end
  end

  // Response
  logic        pready_reg;
  logic [31:0] read_value;
  logic        read_error;
  logic        respond;
  logic        clk_response;

  assign respond = finish_now || config_done || status_done;

  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (unmapped) begin
      read_error = 1'b1;
    end else if (pwrite_reg) begin
      read_value = 32'd0;
    end else if (hit_ctrl) begin
      read_value = {31'd0, ctrl_enable};
    end else if (hit_shift) begin
      read_value = {28'd0, shift_value};
    end else if (hit_id) begin
      read_value = ID_VALUE;
    end else if (main_active_p && status_request && status_ack_p) begin
      read_value = hit_status ? {29'd0, snapshot[34:32]} : snapshot[31:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pready_reg  <= 1'b0;
      answered    <= 1'b0;
      config_wait <= 1'b0;
      status_wait <= 1'b0;
    end else begin
      pready_reg <= respond;
      if (respond) begin
        answered <= 1'b1;
      end else if (!penable_reg) begin
        answered <= 1'b0;
      end
      if (start_config && main_active_p) begin
        config_wait <= 1'b1;
      end else if (config_done) begin
        config_wait <= 1'b0;
      end
      if (start_status && main_active_p) begin
        status_wait <= 1'b1;
      end else if (status_done) begin
        status_wait <= 1'b0;
      end
    end
  end

  tka_clock_gate u_cg_response (
    .clk         (pclk),
    .enable      (respond || !apb_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    if (!apb_reset_n) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata  <= read_value;
      apb_pslverr <= read_error;
    end
  end

  assign apb_pready = pready_reg && apb_port_reset_n;

  // Synchronizers into the main domain
  logic apb_active_m;
  logic config_request_m;
  logic status_request_m;

  tka_sync u_sync_apb_reset (
    .clk      (clk),
    .async_in (apb_port_reset_n),
    .sync_out (apb_active_m)
  );

  tka_sync u_sync_config_request (
    .clk      (clk),
    .async_in (config_request),
    .sync_out (config_request_m)
  );

  tka_sync u_sync_status_request (
    .clk      (clk),
    .async_in (status_request),
    .sync_out (status_request_m)
  );

  // Main copy of the config word, invalid from either reset until the
  // APB domain sends it again
  logic       config_valid;
  logic       config_capture;
  logic [4:0] config_main;
  logic       clk_config_main;

  assign config_capture = config_request_m && !config_ack && apb_active_m;

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      config_ack   <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      if (!apb_active_m) begin
        config_ack   <= 1'b0;
        config_valid <= 1'b0;
      end else if (config_capture) begin
        config_ack   <= 1'b1;
        config_valid <= 1'b1;
      end else if (!config_request_m) begin
        config_ack <= 1'b0;
      end
    end
  end

  tka_clock_gate u_cg_config_main (
    .clk         (clk),
    .enable      (config_capture || !main_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_config_main)
  );

  always_ff @(posedge clk_config_main) begin
    if (!main_reset_n) begin
      config_main <= 5'd0;
    end else begin
      config_main <= config_word;
    end
  end

  assign cfg_enable = config_valid && config_main[4];
  assign cfg_shift  = config_main[3:0];

  // Snapshot and clear in the main domain
  logic status_capture;
  logic clk_snapshot;

  assign status_capture = status_request_m && !status_ack && main_reset_n;

  always_ff @(posedge clk) begin
    if (!main_reset_n) begin
      status_ack        <= 1'b0;
      clear_index_error <= 1'b0;
      clear_read_error  <= 1'b0;
    end else begin
      clear_index_error <= status_capture && status_clear[0];
      clear_read_error  <= status_capture && status_clear[1];
      if (status_capture) begin
        status_ack <= 1'b1;
      end else if (!status_request_m) begin
        status_ack <= 1'b0;
      end
    end
  end

  // The snapshot has no reset and never loads during the main reset, so
  // that it stays stable under an acknowledge that the APB domain may still
  // see after a main reset.
  tka_clock_gate u_cg_snapshot (
    .clk         (clk),
    .enable      (status_capture),
    .test_enable (scan_en),
    .gated_clk   (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    snapshot <= {status_read_error, status_index_error, status_busy, heads_count};
  end

endmodule
