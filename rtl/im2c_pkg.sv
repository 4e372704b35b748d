package im2c_pkg;

  // register offsets
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_CONFIG_UPDATE = 16'h0008;
  localparam logic [15:0] ADDR_CLK_SEL = 16'h000C;
  localparam logic [15:0] ADDR_CLK_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_OVERRUN = 16'h0018;
  localparam logic [15:0] ADDR_CAPTURE_START = 16'h001C;
  localparam logic [15:0] ADDR_COARSE_DELAY = 16'h0020;
  localparam logic [15:0] ADDR_ENV_SHIFT = 16'h0024;
  localparam logic [15:0] ADDR_NCO_FREQ = 16'h0028;
  localparam logic [15:0] ADDR_MU = 16'h002C;
  localparam logic [15:0] ADDR_EPS = 16'h0030;
  localparam logic [15:0] ADDR_TLL_GAIN = 16'h0034;
  localparam logic [15:0] ADDR_MAIN_TAP = 16'h0038;
  localparam logic [15:0] ADDR_DELAY_INIT = 16'h003C;
  localparam logic [15:0] ADDR_TLL_STATUS = 16'h0040;
  localparam logic [15:0] ADDR_POLY_COEF = 16'h0080;
  localparam logic [15:0] ADDR_TAP = 16'h0100;
  localparam logic [15:0] ADDR_CAPTURE = 16'h4000;

  localparam logic [31:0] BLOCK_ID = 32'h494D_3243;
  localparam logic [15:0] MU_LIMIT = 16'h8000;

  // shadowed configuration
  typedef struct packed {
    logic         cancel_en;
    logic         adapt_en;
    logic         tll_hold;
    logic         side_hold;
    logic [10:0]  coarse_delay;
    logic [4:0]   env_shift;
    logic [23:0]  nco_freq;
    logic [15:0]  mu;
    logic [23:0]  eps;
    logic [4:0]   kp_shift;
    logic [4:0]   ki_shift;
    logic [3:0]   main_tap;
    logic [17:0]  delay_init;
    logic [255:0] coef;
  } config_t;

  function automatic config_t config_reset(input int taps);
    config_t value;
    value = '0;
    value.eps = 24'h00_0100;
    value.kp_shift = 5'd8;
    value.ki_shift = 5'd20;
    value.main_tap = 4'(taps / 2);
    value.delay_init = 18'h1_8000;
    return value;
  endfunction

endpackage
