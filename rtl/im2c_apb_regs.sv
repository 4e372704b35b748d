module im2c_apb_regs #(
  parameter int NLMS_TAPS = 12
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                clk_sel_rst,
  input  logic                core_reset,
  input  logic [15:2]         paddr,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [23:0]         pwdata,
  input  logic [3:0]          pstrb,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,
  output logic                clk_sel,
  input  logic                active_a,
  input  logic                active_b,
  output im2c_pkg::config_t   config_bundle,
  output logic                update_start,
  input  logic                update_pending,
  output logic                capture_request,
  input  logic                capture_pending,
  input  logic                capture_refused,
  input  logic                capture_done,
  input  logic                capture_busy,
  input  logic [15:0]         tx_overrun_count,
  input  logic [15:0]         rx_overrun_count,
  input  logic [17:0]         tll_delay,
  output logic                core_start,
  input  logic                core_done,
  input  logic                core_error,
  input  logic [31:0]         core_rdata,
  input  logic                core_abandoned
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    WAIT_UPDATE,
    WAIT_CAPTURE
  } state_t;

  state_t      state;
  logic [5:0]  wait_count;
  logic        wait_expired;
  logic        access;
  logic        strobe_error;
  logic        branch_active;
  logic [15:0] word_address;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_update;
  logic        hit_clk_sel;
  logic        hit_clk_status;
  logic        hit_status;
  logic        hit_overrun;
  logic        hit_capture_start;
  logic        hit_coarse_delay;
  logic        hit_env_shift;
  logic        hit_nco_freq;
  logic        hit_mu;
  logic        hit_eps;
  logic        hit_tll_gain;
  logic        hit_main_tap;
  logic        hit_delay_init;
  logic        hit_tll_status;
  logic        hit_poly;
  logic        hit_core;
  logic        hit_local;
  logic        hit_shadowed;
  logic [3:0]  coef_index;
  logic        shadow_blocked;
  logic        write_enable;
  logic        update_go;
  logic        update_refused;
  logic        capture_go;
  logic        capture_blocked;
  logic        local_error;
  logic        abandoned;
  logic [31:0] read_data;
  im2c_pkg::config_t registers;

  // address decode
  assign word_address = {paddr, 2'b00};
  assign hit_id = word_address == im2c_pkg::ADDR_ID;
  assign hit_ctrl = word_address == im2c_pkg::ADDR_CTRL;
  assign hit_update = word_address == im2c_pkg::ADDR_CONFIG_UPDATE;
  assign hit_clk_sel = word_address == im2c_pkg::ADDR_CLK_SEL;
  assign hit_clk_status = word_address == im2c_pkg::ADDR_CLK_STATUS;
  assign hit_status = word_address == im2c_pkg::ADDR_STATUS;
  assign hit_overrun = word_address == im2c_pkg::ADDR_OVERRUN;
  assign hit_capture_start = word_address == im2c_pkg::ADDR_CAPTURE_START;
  assign hit_coarse_delay = word_address == im2c_pkg::ADDR_COARSE_DELAY;
  assign hit_env_shift = word_address == im2c_pkg::ADDR_ENV_SHIFT;
  assign hit_nco_freq = word_address == im2c_pkg::ADDR_NCO_FREQ;
  assign hit_mu = word_address == im2c_pkg::ADDR_MU;
  assign hit_eps = word_address == im2c_pkg::ADDR_EPS;
  assign hit_tll_gain = word_address == im2c_pkg::ADDR_TLL_GAIN;
  assign hit_main_tap = word_address == im2c_pkg::ADDR_MAIN_TAP;
  assign hit_delay_init = word_address == im2c_pkg::ADDR_DELAY_INIT;
  assign hit_tll_status = word_address == im2c_pkg::ADDR_TLL_STATUS;
  assign hit_poly = paddr[15:6] == im2c_pkg::ADDR_POLY_COEF[15:6];
  assign hit_core = (paddr[15:7] == im2c_pkg::ADDR_TAP[15:7]) | (paddr[15:14] == im2c_pkg::ADDR_CAPTURE[15:14]);
  assign coef_index = paddr[5:2];

  assign hit_shadowed = hit_ctrl | hit_coarse_delay | hit_env_shift | hit_nco_freq | hit_mu | hit_eps
                      | hit_tll_gain | hit_main_tap | hit_delay_init | hit_poly;

  assign hit_local = hit_shadowed | hit_id | hit_update | hit_clk_sel | hit_clk_status | hit_status
                   | hit_overrun | hit_capture_start | hit_tll_status;

  // transfer checks
  assign access = psel & penable & ~pready & (state == IDLE);
  assign strobe_error = pwrite & (pstrb != 4'hF);
  assign branch_active = active_a | active_b;

  // the bundle stays stable while the core has not taken it
  assign shadow_blocked = pwrite & hit_shadowed & update_pending;

  assign update_go = pwrite & hit_update & pwdata[0];
  assign update_refused = core_reset | ~branch_active | update_pending;
  assign capture_go = pwrite & hit_capture_start & pwdata[0];
  assign capture_blocked = core_reset | ~branch_active | capture_pending;

  assign local_error = ~(hit_local | hit_core)
                     | strobe_error
                     | shadow_blocked
                     | (update_go & update_refused)
                     | (capture_go & capture_blocked);

  assign write_enable = access & pwrite & ~local_error;
  assign update_start = write_enable & update_go;
  assign capture_request = write_enable & capture_go;
  assign core_start = access & hit_core & ~strobe_error;

  // transfer state
  assign wait_expired = wait_count == 6'd63;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= 6'd0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      wait_count <= 6'd0;
      case (state)
        IDLE: begin
          if (core_start) begin
            state <= WAIT_CORE;
          end else if (update_start) begin
            state <= WAIT_UPDATE;
          end else if (capture_request) begin
            state <= WAIT_CAPTURE;
          end else if (access) begin
            pready <= 1'b1;
            pslverr <= local_error;
            if (!pwrite && !local_error) begin
              prdata <= read_data;
            end
          end
        end

        WAIT_CORE: begin
          if (core_done) begin
            state <= IDLE;
            pready <= 1'b1;
            pslverr <= core_error;
            if (!core_error) begin
              prdata <= core_rdata;
            end
          end
        end

        WAIT_UPDATE: begin
          wait_count <= wait_count + 6'd1;
          if (core_reset || !update_pending || wait_expired) begin
            state <= IDLE;
            pready <= 1'b1;
            pslverr <= core_reset | update_pending;
          end
        end

        default: begin
          wait_count <= wait_count + 6'd1;
          if (core_reset || !capture_pending || wait_expired) begin
            state <= IDLE;
            pready <= 1'b1;
            pslverr <= core_reset | capture_pending | capture_refused;
          end
        end
      endcase
    end
  end

  // shadowed registers, pclk copy
  always_ff @(posedge clk) begin
    if (rst) begin
      registers <= im2c_pkg::config_reset(NLMS_TAPS);
    end else if (write_enable) begin
      if (hit_ctrl) begin
        registers.cancel_en <= pwdata[0];
        registers.adapt_en <= pwdata[1];
        registers.tll_hold <= pwdata[2];
        registers.side_hold <= pwdata[3];
      end
      if (hit_coarse_delay) begin
        registers.coarse_delay <= pwdata[10:0];
      end
      if (hit_env_shift) begin
        registers.env_shift <= pwdata[4:0];
      end
      if (hit_nco_freq) begin
        registers.nco_freq <= pwdata[23:0];
      end
      if (hit_mu) begin
        registers.mu <= (pwdata[15:0] > im2c_pkg::MU_LIMIT) ? im2c_pkg::MU_LIMIT : pwdata[15:0];
      end
      if (hit_eps) begin
        registers.eps <= pwdata[23:0];
      end
      if (hit_tll_gain) begin
        registers.kp_shift <= pwdata[4:0];
        registers.ki_shift <= pwdata[12:8];
      end
      if (hit_main_tap) begin
        registers.main_tap <= pwdata[3:0];
      end
      if (hit_delay_init) begin
        registers.delay_init <= pwdata[17:0];
      end
      if (hit_poly) begin
        for (int slot = 0; slot < 16; slot++) begin
          if (coef_index == 4'(slot)) begin
            registers.coef[16 * slot +: 16] <= pwdata[15:0];
          end
        end
      end
    end
  end

  assign config_bundle = registers;

  // reset only with both resets
  always_ff @(posedge clk) begin
    if (clk_sel_rst) begin
      clk_sel <= 1'b0;
    end else if (write_enable && hit_clk_sel) begin
      clk_sel <= pwdata[0];
    end
  end

  // read multiplexer
  assign abandoned = core_abandoned | update_pending | capture_pending;

  always_comb begin
    read_data = 32'd0;
    if (hit_id) begin
      read_data = im2c_pkg::BLOCK_ID;
    end
    if (hit_ctrl) begin
      read_data[3:0] = {registers.side_hold, registers.tll_hold, registers.adapt_en, registers.cancel_en};
    end
    if (hit_clk_sel) begin
      read_data[0] = clk_sel;
    end
    if (hit_clk_status) begin
      read_data[1:0] = {active_b, active_a};
    end
    if (hit_status) begin
      read_data[3:0] = {abandoned, core_reset, capture_busy, capture_done};
    end
    if (hit_overrun) begin
      read_data = {rx_overrun_count, tx_overrun_count};
    end
    if (hit_coarse_delay) begin
      read_data[10:0] = registers.coarse_delay;
    end
    if (hit_env_shift) begin
      read_data[4:0] = registers.env_shift;
    end
    if (hit_nco_freq) begin
      read_data[23:0] = registers.nco_freq;
    end
    if (hit_mu) begin
      read_data[15:0] = registers.mu;
    end
    if (hit_eps) begin
      read_data[23:0] = registers.eps;
    end
    if (hit_tll_gain) begin
      read_data[4:0] = registers.kp_shift;
      read_data[12:8] = registers.ki_shift;
    end
    if (hit_main_tap) begin
      read_data[3:0] = registers.main_tap;
    end
    if (hit_delay_init) begin
      read_data[17:0] = registers.delay_init;
    end
    if (hit_tll_status) begin
      read_data[17:0] = tll_delay;
    end
    if (hit_poly) begin
      read_data[15:0] = registers.coef[16 * coef_index +: 16];
    end
  end

endmodule
