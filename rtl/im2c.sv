module im2c (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        presetn,
  input  logic [15:0] tx_i,
  input  logic [15:0] tx_q,
  input  logic        tx_valid,
  input  logic [15:0] rx_in_i,
  input  logic [15:0] rx_in_q,
  input  logic        rx_in_valid,
  output logic [15:0] rx_out_i,
  output logic [15:0] rx_out_q,
  output logic        rx_out_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int NLMS_TAPS = 8;

  // clocks
  logic clk_core;
  logic pclk_root;
  logic switch_rst_n;
  logic core_stop_hold_n;
  logic clk_sel;
  logic enable_a;
  logic enable_b;
  logic active_a;
  logic active_b;

  // resets
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic core_rst;
  logic core_data_rst;
  logic apb_rst_core_sync_n;
  logic apb_rst_core;
  logic apb_data_rst_core;
  logic core_handshake_rst;
  logic core_handshake_data_rst;
  logic apb_rst_sync_n;
  logic apb_rst;
  logic core_rst_pclk_sync_n;
  logic core_rst_pclk;
  logic switch_rst_pclk_sync_n;
  logic clk_sel_rst;
  logic pclk_handshake_rst;

  // configuration and status
  im2c_pkg::config_t config_bundle;
  im2c_pkg::config_t shadow;
  logic              cfg_load;
  logic              update_start;
  logic              update_pending;
  logic              capture_request;
  logic              capture_pending;
  logic              capture_refused;
  logic              capture_accepted;
  logic              capture_start;
  logic [15:0]       tx_overrun_count;
  logic [15:0]       rx_overrun_count;
  logic              capture_done_pclk;
  logic              capture_busy_pclk;
  logic [17:0]       tll_delay_pclk;

  // core accesses
  logic        core_start;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        core_abandoned;
  logic        tap_req;
  logic        tap_write;
  logic [3:0]  tap_index;
  logic        tap_imag;
  logic [19:0] tap_wdata;
  logic        tap_ack;
  logic [19:0] tap_rdata;
  logic        tap_error;
  logic        cap_req;
  logic [10:0] cap_index;
  logic        cap_word;
  logic        cap_ack;
  logic [31:0] cap_rdata;

  // data path
  logic signed [15:0] ref_i;
  logic signed [15:0] ref_q;
  logic               ref_valid;
  logic               tx_overrun;
  logic        [17:0] env;
  logic               env_valid;
  logic signed [17:0] mix_i;
  logic signed [17:0] mix_q;
  logic               mix_valid;
  logic signed [17:0] dec_i;
  logic signed [17:0] dec_q;
  logic               dec_valid;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic               x_valid;
  logic        [17:0] tll_delay;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [15:0] e_i;
  logic signed [15:0] e_q;
  logic               rx_start;
  logic               rx_overrun;
  logic               frame_idle_or_e7;
  logic        [15:0] pair_ref_i;
  logic        [15:0] pair_ref_q;
  logic        [15:0] pair_res_i;
  logic        [15:0] pair_res_q;
  logic               pair_valid;
  logic               capture_done;
  logic               capture_busy;
  logic signed [15:0] detector_error_i;
  logic signed [15:0] detector_error_q;
  logic signed [19:0] detector_weight_i;
  logic signed [19:0] detector_weight_q;
  logic signed [16:0] detector_slope_i;
  logic signed [16:0] detector_slope_q;
  logic               detector_valid;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // clock switch, test multiplexers
  assign switch_rst_n = core_rst_n | presetn;
  assign core_stop_hold_n = switch_rst_n | test_mode;

  im2c_clk_mux u_clk_mux (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .switch_rst_n (switch_rst_n),
    .select_b     (clk_sel),
    .clk_core     (clk_core),
    .pclk_root    (pclk_root),
    .enable_a     (enable_a),
    .enable_b     (enable_b)
  );

  im2c_sync u_active_a_sync (
    .clk      (pclk_root),
    .data_in  (enable_a),
    .data_out (active_a)
  );

  im2c_sync u_active_b_sync (
    .clk      (pclk_root),
    .data_in  (enable_b),
    .data_out (active_b)
  );

  // core reset in clk_core
  im2c_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_sync_n)
  );

  im2c_reset_retime_hold u_core_reset_retime (
    .clk        (clk_core),
    .hold_n     (core_stop_hold_n),
    .rst_sync_n (core_rst_sync_n),
    .rst        (core_rst),
    .data_rst   (core_data_rst)
  );

  // apb reset carried into clk_core
  im2c_reset_sync u_apb_reset_sync_core (
    .clk         (clk_core),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_core_sync_n)
  );

  im2c_reset_retime_hold u_apb_reset_retime_core (
    .clk        (clk_core),
    .hold_n     (core_stop_hold_n),
    .rst_sync_n (apb_rst_core_sync_n),
    .rst        (apb_rst_core),
    .data_rst   (apb_data_rst_core)
  );

  assign core_handshake_rst = core_rst | apb_rst_core;
  assign core_handshake_data_rst = core_data_rst | apb_data_rst_core;

  // apb reset in pclk
  im2c_reset_sync u_apb_reset_sync (
    .clk         (pclk_root),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_sync_n)
  );

  im2c_reset_retime u_apb_reset_retime (
    .clk        (pclk_root),
    .rst_sync_n (apb_rst_sync_n),
    .rst        (apb_rst)
  );

  // core reset carried into pclk
  im2c_reset_sync u_core_reset_sync_pclk (
    .clk         (pclk_root),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_pclk_sync_n)
  );

  im2c_reset_retime u_core_reset_retime_pclk (
    .clk        (pclk_root),
    .rst_sync_n (core_rst_pclk_sync_n),
    .rst        (core_rst_pclk)
  );

  assign pclk_handshake_rst = apb_rst | core_rst_pclk;

  // both resets, for CLK_SEL
  im2c_reset_sync u_switch_reset_sync_pclk (
    .clk         (pclk_root),
    .rst_async_n (switch_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (switch_rst_pclk_sync_n)
  );

  im2c_reset_retime u_switch_reset_retime_pclk (
    .clk        (pclk_root),
    .rst_sync_n (switch_rst_pclk_sync_n),
    .rst        (clk_sel_rst)
  );

  // apb registers
  im2c_apb_regs #(
    .NLMS_TAPS (NLMS_TAPS)
  ) u_apb_regs (
    .clk              (pclk_root),
    .rst              (apb_rst),
    .clk_sel_rst      (clk_sel_rst),
    .core_reset       (pclk_handshake_rst),
    .paddr            (apb_paddr[15:2]),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .pwdata           (apb_pwdata[23:0]),
    .pstrb            (apb_pstrb),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .clk_sel          (clk_sel),
    .active_a         (active_a),
    .active_b         (active_b),
    .config_bundle    (config_bundle),
    .update_start     (update_start),
    .update_pending   (update_pending),
    .capture_request  (capture_request),
    .capture_pending  (capture_pending),
    .capture_refused  (capture_refused),
    .capture_done     (capture_done_pclk),
    .capture_busy     (capture_busy_pclk),
    .tx_overrun_count (tx_overrun_count),
    .rx_overrun_count (rx_overrun_count),
    .tll_delay        (tll_delay_pclk),
    .core_start       (core_start),
    .core_done        (core_done),
    .core_error       (core_error),
    .core_rdata       (core_rdata),
    .core_abandoned   (core_abandoned)
  );

  // crossings
  im2c_config_cdc #(
    .NLMS_TAPS (NLMS_TAPS)
  ) u_config_cdc (
    .pclk                    (pclk_root),
    .pclk_handshake_rst      (pclk_handshake_rst),
    .config_bundle           (config_bundle),
    .update_start            (update_start),
    .update_pending          (update_pending),
    .capture_request         (capture_request),
    .capture_pending         (capture_pending),
    .capture_refused         (capture_refused),
    .capture_accepted        (capture_accepted),
    .clk                     (clk_core),
    .rst                     (core_rst),
    .data_rst                (core_data_rst),
    .core_handshake_rst      (core_handshake_rst),
    .core_handshake_data_rst (core_handshake_data_rst),
    .frame_idle_or_e7        (frame_idle_or_e7),
    .capture_busy            (capture_busy),
    .shadow                  (shadow),
    .cfg_load                (cfg_load),
    .capture_start           (capture_start)
  );

  im2c_status_cdc u_status_cdc (
    .clk                (clk_core),
    .data_rst           (core_data_rst),
    .core_handshake_rst (core_handshake_rst),
    .tx_overrun         (tx_overrun),
    .rx_overrun         (rx_overrun),
    .capture_start      (capture_start),
    .capture_done       (capture_done),
    .capture_busy       (capture_busy),
    .tll_delay          (tll_delay),
    .pclk               (pclk_root),
    .pclk_handshake_rst (pclk_handshake_rst),
    .capture_accepted   (capture_accepted),
    .tx_overrun_count   (tx_overrun_count),
    .rx_overrun_count   (rx_overrun_count),
    .capture_done_pclk  (capture_done_pclk),
    .capture_busy_pclk  (capture_busy_pclk),
    .tll_delay_pclk     (tll_delay_pclk)
  );

  im2c_core_access #(
    .NLMS_TAPS (NLMS_TAPS)
  ) u_core_access (
    .pclk               (pclk_root),
    .pclk_rst           (apb_rst),
    .pclk_handshake_rst (pclk_handshake_rst),
    .branch_active      (active_a | active_b),
    .start              (core_start),
    .write              (apb_pwrite),
    .address            (apb_paddr[14:2]),
    .wdata              (apb_pwdata[19:0]),
    .done               (core_done),
    .error              (core_error),
    .rdata              (core_rdata),
    .abandoned          (core_abandoned),
    .clk                (clk_core),
    .core_handshake_rst (core_handshake_rst),
    .tap_req            (tap_req),
    .tap_write          (tap_write),
    .tap_index          (tap_index),
    .tap_imag           (tap_imag),
    .tap_wdata          (tap_wdata),
    .tap_ack            (tap_ack),
    .tap_rdata          (tap_rdata),
    .tap_error          (tap_error),
    .cap_req            (cap_req),
    .cap_index          (cap_index),
    .cap_word           (cap_word),
    .cap_ack            (cap_ack),
    .cap_rdata          (cap_rdata)
  );

  // front end
  im2c_coarse_delay u_coarse_delay (
    .clk              (clk_core),
    .rst              (core_rst),
    .data_rst         (core_data_rst),
    .tx_i             (tx_i),
    .tx_q             (tx_q),
    .tx_valid         (tx_valid),
    .cfg_coarse_delay (shadow.coarse_delay),
    .ref_i            (ref_i),
    .ref_q            (ref_q),
    .ref_valid        (ref_valid),
    .tx_overrun       (tx_overrun)
  );

  im2c_envelope u_envelope (
    .clk           (clk_core),
    .rst           (core_rst),
    .ref_i         (ref_i),
    .ref_q         (ref_q),
    .ref_valid     (ref_valid),
    .cfg_env_shift (shadow.env_shift),
    .env           (env),
    .env_valid     (env_valid)
  );

  im2c_nco_mixer u_nco_mixer (
    .clk          (clk_core),
    .rst          (core_rst),
    .data_rst     (core_data_rst),
    .env          (env),
    .env_valid    (env_valid),
    .cfg_nco_freq (shadow.nco_freq),
    .mix_i        (mix_i),
    .mix_q        (mix_q),
    .mix_valid    (mix_valid)
  );

  im2c_polyphase_decim u_polyphase_decim (
    .clk       (clk_core),
    .rst       (core_rst),
    .data_rst  (core_data_rst),
    .mix_i     (mix_i),
    .mix_q     (mix_q),
    .mix_valid (mix_valid),
    .cfg_coef  (shadow.coef),
    .dec_i     (dec_i),
    .dec_q     (dec_q),
    .dec_valid (dec_valid)
  );

  im2c_farrow u_farrow (
    .clk       (clk_core),
    .rst       (core_rst),
    .data_rst  (core_data_rst),
    .dec_i     (dec_i),
    .dec_q     (dec_q),
    .dec_valid (dec_valid),
    .tll_delay (tll_delay),
    .x_i       (x_i),
    .x_q       (x_q),
    .x_valid   (x_valid)
  );

  im2c_capture u_capture (
    .clk           (clk_core),
    .rst           (core_rst),
    .pair_ref_i    (pair_ref_i),
    .pair_ref_q    (pair_ref_q),
    .pair_res_i    (pair_res_i),
    .pair_res_q    (pair_res_q),
    .pair_valid    (pair_valid),
    .capture_start (capture_start),
    .capture_done  (capture_done),
    .capture_busy  (capture_busy),
    .cap_req       (cap_req),
    .cap_index     (cap_index),
    .cap_word      (cap_word),
    .cap_ack       (cap_ack),
    .cap_rdata     (cap_rdata)
  );

  // canceller
  im2c_rx_path u_rx_path (
    .clk           (clk_core),
    .rst           (core_rst),
    .rst_async_n   (core_rst_sync_n),
    .rx_in_i       (rx_in_i),
    .rx_in_q       (rx_in_q),
    .rx_in_valid   (rx_in_valid),
    .y_i           (y_i),
    .y_q           (y_q),
    .cfg_cancel_en (shadow.cancel_en),
    .rx_out_i      (rx_out_i),
    .rx_out_q      (rx_out_q),
    .rx_out_valid  (rx_out_valid),
    .e_i           (e_i),
    .e_q           (e_q),
    .rx_start      (rx_start),
    .rx_overrun    (rx_overrun)
  );

  im2c_nlms #(
    .NLMS_TAPS (NLMS_TAPS)
  ) u_nlms (
    .clk               (clk_core),
    .rst               (core_rst),
    .data_rst          (core_data_rst),
    .x_i               (x_i),
    .x_q               (x_q),
    .x_valid           (x_valid),
    .rx_start          (rx_start),
    .e_i               (e_i),
    .e_q               (e_q),
    .cfg_mu            (shadow.mu),
    .cfg_eps           (shadow.eps),
    .cfg_adapt_en      (shadow.adapt_en),
    .cfg_side_hold     (shadow.side_hold),
    .cfg_main_tap      (shadow.main_tap),
    .y_i               (y_i),
    .y_q               (y_q),
    .frame_idle_or_e7  (frame_idle_or_e7),
    .pair_ref_i        (pair_ref_i),
    .pair_ref_q        (pair_ref_q),
    .pair_res_i        (pair_res_i),
    .pair_res_q        (pair_res_q),
    .pair_valid        (pair_valid),
    .detector_error_i  (detector_error_i),
    .detector_error_q  (detector_error_q),
    .detector_weight_i (detector_weight_i),
    .detector_weight_q (detector_weight_q),
    .detector_slope_i  (detector_slope_i),
    .detector_slope_q  (detector_slope_q),
    .detector_valid    (detector_valid),
    .tap_req           (tap_req),
    .tap_write         (tap_write),
    .tap_index         (tap_index),
    .tap_imag          (tap_imag),
    .tap_wdata         (tap_wdata),
    .tap_ack           (tap_ack),
    .tap_rdata         (tap_rdata),
    .tap_error         (tap_error)
  );

  im2c_timing_loop u_timing_loop (
    .clk            (clk_core),
    .rst            (core_rst),
    .data_rst       (core_data_rst),
    .detector_valid    (detector_valid),
    .detector_error_i  (detector_error_i),
    .detector_error_q  (detector_error_q),
    .detector_weight_i (detector_weight_i),
    .detector_weight_q (detector_weight_q),
    .detector_slope_i  (detector_slope_i),
    .detector_slope_q  (detector_slope_q),
    .cfg_kp_shift      (shadow.kp_shift),
    .cfg_ki_shift      (shadow.ki_shift),
    .cfg_tll_hold      (shadow.tll_hold),
    .cfg_delay_init    (shadow.delay_init),
    .cfg_load          (cfg_load),
    .tll_delay         (tll_delay)
  );

endmodule
