`timescale 1ns/1ps

module im2c_tb;

  // register map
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

  localparam logic [31:0] ID_VALUE = 32'h494D_3243;
  localparam logic [31:0] CTRL_CANCEL_EN = 32'h1;
  localparam logic [31:0] CTRL_ADAPT_EN = 32'h2;
  localparam logic [31:0] CTRL_TLL_HOLD = 32'h4;
  localparam logic [31:0] CTRL_SIDE_HOLD = 32'h8;
  localparam logic [31:0] STATUS_CAPTURE_DONE = 32'h1;
  localparam logic [31:0] STATUS_CAPTURE_BUSY = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_ABANDONED = 32'h8;
  localparam logic [31:0] EPS_RESET = 32'h0000_0100;
  localparam logic [31:0] TLL_GAIN_RESET = 32'h0000_1408;
  localparam logic [31:0] DELAY_INIT_RESET = 32'h0001_8000;

  // figures of the specification
  localparam int TAPS = 8;
  localparam int TAP_SLOTS = 16;
  localparam int CAPTURE_PAIRS = 2048;
  localparam int CAPTURE_BANKS = 8;
  localparam int TX_SLOT = 4;
  localparam int RX_FRAME = 8;
  localparam int RX_LATENCY = 2;
  localparam int RESET_MIN_PCLK = 8;
  localparam int ACCESS_TIMEOUT_PCLK = 64;
  localparam int VALID_BACK_CYCLES = 64;
  localparam int PHASE_FLOOR_PS = 407;

  // bench limits
  localparam int POST_RESET_TICKS = 12;
  localparam int RESET_REACH_PCLK = 5;
  localparam int APB_HANG_PCLK = 200;
  localparam int AT_ONCE_PCLK = 16;
  localparam int CONFIG_SETTLE_PCLK = 8;

  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_ABORTED = 2;
  localparam int APB_HUNG = 3;

  localparam int STREAM_IDLE = 0;
  localparam int STREAM_PERIODIC = 1;
  localparam int STREAM_CASE = 2;

  localparam int EXPECT_TIMING = 0;
  localparam int EXPECT_BYPASS = 1;
  localparam int EXPECT_MODEL = 2;

  // case files
  localparam int MAX_TX = 8192;
  localparam int MAX_RX = 4096;
  localparam int MAX_CONFIG = 512;
  localparam int MAX_PAIRS = 4096;
  localparam int MAX_SNAPSHOTS = 8;
  localparam int SNAPSHOT_WORDS = 32;
  localparam int HEADER_WORDS = 16;

  // ports
  logic clk_a;
  logic clk_b;
  logic pclk;
  logic scan_clk;
  logic core_rst_n;
  logic presetn;
  logic [15:0] tx_i;
  logic [15:0] tx_q;
  logic tx_valid;
  logic [15:0] rx_in_i;
  logic [15:0] rx_in_q;
  logic rx_in_valid;
  wire [15:0] rx_out_i;
  wire [15:0] rx_out_q;
  wire rx_out_valid;
  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  im2c dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .presetn(presetn),
    .tx_i(tx_i),
    .tx_q(tx_q),
    .tx_valid(tx_valid),
    .rx_in_i(rx_in_i),
    .rx_in_q(rx_in_q),
    .rx_in_valid(rx_in_valid),
    .rx_out_i(rx_out_i),
    .rx_out_q(rx_out_q),
    .rx_out_valid(rx_out_valid),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  int errors = 0;
  int checks = 0;
  int seed = 1;
  bit monitors_on = 1'b0;

  // clocks, in whole picoseconds; every source edge that clocks clk_core
  // lands on an even picosecond and every bench drive on an odd one, so a
  // drive never meets a clock edge even while both sources run
  int half_a_ps = 407;
  int half_b_ps = 509;
  int half_p_ps = 5000;
  int start_b_ps = 1;
  bit run_a = 1'b1;
  bit run_b = 1'b1;
  realtime last_rise_a = -1.0;
  realtime last_rise_b = -1.0;
  realtime last_rise_p = -1.0;

  // ticks: falling edges of the clock that the streams follow
  longint tick_count = 0;
  bit drive_b = 1'b0;

  // streams
  int tx_mode = STREAM_IDLE;
  int rx_mode = STREAM_IDLE;
  int tx_period = TX_SLOT;
  int rx_period = RX_FRAME;
  int tx_extra = 0;
  int rx_extra = 0;
  int tx_early_chance = 0;
  int rx_early_chance = 0;
  longint tx_next = 0;
  longint rx_next = 0;
  int tx_early_pending = 0;
  int rx_early_pending = 0;
  int tx_early_gap = 1;
  int rx_early_gap = 1;
  longint tx_last_accepted = -1000;
  longint rx_last_accepted = -1000;
  bit junk_data = 1'b1;
  int expect_mode = EXPECT_TIMING;
  bit lenient = 1'b0;
  int unchecked_strobes = 0;
  int tx_sent = 0;
  int rx_sent = 0;
  int tx_overrun_expected = 0;
  int rx_overrun_expected = 0;
  longint tx_first_tick = -1;
  longint tx_last_tick = -1;
  int tx_accepted = 0;
  longint rx_first_tick = -1;
  longint rx_last_tick = -1;
  int rx_accepted = 0;

  // reset bookkeeping, in ticks
  bit core_in_reset = 1'b1;
  longint core_release_tick = 0;
  realtime core_assert_time = 0.0;

  // expected outputs
  typedef struct packed {
    int index;
    longint sent;
    longint low;
    longint high;
    logic [31:0] data;
    logic check_data;
    logic optional;
  } expect_t;

  expect_t expect_queue[$];
  int outputs_seen = 0;
  int outputs_matched = 0;
  int latency_min = 1000;
  int latency_max = -1;
  longint first_output_tick = -1;
  longint last_output_tick = -1;
  int exact_outputs = 0;

  // residual power over a sliding window of outputs (for convergence checks)
  real residual_energy = 0.0;
  real input_energy = 0.0;
  int energy_count = 0;
  logic [31:0] last_rx_driven = '0;

  // clock switch measurement
  bit switch_measure = 1'b0;
  bit switch_to_b = 1'b0;
  realtime switch_write_time = 0.0;
  realtime switch_first_output = -1.0;

  // case data
  logic [31:0] case_header [0:HEADER_WORDS-1];
  logic [59:0] case_tx [0:MAX_TX-1];
  logic [91:0] case_rx [0:MAX_RX-1];
  logic [71:0] case_config [0:MAX_CONFIG-1];
  logic [79:0] case_pairs [0:MAX_PAIRS-1];
  logic [31:0] case_snapshots [0:MAX_SNAPSHOTS*SNAPSHOT_WORDS-1];
  string case_name = "";
  int case_tx_count = 0;
  int case_rx_count = 0;
  int case_config_count = 0;
  int case_pair_count = 0;
  int case_snapshot_count = 0;
  longint case_base = 0;
  int case_tx_pos = 0;
  int case_rx_pos = 0;
  int case_config_pos = 0;
  int case_rx_stop = 0;
  longint case_stop_tick = 0;
  bit case_abort = 1'b0;

  // outputs seen, by case rx index
  logic [31:0] case_seen [0:MAX_RX-1];
  bit case_seen_valid [0:MAX_RX-1];

  // captured pairs read back
  logic [31:0] capture_ref [0:CAPTURE_PAIRS-1];
  logic [31:0] capture_res [0:CAPTURE_PAIRS-1];
  bit capture_read [0:CAPTURE_PAIRS-1];

  // ---------------------------------------------------------------------
  // reporting

  function automatic string hex(input logic [31:0] value);
    return $sformatf("0x%08h", value);
  endfunction

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 60) begin
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, message, $realtime);
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic note(input string message);
    $display("note %s: %s (at %0.3f ns)", test_name, message, $realtime);
  endtask

  task automatic finish_run();
    monitors_on = 1'b0;
    if (errors == 0 && checks > 0) begin
      $display("checks %0d, outputs %0d matched of %0d seen", checks, outputs_matched, outputs_seen);
      $display("BENCH PASS");
    end else begin
      $display("checks %0d, failures %0d", checks, errors);
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // clocks

  always @(posedge clk_a) last_rise_a = $realtime;
  always @(posedge clk_b) last_rise_b = $realtime;
  always @(posedge pclk) last_rise_p = $realtime;

  task automatic delay_ps(input longint ps);
    if (ps > 0) begin
      #(ps * 0.001);
    end
  endtask

  task automatic start_clocks();
    fork
      begin
        clk_a = 1'b0;
        delay_ps(1);
        forever begin
          delay_ps(half_a_ps);
          if (run_a) clk_a = 1'b1;
          delay_ps(half_a_ps);
          clk_a = 1'b0;
        end
      end
      begin
        clk_b = 1'b0;
        delay_ps(start_b_ps);
        forever begin
          delay_ps(half_b_ps);
          if (run_b) clk_b = 1'b1;
          delay_ps(half_b_ps);
          clk_b = 1'b0;
        end
      end
      begin
        pclk = 1'b0;
        delay_ps(3);
        forever begin
          delay_ps(half_p_ps);
          pclk = 1'b1;
          delay_ps(half_p_ps);
          pclk = 1'b0;
        end
      end
      begin
        scan_clk = 1'b0;
        delay_ps(1234);
        forever begin
          delay_ps(5000);
          scan_clk = 1'b1;
          delay_ps(5000);
          scan_clk = 1'b0;
        end
      end
    join_none
  endtask

  function automatic realtime period_ns(input bit clock_b);
    return (clock_b ? 2 * half_b_ps : 2 * half_a_ps) * 0.001;
  endfunction

  // ---------------------------------------------------------------------
  // stream drivers

  always @(negedge clk_a) begin
    if (!drive_b) begin
      on_tick();
    end
  end

  always @(negedge clk_b) begin
    if (drive_b) begin
      on_tick();
    end
  end

  function automatic bit in_post_reset_window();
    return (tick_count - core_release_tick) <= POST_RESET_TICKS;
  endfunction

  task automatic on_tick();
    tick_count = tick_count + 1;
    expire_expectations();
    drive_tx();
    drive_rx();
  endtask

  task automatic drive_tx();
    bit strobe;
    bit early;
    bit accepted;
    logic [31:0] value;
    longint relative;
    strobe = 1'b0;
    early = 1'b0;
    accepted = 1'b0;
    value = $urandom();
    if (tx_mode == STREAM_CASE) begin
      relative = tick_count - case_base;
      if (case_tx_pos < case_tx_count && relative >= case_stop_tick) begin
        case_tx_pos = case_tx_count;
      end
      if (case_tx_pos < case_tx_count && longint'(case_tx[case_tx_pos][59:36]) == relative) begin
        strobe = 1'b1;
        value = case_tx[case_tx_pos][31:0];
        accepted = case_tx[case_tx_pos][32];
        case_tx_pos = case_tx_pos + 1;
      end
    end else if (tx_mode == STREAM_PERIODIC) begin
      if (tick_count >= tx_next) begin
        strobe = 1'b1;
        tx_next = tick_count + tx_period;
        if (tx_extra > 0) begin
          tx_next = tx_next + $urandom_range(tx_extra, 0);
        end
        if (tx_early_chance > 0 && $urandom_range(99, 0) < tx_early_chance) begin
          tx_early_pending = tx_early_pending + 1;
          tx_early_gap = $urandom_range(TX_SLOT - 1, 1);
        end
      end
    end
    if (!strobe && tx_early_pending > 0 && tick_count - tx_last_accepted == tx_early_gap) begin
      strobe = 1'b1;
      early = 1'b1;
      tx_early_pending = tx_early_pending - 1;
    end
    if (strobe) begin
      if (tx_mode != STREAM_CASE || early) begin
        accepted = (tick_count - tx_last_accepted) >= TX_SLOT;
      end
      tx_valid = 1'b1;
      tx_i = value[31:16];
      tx_q = value[15:0];
      tx_sent = tx_sent + 1;
      if (core_rst_n !== 1'b1 || in_post_reset_window() || lenient) begin
        tx_last_accepted = tick_count;
      end else if (accepted) begin
        tx_last_accepted = tick_count;
        tx_accepted = tx_accepted + 1;
        if (tx_first_tick < 0) tx_first_tick = tick_count;
        tx_last_tick = tick_count;
      end else begin
        tx_overrun_expected = tx_overrun_expected + 1;
      end
    end else begin
      tx_valid = 1'b0;
      if (junk_data) begin
        tx_i = value[31:16];
        tx_q = value[15:0];
      end
    end
  endtask

  task automatic drive_rx();
    bit strobe;
    bit early;
    bit accepted;
    logic [31:0] value;
    logic [31:0] model_out;
    longint relative;
    int case_index;
    expect_t entry;
    strobe = 1'b0;
    early = 1'b0;
    accepted = 1'b0;
    value = $urandom();
    model_out = '0;
    case_index = -1;
    if (rx_mode == STREAM_CASE) begin
      relative = tick_count - case_base;
      if (case_rx_pos < case_rx_count && case_rx_pos >= case_rx_stop) begin
        case_rx_pos = case_rx_count;
      end
      if (case_rx_pos < case_rx_count && longint'(case_rx[case_rx_pos][91:68]) == relative) begin
        strobe = 1'b1;
        accepted = case_rx[case_rx_pos][64];
        value = case_rx[case_rx_pos][63:32];
        model_out = case_rx[case_rx_pos][31:0];
        case_index = case_rx_pos;
        case_rx_pos = case_rx_pos + 1;
      end
    end else if (rx_mode == STREAM_PERIODIC) begin
      if (tick_count >= rx_next) begin
        strobe = 1'b1;
        rx_next = tick_count + rx_period;
        if (rx_extra > 0) begin
          rx_next = rx_next + $urandom_range(rx_extra, 0);
        end
        if (rx_early_chance > 0 && $urandom_range(99, 0) < rx_early_chance) begin
          rx_early_pending = rx_early_pending + 1;
          rx_early_gap = $urandom_range(RX_FRAME - 1, 1);
        end
      end
    end
    if (!strobe && rx_early_pending > 0 && tick_count - rx_last_accepted == rx_early_gap) begin
      strobe = 1'b1;
      early = 1'b1;
      rx_early_pending = rx_early_pending - 1;
    end
    if (!strobe) begin
      rx_in_valid = 1'b0;
      if (junk_data) begin
        rx_in_i = value[31:16];
        rx_in_q = value[15:0];
      end
      return;
    end
    if (rx_mode != STREAM_CASE || early) begin
      accepted = (tick_count - rx_last_accepted) >= RX_FRAME;
    end
    rx_in_valid = 1'b1;
    rx_in_i = value[31:16];
    rx_in_q = value[15:0];
    last_rx_driven = value;
    rx_sent = rx_sent + 1;
    entry.index = early ? -1 : case_index;
    entry.sent = tick_count;
    entry.low = tick_count + RX_LATENCY;
    entry.high = tick_count + RX_LATENCY;
    entry.check_data = 1'b1;
    entry.optional = 1'b0;
    if (expect_mode == EXPECT_MODEL && !early) begin
      entry.data = model_out;
    end else if (expect_mode == EXPECT_BYPASS) begin
      entry.data = value;
    end else begin
      entry.data = '0;
      entry.check_data = 1'b0;
    end
    if (early && expect_mode == EXPECT_MODEL) begin
      entry.check_data = 1'b0;
    end
    if (unchecked_strobes > 0) begin
      // estimates formed before a tap or configuration change still apply
      entry.check_data = 1'b0;
      unchecked_strobes = unchecked_strobes - 1;
    end
    if (core_rst_n !== 1'b1) begin
      // the port is in reset: nothing may come out
      return;
    end
    if (lenient) begin
      // clk_core pauses for a few cycles of each source while the switch runs
      entry.low = tick_count;
      entry.high = tick_count + RX_LATENCY + 20;
      entry.optional = 1'b1;
      rx_last_accepted = tick_count;
      expect_queue.push_back(entry);
      return;
    end
    if (in_post_reset_window()) begin
      entry.optional = 1'b1;
      rx_last_accepted = tick_count;
      expect_queue.push_back(entry);
      return;
    end
    if (!accepted) begin
      rx_overrun_expected = rx_overrun_expected + 1;
      return;
    end
    rx_last_accepted = tick_count;
    rx_accepted = rx_accepted + 1;
    if (rx_first_tick < 0) rx_first_tick = tick_count;
    rx_last_tick = tick_count;
    expect_queue.push_back(entry);
  endtask

  task automatic expire_expectations();
    while (expect_queue.size() > 0 && expect_queue[0].high < tick_count - 1) begin
      if (!expect_queue[0].optional && monitors_on) begin
        fail($sformatf("rx_out_valid missing for the rx_in strobe of tick %0d (expected at tick %0d)",
                       expect_queue[0].sent, expect_queue[0].high));
      end
      void'(expect_queue.pop_front());
    end
  endtask

  // ---------------------------------------------------------------------
  // output monitors

  realtime valid_rise_time = 0.0;

  always @(posedge rx_out_valid) begin
    longint rise_tick;
    realtime rise_time;
    rise_tick = tick_count;
    rise_time = $realtime;
    valid_rise_time = rise_time;
    #0.001;
    receive_output(rise_tick, rise_time, {rx_out_i, rx_out_q});
  end

  task automatic receive_output(input longint at_tick, input realtime at_time, input logic [31:0] data);
    expect_t entry;
    int latency;
    real error_i;
    real error_q;
    outputs_seen = outputs_seen + 1;
    if (!monitors_on) return;
    if (switch_measure && switch_first_output < 0.0) begin
      if ((switch_to_b && at_time == last_rise_b && at_time != last_rise_a)
          || (!switch_to_b && at_time == last_rise_a && at_time != last_rise_b)) begin
        switch_first_output = at_time;
      end
    end
    if ($isunknown(data)) begin
      fail($sformatf("rx_out data unknown while rx_out_valid at tick %0d", at_tick));
    end
    while (expect_queue.size() > 0) begin
      entry = expect_queue[0];
      if (at_tick < entry.low) begin
        break;
      end
      if (at_tick > entry.high) begin
        if (!entry.optional) begin
          fail($sformatf("rx_out_valid missing for the rx_in strobe of tick %0d", entry.sent));
        end
        void'(expect_queue.pop_front());
        continue;
      end
      if (entry.check_data && entry.data !== data) begin
        if (entry.optional) begin
          void'(expect_queue.pop_front());
          continue;
        end
        checks = checks + 1;
        fail($sformatf("rx_out %s, expected %s, for the rx_in strobe of tick %0d",
                       hex(data), hex(entry.data), entry.sent));
        void'(expect_queue.pop_front());
        return;
      end
      void'(expect_queue.pop_front());
      checks = checks + 1;
      outputs_matched = outputs_matched + 1;
      if (entry.index >= 0 && entry.index < MAX_RX) begin
        case_seen[entry.index] = data;
        case_seen_valid[entry.index] = 1'b1;
      end
      if (entry.low == entry.high) begin
        latency = int'(at_tick - entry.sent);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        exact_outputs = exact_outputs + 1;
        if (first_output_tick < 0) first_output_tick = at_tick;
        last_output_tick = at_tick;
      end
      error_i = $itor($signed(data[31:16]));
      error_q = $itor($signed(data[15:0]));
      residual_energy = residual_energy + error_i * error_i + error_q * error_q;
      energy_count = energy_count + 1;
      return;
    end
    if (expect_queue.size() > 0) begin
      fail($sformatf("unexpected rx_out_valid at tick %0d (rx_out %s); next expected at ticks %0d to %0d, %s, for the strobe of tick %0d",
                     at_tick, hex(data), expect_queue[0].low, expect_queue[0].high, hex(expect_queue[0].data), expect_queue[0].sent));
    end else begin
      fail($sformatf("unexpected rx_out_valid at tick %0d (rx_out %s), none expected", at_tick, hex(data)));
    end
  endtask

  // clock checks seen at the ports: every change of rx_out happens on a
  // rising edge of an allowed source, and no clk_core cycle is short
  bit allow_a = 1'b1;
  bit allow_b = 1'b0;
  int short_cycles = 0;

  always @(rx_out_valid or rx_out_i or rx_out_q) begin
    if (monitors_on && core_rst_n === 1'b1 && $realtime != core_assert_time) begin
      if (!((allow_a && $realtime == last_rise_a) || (allow_b && $realtime == last_rise_b))) begin
        fail($sformatf("rx_out changed off a rising edge of the selected clock (allow A %0d, B %0d)",
                       allow_a, allow_b));
      end
    end
  end

  always @(negedge rx_out_valid) begin
    realtime width;
    width = $realtime - valid_rise_time;
    if (monitors_on && core_rst_n === 1'b1 && $realtime != core_assert_time) begin
      if (width < 2 * PHASE_FLOOR_PS * 0.001 - 0.0005) begin
        short_cycles = short_cycles + 1;
        fail($sformatf("rx_out_valid high for %0.3f ns, shorter than one clk_core cycle of two %0d ps phases",
                       width, PHASE_FLOOR_PS));
      end
    end
  end

  always @(negedge core_rst_n) begin
    core_assert_time = $realtime;
    core_in_reset = 1'b1;
    // outputs still in the pipeline are lost with the reset
    expect_queue.delete();
    tx_last_accepted = -1000;
    rx_last_accepted = -1000;
  end

  // rx_out_valid is low for the whole core reset, even with clk_core stopped
  always @(posedge pclk) begin
    if (monitors_on && core_rst_n === 1'b0 && rx_out_valid !== 1'b0) begin
      fail("rx_out_valid not low during core_rst_n");
    end
  end

  always @(posedge core_rst_n) begin
    core_release_tick = tick_count;
    core_in_reset = 1'b0;
  end

  always @(posedge pclk) begin
    if (monitors_on && presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if ($isunknown(apb_pready)) begin
        fail("apb_pready unknown in an access phase");
      end
    end
  end

  // ---------------------------------------------------------------------
  // APB master

  realtime apb_complete_time = 0.0;

  task automatic apb_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strobe, output logic [31:0] rdata, output int status,
                          output int cycles);
    int waited;
    status = APB_HUNG;
    rdata = '0;
    cycles = 0;
    apb_complete_time = -1.0;
    if (presetn !== 1'b1) begin
      status = APB_ABORTED;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom();
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'($urandom());
    @(negedge pclk or negedge presetn);
    cycles = 1;
    waited = 0;
    if (presetn === 1'b1) begin
      apb_penable = 1'b1;
      forever begin
        if (presetn !== 1'b1) begin
          status = APB_ABORTED;
          break;
        end
        if (apb_pready === 1'b1) begin
          if ($isunknown(apb_pslverr)) begin
            fail($sformatf("apb_pslverr unknown at the end of an access to 0x%04h", addr));
          end
          rdata = apb_prdata;
          if (!write && apb_pslverr !== 1'b1 && $isunknown(rdata)) begin
            fail($sformatf("apb_prdata unknown at the end of a read of 0x%04h", addr));
          end
          // the transfer completes at the next rising edge, unless presetn resets the master first
          @(posedge pclk or negedge presetn);
          if (presetn !== 1'b1) begin
            status = APB_ABORTED;
            break;
          end
          status = (apb_pslverr === 1'b1) ? APB_ERROR : APB_OKAY;
          apb_complete_time = $realtime;
          @(negedge pclk);
          cycles = cycles + 1;
          break;
        end
        if (waited >= APB_HANG_PCLK) begin
          status = APB_HUNG;
          break;
        end
        @(negedge pclk or negedge presetn);
        if (presetn === 1'b1) begin
          waited = waited + 1;
          cycles = cycles + 1;
        end
      end
    end else begin
      status = APB_ABORTED;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    if (junk_data) begin
      apb_paddr = 16'($urandom());
      apb_pwdata = $urandom();
    end
  endtask

  function automatic string status_name(input int status);
    case (status)
      APB_OKAY: return "OKAY";
      APB_ERROR: return "PSLVERR";
      APB_ABORTED: return "aborted by presetn";
      default: return "no PREADY (hang)";
    endcase
  endfunction

  task automatic apb_sync();
    @(negedge pclk);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int status;
    int cycles;
    apb_xfer(1'b1, addr, data, 4'hF, unused, status, cycles);
    check(status == APB_OKAY, $sformatf("write %s to 0x%04h ended with %s", hex(data), addr, status_name(status)));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    int status;
    int cycles;
    apb_xfer(1'b0, addr, '0, 4'h0, data, status, cycles);
    check(status == APB_OKAY, $sformatf("read of 0x%04h ended with %s", addr, status_name(status)));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check(data === expected, $sformatf("%s (0x%04h) reads %s, expected %s", what, addr, hex(data), hex(expected)));
  endtask

  task automatic expect_read_masked(input logic [15:0] addr, input logic [31:0] mask,
                                    input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s (0x%04h) reads %s, expected %s under mask %s", what, addr, hex(data), hex(expected), hex(mask)));
  endtask

  // an access that must end with PSLVERR within max_cycles
  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [31:0] data,
                              input logic [3:0] strobe, input int max_cycles, input string what);
    logic [31:0] unused;
    int status;
    int cycles;
    apb_xfer(write, addr, data, write ? strobe : 4'h0, unused, status, cycles);
    check(status == APB_ERROR, $sformatf("%s (0x%04h) ended with %s, expected PSLVERR", what, addr, status_name(status)));
    if (status == APB_ERROR) begin
      check(cycles <= max_cycles, $sformatf("%s (0x%04h) took %0d pclk cycles to end with PSLVERR, limit %0d",
                                            what, addr, cycles, max_cycles));
    end
  endtask

  // read until (data & mask) == value
  task automatic poll(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                      input int max_reads, input string what, output bit reached);
    logic [31:0] data;
    int status;
    int cycles;
    reached = 1'b0;
    for (int attempt = 0; attempt < max_reads; attempt++) begin
      apb_xfer(1'b0, addr, '0, 4'h0, data, status, cycles);
      if (status == APB_OKAY && (data & mask) == value) begin
        reached = 1'b1;
        break;
      end
    end
    check(reached, $sformatf("%s: 0x%04h never read %s under mask %s (last %s)", what, addr, hex(value), hex(mask), hex(data)));
  endtask

  task automatic wait_core_out_of_reset(input string what);
    bit reached;
    poll(ADDR_STATUS, STATUS_CORE_RESET | STATUS_ABANDONED, 32'h0, 40, what, reached);
  endtask

  function automatic logic [15:0] tap_address(input int index, input bit imaginary);
    return ADDR_TAP + 16'(8 * index) + (imaginary ? 16'h4 : 16'h0);
  endfunction

  function automatic logic [31:0] sign_extend20(input logic [31:0] value);
    return {{12{value[19]}}, value[19:0]};
  endfunction

  task automatic wait_pclk(input int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic wait_ticks(input longint count);
    longint target;
    target = tick_count + count;
    wait (tick_count >= target);
  endtask

  // ---------------------------------------------------------------------
  // resets

  task automatic power_on(input longint length_ps);
    monitors_on = 1'b0;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    drive_b = 1'b0;
    allow_a = 1'b1;
    allow_b = 1'b0;
    delay_ps(length_ps);
    presetn = 1'b1;
    core_rst_n = 1'b1;
    wait_pclk(1);
    monitors_on = 1'b1;
  endtask

  // assert at a random odd picosecond inside a pclk cycle, hold exactly length_ps
  task automatic pulse_resets(input bit core, input bit apb, input longint length_ps);
    if (core) core_rst_n = 1'b0;
    if (apb) presetn = 1'b0;
    delay_ps(length_ps);
    if (core) core_rst_n = 1'b1;
    if (apb) presetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // case files

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    case_name = name;
    for (int i = 0; i < HEADER_WORDS; i++) case_header[i] = '0;
    $readmemh({base, ".hdr.hex"}, case_header);
    case_tx_count = int'(case_header[0]);
    case_rx_count = int'(case_header[1]);
    case_config_count = int'(case_header[2]);
    case_pair_count = int'(case_header[3]);
    case_snapshot_count = int'(case_header[4]);
    if (case_tx_count <= 0 || case_tx_count > MAX_TX || case_rx_count <= 0 || case_rx_count > MAX_RX
        || case_config_count > MAX_CONFIG || case_pair_count > MAX_PAIRS || case_snapshot_count > MAX_SNAPSHOTS) begin
      fail($sformatf("case %s: bad or missing header (tx %0d, rx %0d, config %0d)", name,
                     case_tx_count, case_rx_count, case_config_count));
      finish_run();
    end
    $readmemh({base, ".tx.hex"}, case_tx, 0, case_tx_count - 1);
    $readmemh({base, ".rx.hex"}, case_rx, 0, case_rx_count - 1);
    if (case_config_count > 0) $readmemh({base, ".cfg.hex"}, case_config, 0, case_config_count - 1);
    if (case_pair_count > 0) $readmemh({base, ".pair.hex"}, case_pairs, 0, case_pair_count - 1);
    if (case_snapshot_count > 0) begin
      $readmemh({base, ".snap.hex"}, case_snapshots, 0, case_snapshot_count * SNAPSHOT_WORDS - 1);
    end
    if ($isunknown(case_tx[case_tx_count - 1]) || $isunknown(case_rx[case_rx_count - 1])) begin
      fail($sformatf("case %s: vector files shorter than the header says", name));
      finish_run();
    end
    note($sformatf("case %s: %0d tx, %0d rx, %0d config writes, %0d pairs, %0d snapshots", name,
                   case_tx_count, case_rx_count, case_config_count, case_pair_count, case_snapshot_count));
  endtask

  function automatic longint case_config_tick(input int index);
    return longint'(case_config[index][71:48]);
  endfunction

  // the configuration writes of one case tick, ending with its CONFIG_UPDATE
  task automatic apply_case_config_at(input longint at_tick);
    while (case_config_pos < case_config_count && case_config_tick(case_config_pos) == at_tick) begin
      reg_write(case_config[case_config_pos][47:32], case_config[case_config_pos][31:0]);
      if (case_config[case_config_pos][47:32] == ADDR_CONFIG_UPDATE) begin
        wait_pclk(CONFIG_SETTLE_PCLK);
      end
      case_config_pos = case_config_pos + 1;
    end
  endtask

  // play rx events [0, stop_rx) and tx events before the tick of rx event stop_rx
  task automatic play_case(input int stop_rx, input bit from_start);
    longint next_config;
    longint stop_tick;
    longint window_end;
    case_abort = 1'b0;
    if (from_start) begin
      for (int r = 0; r < MAX_RX; r++) case_seen_valid[r] = 1'b0;
      case_config_pos = 0;
      apply_case_config_at(0);
      case_tx_pos = 0;
      case_rx_pos = 0;
    end
    if (stop_rx > case_rx_count) stop_rx = case_rx_count;
    stop_tick = (stop_rx < case_rx_count) ? longint'(case_rx[stop_rx][91:68]) : longint'(case_rx[case_rx_count - 1][91:68]) + 64;
    case_rx_stop = stop_rx;
    case_stop_tick = stop_tick;
    expect_mode = EXPECT_MODEL;
    @(negedge pclk);
    if (from_start) begin
      // the first tick of the case is one tick away
      case_base = tick_count + 1;
    end
    tx_mode = STREAM_CASE;
    rx_mode = STREAM_CASE;
    while (1) begin
      next_config = (case_config_pos < case_config_count) ? case_config_tick(case_config_pos) : -1;
      if (next_config < 0 || next_config >= stop_tick) begin
        wait (tick_count - case_base >= stop_tick || case_abort);
        break;
      end
      wait (tick_count - case_base >= next_config || case_abort);
      if (case_abort) break;
      apply_case_config_at(next_config);
      window_end = tick_count - case_base;
      if (case_rx_pos < case_rx_count && longint'(case_rx[case_rx_pos][91:68]) < window_end + 16) begin
        fail($sformatf("case %s: configuration at case tick %0d took until tick %0d, past its quiet window",
                       case_name, next_config, window_end));
      end
    end
    if (!case_abort) begin
      tx_mode = STREAM_IDLE;
      rx_mode = STREAM_IDLE;
      wait_ticks(4 * RX_FRAME);
    end
  endtask

  task automatic check_snapshot(input int rx_played);
    int index;
    logic [31:0] data;
    index = -1;
    for (int s = 0; s < case_snapshot_count; s++) begin
      if (int'(case_snapshots[s * SNAPSHOT_WORDS]) == rx_played) index = s;
    end
    if (index < 0) begin
      fail($sformatf("case %s has no snapshot after %0d rx samples", case_name, rx_played));
      return;
    end
    for (int k = 0; k < TAPS; k++) begin
      expect_read(tap_address(k, 1'b0), case_snapshots[index * SNAPSHOT_WORDS + 4 + 2 * k],
                  $sformatf("TAP[%0d] real after %0d samples", k, rx_played));
      expect_read(tap_address(k, 1'b1), case_snapshots[index * SNAPSHOT_WORDS + 5 + 2 * k],
                  $sformatf("TAP[%0d] imaginary after %0d samples", k, rx_played));
    end
    expect_read(ADDR_TLL_STATUS, case_snapshots[index * SNAPSHOT_WORDS + 1],
                $sformatf("TLL_STATUS after %0d samples", rx_played));
    expect_read(ADDR_OVERRUN, case_snapshots[index * SNAPSHOT_WORDS + 2],
                $sformatf("OVERRUN after %0d samples", rx_played));
  endtask

  function automatic int case_param(input int index);
    return int'(case_header[5 + index]);
  endfunction

  // ---------------------------------------------------------------------
  // common set-up

  task automatic idle_streams();
    tx_mode = STREAM_IDLE;
    rx_mode = STREAM_IDLE;
    tx_early_pending = 0;
    rx_early_pending = 0;
    tx_early_chance = 0;
    rx_early_chance = 0;
    wait_ticks(4 * RX_FRAME);
  endtask

  task automatic periodic_streams(input int expect_as);
    expect_mode = expect_as;
    tx_period = TX_SLOT;
    rx_period = RX_FRAME;
    tx_next = tick_count + 1;
    rx_next = tick_count + 1 + $urandom_range(RX_FRAME - 1, 0);
    tx_mode = STREAM_PERIODIC;
    rx_mode = STREAM_PERIODIC;
  endtask

  task automatic clear_taps();
    for (int k = 0; k < TAPS; k++) begin
      reg_write(tap_address(k, 1'b0), 32'h0);
      reg_write(tap_address(k, 1'b1), 32'h0);
    end
  endtask

  task automatic config_update();
    reg_write(ADDR_CONFIG_UPDATE, 32'h1);
    wait_pclk(CONFIG_SETTLE_PCLK);
  endtask

  task automatic check_reset_values(input bit clk_sel_expected, input string when);
    expect_read(ADDR_ID, ID_VALUE, {"ID ", when});
    expect_read(ADDR_CTRL, 32'h0, {"CTRL ", when});
    expect_read(ADDR_CLK_SEL, {31'h0, clk_sel_expected}, {"CLK_SEL ", when});
    expect_read(ADDR_COARSE_DELAY, 32'h0, {"COARSE_DELAY ", when});
    expect_read(ADDR_ENV_SHIFT, 32'h0, {"ENV_SHIFT ", when});
    expect_read(ADDR_NCO_FREQ, 32'h0, {"NCO_FREQ ", when});
    expect_read(ADDR_MU, 32'h0, {"MU ", when});
    expect_read(ADDR_EPS, EPS_RESET, {"EPS ", when});
    expect_read(ADDR_TLL_GAIN, TLL_GAIN_RESET, {"TLL_GAIN ", when});
    expect_read(ADDR_MAIN_TAP, 32'(TAPS / 2), {"MAIN_TAP ", when});
    expect_read(ADDR_DELAY_INIT, DELAY_INIT_RESET, {"DELAY_INIT ", when});
    for (int j = 0; j < 16; j++) begin
      expect_read(ADDR_POLY_COEF + 16'(4 * j), 32'h0, $sformatf("POLY_COEF[%0d] %s", j, when));
    end
  endtask

  task automatic check_core_cleared(input string when);
    expect_read(ADDR_OVERRUN, 32'h0, {"OVERRUN ", when});
    expect_read_masked(ADDR_STATUS, STATUS_CAPTURE_DONE | STATUS_CAPTURE_BUSY, 32'h0, {"STATUS capture bits ", when});
    for (int k = 0; k < TAPS; k++) begin
      expect_read(tap_address(k, 1'b0), 32'h0, $sformatf("TAP[%0d] real %s", k, when));
      expect_read(tap_address(k, 1'b1), 32'h0, $sformatf("TAP[%0d] imaginary %s", k, when));
    end
  endtask

  task automatic reset_counts();
    tx_accepted = 0;
    rx_accepted = 0;
    tx_first_tick = -1;
    rx_first_tick = -1;
    tx_overrun_expected = 0;
    rx_overrun_expected = 0;
    first_output_tick = -1;
    exact_outputs = 0;
  endtask

  task automatic start_run();
    power_on((RESET_MIN_PCLK + 2) * 2 * half_p_ps);
    wait_core_out_of_reset("after power-on");
    expect_read(ADDR_CLK_STATUS, 32'h1, "CLK_STATUS after power-on");
  endtask

  // ---------------------------------------------------------------------
  // clock switch

  // request a switch and keep the streams going on the new clock
  task automatic switch_clock(input bit to_b, input string what, output bit switched);
    logic [31:0] data;
    int status;
    int cycles;
    bit reached;
    realtime limit;
    lenient = 1'b1;
    allow_a = 1'b1;
    allow_b = 1'b1;
    switch_to_b = to_b;
    switch_first_output = -1.0;
    apb_xfer(1'b1, ADDR_CLK_SEL, {31'h0, to_b}, 4'hF, data, status, cycles);
    check(status == APB_OKAY, {what, ": CLK_SEL write did not end OKAY"});
    switch_write_time = $realtime;
    note($sformatf("%s: CLK_SEL written at tick %0d", what, tick_count));
    switch_measure = 1'b1;
    drive_b = to_b;
    reached = 1'b0;
    for (int attempt = 0; attempt < 30; attempt++) begin
      apb_xfer(1'b0, ADDR_CLK_STATUS, '0, 4'h0, data, status, cycles);
      check(status == APB_OKAY, {what, ": CLK_STATUS read failed"});
      check(data[1:0] != 2'b11, {what, ": CLK_STATUS shows both branches active"});
      if (data[1:0] == (to_b ? 2'b10 : 2'b01)) begin
        reached = 1'b1;
        break;
      end
    end
    check(reached, $sformatf("%s: CLK_STATUS never showed branch %s alone", what, to_b ? "B" : "A"));
    switched = reached;
    limit = switch_write_time + VALID_BACK_CYCLES * period_ns(to_b);
    while ($realtime < limit && switch_first_output < 0.0) begin
      delay_ps(100);
    end
    wait_ticks(2 * RX_FRAME);
    check(switch_first_output >= 0.0 && switch_first_output <= limit,
          $sformatf("%s: no rx_out_valid on the new clock within %0d cycles of the CLK_SEL write", what, VALID_BACK_CYCLES));
    if (switch_first_output >= 0.0) begin
      note($sformatf("%s: first output on the new clock %0.1f cycles after the CLK_SEL write", what,
                     (switch_first_output - switch_write_time) / period_ns(to_b)));
    end
    switch_measure = 1'b0;
    allow_a = !to_b;
    allow_b = to_b;
    lenient = 1'b0;
    wait_ticks(RX_LATENCY + 6);
  endtask

  // ---------------------------------------------------------------------
  // tests

  // workload: both streams at full rate, canceller adapting, bit-exact
  task automatic test_workload();
    int prefix;
    logic [31:0] overrun;
    real per_ref;
    real per_rx;
    int design_tx;
    realtime start_time;
    load_case("main");
    prefix = case_param(0);
    start_run();
    reset_counts();
    start_time = $realtime;
    play_case(prefix, 1'b1);
    check(exact_outputs == prefix, $sformatf("workload: %0d outputs on time for %0d rx samples", exact_outputs, prefix));
    check(latency_min == RX_LATENCY && latency_max == RX_LATENCY,
          $sformatf("workload: rx_in_valid to rx_out_valid took %0d to %0d cycles, expected %0d", latency_min,
                    latency_max, RX_LATENCY));
    reg_read(ADDR_OVERRUN, overrun);
    check(overrun == 32'h0, $sformatf("workload: OVERRUN reads %s at full rate, expected 0", hex(overrun)));
    check_snapshot(prefix);
    design_tx = tx_accepted - int'(overrun[15:0]);
    per_ref = (design_tx > 1) ? real'(tx_last_tick - tx_first_tick) / real'(design_tx - 1) : 0.0;
    per_rx = (exact_outputs > 1) ? real'(last_output_tick - first_output_tick) / real'(exact_outputs - 1) : 0.0;
    $display("FIGURE cycles_per_ref_sample %0.3f", per_ref);
    $display("FIGURE cycles_per_rx_sample %0.3f", per_rx);
    $display("FIGURE rx_latency_cycles %0d", latency_max);
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    check(per_ref > 0.0 && per_ref <= 4.0, $sformatf("workload: %0.3f cycles per reference sample", per_ref));
    check(per_rx > 0.0 && per_rx <= 8.0, $sformatf("workload: %0.3f cycles per rx sample", per_rx));
  endtask

  // the stream keeps its model expectations through presetn alone
  task automatic presetn_alone_mid_traffic(input bit mode_b, input string mode);
    logic [31:0] overrun_before;
    logic [31:0] data;
    int status;
    int cycles;
    wait (tx_early_pending == 0 && rx_early_pending == 0);
    wait_ticks(2 * RX_FRAME);
    reg_read(ADDR_OVERRUN, overrun_before);
    @(negedge pclk);
    delay_ps(2 * $urandom_range(2499, 0));
    presetn = 1'b0;
    wait_pclk(RESET_MIN_PCLK + 4);
    presetn = 1'b1;
    // an access in the first cycle after the reset
    apb_xfer(1'b1, ADDR_MU, 32'h0000_1234, 4'hF, data, status, cycles);
    check(status == APB_OKAY, $sformatf("%s: MU write in the first cycle after presetn ended with %s", mode,
                                        status_name(status)));
    expect_read(ADDR_MU, 32'h0000_1234, {mode, ": MU written in the first cycle after presetn"});
    expect_read(ADDR_CTRL, 32'h0, {mode, ": CTRL after presetn alone"});
    expect_read(ADDR_COARSE_DELAY, 32'h0, {mode, ": COARSE_DELAY after presetn alone"});
    expect_read(ADDR_NCO_FREQ, 32'h0, {mode, ": NCO_FREQ after presetn alone"});
    expect_read(ADDR_EPS, EPS_RESET, {mode, ": EPS after presetn alone"});
    expect_read(ADDR_TLL_GAIN, TLL_GAIN_RESET, {mode, ": TLL_GAIN after presetn alone"});
    expect_read(ADDR_MAIN_TAP, 32'(TAPS / 2), {mode, ": MAIN_TAP after presetn alone"});
    expect_read(ADDR_DELAY_INIT, DELAY_INIT_RESET, {mode, ": DELAY_INIT after presetn alone"});
    expect_read(ADDR_POLY_COEF, 32'h0, {mode, ": POLY_COEF[0] after presetn alone"});
    expect_read(ADDR_CLK_SEL, {31'h0, mode_b}, {mode, ": CLK_SEL kept through presetn alone"});
    expect_read(ADDR_CLK_STATUS, mode_b ? 32'h2 : 32'h1, {mode, ": CLK_STATUS kept through presetn alone"});
    expect_read(ADDR_OVERRUN, overrun_before, {mode, ": OVERRUN kept through presetn alone"});
    expect_read_masked(ADDR_STATUS, STATUS_CORE_RESET | STATUS_ABANDONED, 32'h0, {mode, ": STATUS after presetn alone"});
  endtask

  // core_rst_n alone with the case stream running; no traffic after it, so a replay can follow
  task automatic core_alone_silent(input string mode);
    bit reached;
    realtime asserted;
    @(negedge pclk);
    delay_ps(2 * $urandom_range(2499, 0));
    core_rst_n = 1'b0;
    asserted = $realtime;
    poll(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, 8, {mode, ": STATUS.CORE_RESET during core_rst_n"}, reached);
    expect_error(1'b0, tap_address(0, 1'b0), '0, 4'h0, AT_ONCE_PCLK, {mode, ": tap read during core_rst_n"});
    expect_error(1'b1, tap_address(0, 1'b0), 32'h1, 4'hF, AT_ONCE_PCLK, {mode, ": tap write during core_rst_n"});
    expect_error(1'b0, ADDR_CAPTURE + 16'h0010, '0, 4'h0, AT_ONCE_PCLK, {mode, ": capture read during core_rst_n"});
    expect_error(1'b1, ADDR_CONFIG_UPDATE, 32'h1, 4'hF, AT_ONCE_PCLK, {mode, ": CONFIG_UPDATE during core_rst_n"});
    expect_error(1'b1, ADDR_CAPTURE_START, 32'h1, 4'hF, AT_ONCE_PCLK, {mode, ": CAPTURE_START during core_rst_n"});
    while ($realtime < asserted + 30 * 2 * half_p_ps * 0.001) begin
      delay_ps(100);
    end
    @(negedge pclk);
    case_abort = 1'b1;
    tx_mode = STREAM_IDLE;
    rx_mode = STREAM_IDLE;
    core_rst_n = 1'b1;
    wait_core_out_of_reset({mode, ": after core_rst_n alone"});
    wait_ticks(4 * RX_FRAME);
  endtask

  // core_rst_n alone: outputs stop, the core answers PSLVERR, then runs on reset shadows
  task automatic core_alone_mid_traffic(input bit mode_b, input string mode, input logic [31:0] ctrl_value,
                                        input logic [31:0] mu_value);
    logic [31:0] data;
    int status;
    int cycles;
    bit reached;
    bit first_ok;
    realtime asserted;
    periodic_streams(EXPECT_TIMING);
    wait_ticks(20 * RX_FRAME);
    @(negedge pclk);
    delay_ps(2 * $urandom_range(2499, 0));
    expect_mode = EXPECT_BYPASS;
    core_rst_n = 1'b0;
    asserted = $realtime;
    while ($realtime < asserted + 12 * 2 * half_p_ps * 0.001) begin
      delay_ps(100);
    end
    @(negedge pclk);
    core_rst_n = 1'b1;

    // streams and APB in the first cycle after the reset
    rx_next = tick_count + 1;
    tx_next = tick_count + 1;
    apb_xfer(1'b1, tap_address(1, 1'b0), 32'h0005_A5A5, 4'hF, data, status, cycles);
    check(status == APB_OKAY || status == APB_ERROR,
          $sformatf("%s: tap write in the first cycle after core_rst_n ended with %s", mode, status_name(status)));
    first_ok = (status == APB_OKAY);
    wait_core_out_of_reset({mode, ": after core_rst_n alone"});
    expect_read(ADDR_OVERRUN, 32'h0, {mode, ": OVERRUN cleared by core_rst_n"});
    expect_read(ADDR_CTRL, ctrl_value, {mode, ": CTRL kept through core_rst_n alone"});
    expect_read(ADDR_MU, mu_value, {mode, ": MU kept through core_rst_n alone"});
    expect_read(ADDR_CLK_SEL, {31'h0, mode_b}, {mode, ": CLK_SEL kept through core_rst_n alone"});
    expect_read(ADDR_CLK_STATUS, mode_b ? 32'h2 : 32'h1, {mode, ": CLK_STATUS kept through core_rst_n alone"});
    expect_read_masked(ADDR_STATUS, STATUS_CAPTURE_DONE | STATUS_CAPTURE_BUSY, 32'h0, {mode, ": capture state after core_rst_n"});
    for (int k = 0; k < TAPS; k++) begin
      expect_read(tap_address(k, 1'b0), (k == 1 && first_ok) ? 32'h0005_A5A5 : 32'h0,
                  $sformatf("%s: TAP[%0d] real after core_rst_n (first write %s)", mode, k, first_ok ? "OKAY" : "PSLVERR"));
      expect_read(tap_address(k, 1'b1), 32'h0, $sformatf("%s: TAP[%0d] imaginary after core_rst_n", mode, k));
    end

    // the shadows are at their reset values, so rx_in passes through
    wait_ticks(30 * RX_FRAME);
    idle_streams();
  endtask

  task automatic resets_in_mode(input bit mode_b);
    string mode;
    bit switched;
    bit reached;
    int target_rx;
    logic [31:0] ctrl_value;
    logic [31:0] mu_value;
    mode = mode_b ? "func_B" : "func_A";
    if (mode_b) begin
      reg_write(ADDR_CLK_SEL, 32'h1);
      poll(ADDR_CLK_STATUS, 32'h3, 32'h2, 30, "func_B: CLK_STATUS after CLK_SEL = 1", reached);
      drive_b = 1'b1;
      allow_a = 1'b0;
      allow_b = 1'b1;
      wait_ticks(16);
    end
    ctrl_value = 32'h0;
    mu_value = 32'h0;
    for (int c = 0; c < case_config_count; c++) begin
      if (case_config[c][47:32] == ADDR_CTRL && case_config_tick(c) == 0) ctrl_value = case_config[c][31:0];
      if (case_config[c][47:32] == ADDR_MU && case_config_tick(c) == 0) mu_value = case_config[c][31:0];
    end

    // presetn alone, mid-traffic: the stream stays bit-exact
    fork
      play_case(case_param(1), 1'b1);
    join_none
    wait (case_rx_pos >= 60);
    tx_early_pending = 3;
    tx_early_gap = $urandom_range(TX_SLOT - 1, 1);
    rx_early_pending = 2;
    rx_early_gap = $urandom_range(RX_FRAME - 1, 1);
    wait (tx_early_pending == 0 && rx_early_pending == 0);
    poll(ADDR_OVERRUN, 32'hFFFF_FFFF, {16'd2, 16'd3}, 10, {mode, ": OVERRUN after 3 early tx and 2 early rx strobes"}, reached);
    note({mode, ": presetn alone, mid-traffic"});
    presetn_alone_mid_traffic(mode_b, mode);

    // core_rst_n alone, mid-traffic, then a replay from the start: it matches the
    // model only if the reset cleared every state of the data path
    target_rx = case_param(1) - 120;
    wait (case_rx_pos >= target_rx);
    note({mode, ": core_rst_n alone, mid-traffic, then a replay"});
    core_alone_silent(mode);
    reset_counts();
    play_case(case_param(2), 1'b1);
    check(exact_outputs == case_param(2), $sformatf("%s: replay after core_rst_n gave %0d of %0d outputs", mode,
                                                    exact_outputs, case_param(2)));
    expect_read(ADDR_OVERRUN, 32'h0, {mode, ": OVERRUN after the replay"});

    // core_rst_n alone with accesses in its first cycle after release
    note({mode, ": core_rst_n alone, accesses in the first cycle after it"});
    core_alone_mid_traffic(mode_b, mode, ctrl_value, mu_value);
  endtask

  // design review S4: a commit just after a core reset either ends with PSLVERR
  // and has no effect, or ends OKAY and takes effect
  task automatic commit_after_core_reset(input string mode);
    logic [31:0] data;
    int status;
    int cycles;
    bit reached;
    idle_streams();
    reg_write(ADDR_CTRL, CTRL_TLL_HOLD);
    reg_write(ADDR_DELAY_INIT, 32'h0001_2345);
    for (int attempt = 0; attempt < 2; attempt++) begin
      @(negedge pclk);
      delay_ps(2 * $urandom_range(2499, 0));
      pulse_resets(1'b1, 1'b0, RESET_MIN_PCLK * 2 * half_p_ps);
      @(negedge pclk);
      if (attempt == 0) begin
        apb_xfer(1'b1, ADDR_CONFIG_UPDATE, 32'h1, 4'hF, data, status, cycles);
        check(status == APB_OKAY || status == APB_ERROR, {mode, ": CONFIG_UPDATE just after core_rst_n hung"});
        wait_core_out_of_reset({mode, ": after core_rst_n before CONFIG_UPDATE"});
        wait_pclk(CONFIG_SETTLE_PCLK);
        reg_read(ADDR_TLL_STATUS, data);
        if (status == APB_OKAY) begin
          check(data == 32'h0001_2345, $sformatf("%s: CONFIG_UPDATE just after core_rst_n ended OKAY but TLL_STATUS reads %s",
                                                 mode, hex(data)));
        end else begin
          check(data != 32'h0001_2345, {mode, ": CONFIG_UPDATE just after core_rst_n ended with PSLVERR but took effect"});
        end
        note($sformatf("%s: CONFIG_UPDATE in the first cycle after core_rst_n ended %s", mode, status_name(status)));
      end else begin
        apb_xfer(1'b1, ADDR_CAPTURE_START, 32'h1, 4'hF, data, status, cycles);
        check(status == APB_OKAY || status == APB_ERROR, {mode, ": CAPTURE_START just after core_rst_n hung"});
        wait_core_out_of_reset({mode, ": after core_rst_n before CAPTURE_START"});
        wait_pclk(CONFIG_SETTLE_PCLK);
        reg_read(ADDR_STATUS, data);
        check(data[1] == (status == APB_OKAY),
              $sformatf("%s: CAPTURE_START just after core_rst_n ended %s and STATUS reads %s", mode, status_name(status), hex(data)));
        note($sformatf("%s: CAPTURE_START in the first cycle after core_rst_n ended %s", mode, status_name(status)));
      end
    end
    pulse_resets(1'b1, 1'b0, RESET_MIN_PCLK * 2 * half_p_ps);
    wait_core_out_of_reset({mode, ": after the last core_rst_n"});
  endtask

  task automatic test_resets();
    bit reached;
    load_case("main");
    start_run();
    resets_in_mode(1'b0);
    commit_after_core_reset("func_A");

    // both resets, mid-traffic in func_A
    periodic_streams(EXPECT_BYPASS);
    wait_ticks(20 * RX_FRAME);
    @(negedge pclk);
    delay_ps(2 * $urandom_range(2499, 0));
    core_rst_n = 1'b0;
    presetn = 1'b0;
    wait_pclk(12);
    tx_mode = STREAM_IDLE;
    rx_mode = STREAM_IDLE;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, "func_A: ID read in the first pclk cycle after both resets");
    wait_core_out_of_reset("func_A: after both resets");
    check_reset_values(1'b0, "after both resets in func_A");
    check_core_cleared("after both resets in func_A");
    idle_streams();

    resets_in_mode(1'b1);
    commit_after_core_reset("func_B");

    // both resets in func_B: the switch and CLK_SEL reset, clk_core returns on clk_a
    periodic_streams(EXPECT_BYPASS);
    wait_ticks(20 * RX_FRAME);
    // asserted while rx_out_valid is high (design review S5)
    @(posedge rx_out_valid);
    delay_ps(301);
    core_rst_n = 1'b0;
    presetn = 1'b0;
    drive_b = 1'b0;
    allow_a = 1'b1;
    allow_b = 1'b0;
    wait_pclk(12);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, "func_B: ID read in the first pclk cycle after both resets");
    wait_core_out_of_reset("func_B: after both resets");
    expect_read(ADDR_CLK_STATUS, 32'h1, "CLK_STATUS after both resets in func_B");
    check_reset_values(1'b0, "after both resets in func_B");
    check_core_cleared("after both resets in func_B");
    wait_ticks(20 * RX_FRAME);
    idle_streams();
  endtask

  // one reset at the minimum length, swept over a transfer between clocks
  task automatic sweep_one(input int kind, input int transfer, input int offset);
    string what;
    bit core;
    bit apb;
    bit reached;
    int tap;
    logic [31:0] old_tap;
    logic [31:0] new_tap;
    logic [31:0] old_delay;
    logic [31:0] new_delay;
    logic [31:0] overrun_before;
    logic [31:0] data;
    logic [31:0] delay_now;
    logic [31:0] result;
    int status;
    int cycles;
    bit done;
    realtime started;
    realtime ended;
    realtime asserted;
    core = (kind != 1);
    apb = (kind != 0);
    what = $sformatf("%s reset during %s, %0d pclk cycles in", kind == 0 ? "core_rst_n" : (kind == 1 ? "presetn" : "both"),
                     transfer == 0 ? "a tap write" : (transfer == 1 ? "CONFIG_UPDATE" : (transfer == 2 ? "a tap read" : "a capture read")),
                     offset);

    // a known state on both sides
    tap = $urandom_range(TAPS - 1, 0);
    old_tap = sign_extend20($urandom());
    new_tap = sign_extend20(old_tap ^ (32'h1 << $urandom_range(19, 0)));
    old_delay = 32'h0001_0000 + 32'($urandom_range(32'hFFFF, 1));
    new_delay = 32'h0000_0001 + 32'($urandom_range(32'hFFFE, 0));
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN | CTRL_TLL_HOLD);
    reg_write(ADDR_DELAY_INIT, old_delay);
    config_update();
    expect_read(ADDR_TLL_STATUS, old_delay, {what, ": TLL_STATUS before the reset"});
    reg_write(tap_address(tap, 1'b0), old_tap);
    expect_read(tap_address(tap, 1'b0), old_tap, {what, ": tap before the reset"});
    reg_write(ADDR_DELAY_INIT, new_delay);
    reg_read(ADDR_OVERRUN, overrun_before);

    // the transfer, and the reset swept across it
    done = 1'b0;
    status = APB_HUNG;
    result = '0;
    started = $realtime;
    ended = 0.0;
    fork
      begin
        case (transfer)
          0: apb_xfer(1'b1, tap_address(tap, 1'b0), new_tap, 4'hF, result, status, cycles);
          1: apb_xfer(1'b1, ADDR_CONFIG_UPDATE, 32'h1, 4'hF, result, status, cycles);
          2: apb_xfer(1'b0, tap_address(tap, 1'b0), '0, 4'h0, result, status, cycles);
          default: apb_xfer(1'b0, ADDR_CAPTURE + 16'(8 * $urandom_range(CAPTURE_PAIRS - 1, 0)), '0, 4'h0, result, status, cycles);
        endcase
        ended = (status == APB_OKAY || status == APB_ERROR) ? apb_complete_time : $realtime;
        done = 1'b1;
      end
    join_none
    delay_ps(offset * 2 * half_p_ps + 2 * $urandom_range(half_p_ps - 1, 0));
    asserted = $realtime;
    if (core) expect_mode = EXPECT_BYPASS;
    pulse_resets(core, apb, RESET_MIN_PCLK * 2 * half_p_ps);
    wait (done);

    // the transfer's outcome
    if (ended < asserted) begin
      check(status == APB_OKAY, $sformatf("%s: transfer done before the reset ended with %s", what, status_name(status)));
    end else if (apb) begin
      check(status == APB_ABORTED, $sformatf("%s: transfer ended with %s while presetn was asserted", what, status_name(status)));
    end else if (ended <= asserted + RESET_REACH_PCLK * 2 * half_p_ps * 0.001) begin
      check(status == APB_OKAY || status == APB_ERROR, $sformatf("%s: transfer ended with %s", what, status_name(status)));
    end else begin
      check(status == APB_ERROR, $sformatf("%s: transfer in flight ended with %s, %0.1f ns after the reset, expected PSLVERR",
                                           what, status_name(status), ended - asserted));
    end
    if (transfer == 2 && status == APB_OKAY) begin
      check(result === old_tap, $sformatf("%s: tap read returned %s, expected %s", what, hex(result), hex(old_tap)));
    end

    // the outcome per the reset table
    @(negedge pclk);
    wait_core_out_of_reset({what, ": recovery"});
    if (core) begin
      expect_read(tap_address(tap, 1'b0), 32'h0, {what, ": tap after the core reset"});
      reg_read(ADDR_TLL_STATUS, delay_now);
      check(delay_now != old_delay && delay_now != new_delay,
            $sformatf("%s: TLL_STATUS %s after the core reset still shows a configured delay", what, hex(delay_now)));
      wait_pclk(10);
      expect_read(tap_address(tap, 1'b0), 32'h0, {what, ": tap 10 pclk cycles after the core reset"});
      expect_read(ADDR_TLL_STATUS, delay_now, {what, ": TLL_STATUS 10 pclk cycles after the core reset"});
      expect_read(ADDR_OVERRUN, 32'h0, {what, ": OVERRUN after the core reset"});
    end else begin
      reg_read(tap_address(tap, 1'b0), data);
      if (transfer == 0) begin
        check(data === old_tap || data === new_tap, $sformatf("%s: tap reads %s, expected %s or %s", what, hex(data),
                                                              hex(old_tap), hex(new_tap)));
      end else begin
        check(data === old_tap, $sformatf("%s: tap reads %s, expected %s", what, hex(data), hex(old_tap)));
      end
      reg_read(ADDR_TLL_STATUS, delay_now);
      if (transfer == 1) begin
        check(delay_now === old_delay || delay_now === new_delay,
              $sformatf("%s: TLL_STATUS %s, expected %s or %s", what, hex(delay_now), hex(old_delay), hex(new_delay)));
      end else begin
        check(delay_now === old_delay, $sformatf("%s: TLL_STATUS %s, expected the kept shadow %s", what, hex(delay_now),
                                                 hex(old_delay)));
      end
      wait_pclk(10);
      expect_read(ADDR_TLL_STATUS, delay_now, {what, ": TLL_STATUS 10 pclk cycles after presetn"});
      expect_read(ADDR_OVERRUN, overrun_before, {what, ": OVERRUN kept through presetn alone"});
    end
    if (apb) begin
      expect_read(ADDR_CTRL, 32'h0, {what, ": CTRL after presetn"});
      expect_read(ADDR_DELAY_INIT, DELAY_INIT_RESET, {what, ": DELAY_INIT after presetn"});
      expect_read(ADDR_CLK_SEL, 32'h0, {what, ": CLK_SEL after presetn"});
    end else begin
      expect_read(ADDR_DELAY_INIT, new_delay, {what, ": DELAY_INIT kept through core_rst_n alone"});
    end
    expect_read(ADDR_CLK_STATUS, 32'h1, {what, ": CLK_STATUS after the reset"});
  endtask

  task automatic random_configuration();
    reg_write(ADDR_COARSE_DELAY, 32'($urandom_range(300, 8)));
    reg_write(ADDR_ENV_SHIFT, 32'($urandom_range(17, 12)));
    reg_write(ADDR_NCO_FREQ, $urandom() & 32'h00FF_FFFF);
    reg_write(ADDR_MU, 32'($urandom_range(32'h8000, 0)));
    reg_write(ADDR_EPS, 32'($urandom_range(32'hFFFF, 1)));
    reg_write(ADDR_MAIN_TAP, 32'($urandom_range(TAPS - 2, 1)));
    reg_write(ADDR_DELAY_INIT, 32'($urandom_range(32'h2FFFF, 0)));
    for (int j = 0; j < 16; j++) begin
      reg_write(ADDR_POLY_COEF + 16'(4 * j), 32'($signed(16'($urandom_range(4000, 0)) - 16'd2000)) & 32'hFFFF);
    end
    for (int k = 0; k < TAPS; k++) begin
      reg_write(tap_address(k, 1'b0), $urandom());
      reg_write(tap_address(k, 1'b1), $urandom());
    end
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN | ($urandom_range(1, 0) ? CTRL_ADAPT_EN : 32'h0) | ($urandom_range(1, 0) ? CTRL_SIDE_HOLD : 32'h0));
    config_update();
  endtask

  task automatic test_reset_sweep();
    string access;
    int first_transfer;
    int last_transfer;
    int offsets;
    bit reached;
    if (!$value$plusargs("access=%s", access)) access = "write";
    if (!$value$plusargs("offsets=%d", offsets)) offsets = 12;
    first_transfer = (access == "read") ? 2 : 0;
    last_transfer = first_transfer + 1;

    // both resets at the minimum length from a random start
    power_on(RESET_MIN_PCLK * 2 * half_p_ps);
    wait_core_out_of_reset("after both resets at the minimum length from a random start");
    expect_read(ADDR_CLK_STATUS, 32'h1, "CLK_STATUS after both resets from a random start");
    check_reset_values(1'b0, "after both resets from a random start");
    check_core_cleared("after both resets from a random start");

    // a random state: configuration, taps, uneven traffic with overruns
    random_configuration();
    expect_mode = EXPECT_TIMING;
    tx_extra = 3;
    rx_extra = 6;
    tx_early_chance = 10;
    rx_early_chance = 10;
    periodic_streams(EXPECT_TIMING);
    wait_ticks($urandom_range(1500, 100));
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN | CTRL_TLL_HOLD);
    config_update();
    tx_extra = 0;
    rx_extra = 0;
    tx_early_chance = 0;
    rx_early_chance = 0;
    wait (tx_early_pending == 0 && rx_early_pending == 0);
    wait_ticks(2 * RX_FRAME);

    // sparse traffic keeps frames running while the sweep stays short
    tx_period = 3 * TX_SLOT;
    rx_period = 5 * RX_FRAME;

    // each reset alone at the minimum length, then both together
    for (int kind = 0; kind < 3; kind++) begin
      for (int transfer = first_transfer; transfer <= last_transfer; transfer++) begin
        for (int offset = 0; offset < offsets; offset++) begin
          expect_mode = EXPECT_TIMING;
          sweep_one(kind, transfer, offset);
        end
      end
    end

    // the transfers still work
    expect_mode = EXPECT_TIMING;
    reg_write(ADDR_CTRL, CTRL_TLL_HOLD);
    reg_write(ADDR_DELAY_INIT, 32'h0000_4321);
    config_update();
    expect_read(ADDR_TLL_STATUS, 32'h0000_4321, "TLL_STATUS after the sweep");
    reg_write(tap_address(3, 1'b1), 32'h000F_FFFF);
    expect_read(tap_address(3, 1'b1), 32'hFFFF_FFFF, "tap write and read after the sweep");
    idle_streams();
  endtask

  task automatic test_clock_switch();
    bit switched;
    bit reached;
    logic [31:0] data;
    start_run();

    // canceller on, taps zero and frozen: the estimate is zero, so rx_out = rx_in
    reg_write(ADDR_COARSE_DELAY, 32'd16);
    reg_write(ADDR_ENV_SHIFT, 32'd14);
    reg_write(ADDR_NCO_FREQ, $urandom() & 32'h00FF_FFFF);
    reg_write(ADDR_POLY_COEF + 16'h3C, 32'h0000_4000);
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
    config_update();
    periodic_streams(EXPECT_BYPASS);
    wait_ticks(40 * RX_FRAME);

    for (int round = 0; round < 3; round++) begin
      wait_ticks($urandom_range(200, 1));
      delay_ps(2 * $urandom_range(5000, 0));
      switch_clock(1'b1, $sformatf("switch %0d, A to B", round), switched);
      wait_ticks(20 * RX_FRAME);
      expect_read(tap_address(2, 1'b0), 32'h0, "tap read in func_B");
      expect_read(ADDR_CLK_SEL, 32'h1, "CLK_SEL in func_B");
      wait_ticks($urandom_range(200, 1));
      delay_ps(2 * $urandom_range(5000, 0));
      switch_clock(1'b0, $sformatf("switch %0d, B to A", round), switched);
      wait_ticks(20 * RX_FRAME);
      expect_read(tap_address(2, 1'b0), 32'h0, "tap read back in func_A");
    end
    expect_read_masked(ADDR_STATUS, STATUS_CORE_RESET | STATUS_ABANDONED, 32'h0, "STATUS after the switches");

    // clk_b stopped: CLK_SEL = 1 leaves no branch active (design review R9)
    idle_streams();
    run_b = 1'b0;
    wait_pclk(4);
    reg_write(ADDR_CLK_SEL, 32'h1);
    poll(ADDR_CLK_STATUS, 32'h3, 32'h0, 30, "CLK_STATUS with clk_b stopped and CLK_SEL = 1", reached);
    expect_error(1'b0, ADDR_CAPTURE + 16'h0108, '0, 4'h0, AT_ONCE_PCLK, "capture read with no branch active");
    expect_error(1'b0, tap_address(0, 1'b1), '0, 4'h0, AT_ONCE_PCLK, "tap read with no branch active");
    expect_error(1'b1, ADDR_CONFIG_UPDATE, 32'h1, 4'hF, AT_ONCE_PCLK, "CONFIG_UPDATE with no branch active");
    expect_error(1'b1, ADDR_CAPTURE_START, 32'h1, 4'hF, AT_ONCE_PCLK, "CAPTURE_START with no branch active");
    expect_read(ADDR_ID, ID_VALUE, "ID with no branch active");

    // recovery through CLK_SEL = 0
    drive_b = 1'b0;
    periodic_streams(EXPECT_BYPASS);
    switch_clock(1'b0, "recovery through CLK_SEL = 0", switched);
    wait_ticks(20 * RX_FRAME);
    expect_read(tap_address(0, 1'b1), 32'h0, "tap read after the recovery");
    reg_read(ADDR_CAPTURE + 16'h0108, data);
    expect_read_masked(ADDR_STATUS, STATUS_CAPTURE_BUSY, 32'h0, "CAPTURE_START with no branch active had no effect");
    run_b = 1'b1;
    wait_pclk(4);

    // once more at a random phase with clk_b back
    wait_ticks($urandom_range(200, 1));
    delay_ps(2 * $urandom_range(5000, 0));
    switch_clock(1'b1, "switch after the recovery, A to B", switched);
    wait_ticks(20 * RX_FRAME);
    switch_clock(1'b0, "switch after the recovery, B to A", switched);
    wait_ticks(20 * RX_FRAME);

    // clk_b stopped while branch B is active, then CLK_SEL = 0, twice
    for (int round = 0; round < 2; round++) begin
      wait_ticks($urandom_range(200, 1));
      delay_ps(2 * $urandom_range(5000, 0));
      switch_clock(1'b1, $sformatf("stopped clk_b %0d, A to B", round), switched);
      wait_ticks(20 * RX_FRAME);
      interlock_with_b_stopped(round);
    end
    check(short_cycles == 0, "no short clk_core cycle seen at rx_out_valid");
    idle_streams();
  endtask

  // Branch B cannot turn off while its clock is stopped, and branch A turns
  // on only after B's turn-off has been seen, so CLK_STATUS must keep showing
  // B alone until clk_b runs again, then A alone, and never both.
  task automatic interlock_with_b_stopped(input int round);
    string what;
    logic [31:0] data;
    int status;
    int cycles;
    bit reached;
    what = $sformatf("stopped clk_b %0d", round);
    idle_streams();
    wait_pclk($urandom_range(3, 0));
    delay_ps(2 * $urandom_range(5000, 0));
    run_b = 1'b0;
    wait_pclk(2);
    reg_write(ADDR_CLK_SEL, 32'h0);
    for (int sample = 0; sample < 24; sample++) begin
      apb_xfer(1'b0, ADDR_CLK_STATUS, '0, 4'h0, data, status, cycles);
      check(status == APB_OKAY, {what, ": CLK_STATUS read failed"});
      check(data[1:0] == 2'b10,
            $sformatf("%s: CLK_STATUS reads %s %0d reads after CLK_SEL = 0 with clk_b stopped, expected branch B alone",
                      what, hex(data), sample));
    end
    expect_read(ADDR_CLK_SEL, 32'h0, {what, ": CLK_SEL"});

    // clk_b runs again: B turns off, then A turns on
    run_b = 1'b1;
    reached = 1'b0;
    for (int attempt = 0; attempt < 30; attempt++) begin
      apb_xfer(1'b0, ADDR_CLK_STATUS, '0, 4'h0, data, status, cycles);
      check(status == APB_OKAY, {what, ": CLK_STATUS read failed"});
      check(data[1:0] != 2'b11, {what, ": CLK_STATUS shows both branches active after clk_b restarts"});
      if (data[1:0] == 2'b01) begin
        reached = 1'b1;
        break;
      end
    end
    check(reached, {what, ": CLK_STATUS never showed branch A alone after clk_b restarted"});

    // the streams go on in func_A with the output exact
    drive_b = 1'b0;
    allow_a = 1'b1;
    allow_b = 1'b0;
    wait_pclk(2);
    reset_counts();
    periodic_streams(EXPECT_BYPASS);
    wait_ticks(30 * RX_FRAME);
    check(exact_outputs >= 20, $sformatf("%s: %0d outputs on time in func_A after the switch", what, exact_outputs));
    expect_read(tap_address(2, 1'b0), 32'h0, {what, ": tap read in func_A"});
  endtask

  // capture 2,048 pairs, read them back, seed the taps
  task automatic read_pair(input int pair);
    logic [31:0] data;
    reg_read(ADDR_CAPTURE + 16'(8 * pair), data);
    capture_ref[pair] = data;
    reg_read(ADDR_CAPTURE + 16'(8 * pair + 4), data);
    capture_res[pair] = data;
    capture_read[pair] = 1'b1;
  endtask

  task automatic test_capture_taps();
    int start_rx;
    int start_before;
    int target_rx;
    int first_pair;
    int low;
    int high;
    int match_count;
    int compared;
    bit reached;
    bit all_pairs;
    bit play_done;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] seeds [0:2*TAPS-1];
    load_case("main");
    all_pairs = $test$plusargs("capture_all");
    start_run();
    play_done = 1'b0;
    fork
      begin
        play_case(case_rx_count, 1'b1);
        play_done = 1'b1;
      end
    join_none
    target_rx = case_param(3);
    wait (case_rx_pos >= target_rx);
    start_before = case_rx_pos;
    reg_write(ADDR_CAPTURE_START, 32'h1);
    start_rx = case_rx_pos;
    poll(ADDR_STATUS, STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE, STATUS_CAPTURE_BUSY, 10, "STATUS.CAPTURE_BUSY after CAPTURE_START", reached);
    expect_error(1'b1, ADDR_CAPTURE_START, 32'h1, 4'hF, AT_ONCE_PCLK, "CAPTURE_START while a capture runs");

    // reads that meet the capture's writes
    wait (case_rx_pos >= start_rx + 100);
    for (int p = 0; p < 16; p++) read_pair(p);
    wait (play_done);
    expect_read_masked(ADDR_STATUS, STATUS_CAPTURE_BUSY | STATUS_CAPTURE_DONE, STATUS_CAPTURE_DONE, "STATUS after 2,048 pairs");

    // read back
    for (int p = 16; p < CAPTURE_PAIRS; p++) begin
      if (all_pairs || p >= CAPTURE_PAIRS - 16 || (p >= 1016 && p < 1032) || (p % 61) == 7) begin
        read_pair(p);
      end
    end

    // align with the model's pairs: the capture starts at the frame after CAPTURE_START lands
    low = -1;
    for (int q = 0; q < case_pair_count; q++) begin
      if (low < 0 && int'(case_pairs[q][79:64]) >= start_before - 1) low = q;
    end
    first_pair = -1;
    match_count = 0;
    if (low >= 0) begin
      high = low + 40;
      for (int q = low; q <= high && q + CAPTURE_PAIRS <= case_pair_count; q++) begin
        bit same;
        same = 1'b1;
        for (int p = 0; p < 16; p++) begin
          if (case_pairs[q + p][63:32] !== capture_ref[p] || case_pairs[q + p][31:0] !== capture_res[p]) same = 1'b0;
        end
        if (same) begin
          match_count = match_count + 1;
          if (first_pair < 0) first_pair = q;
        end
      end
    end
    check(first_pair >= 0, $sformatf("capture: pairs 0 to 15 match no run of model pairs after CAPTURE_START (rx %0d)", start_rx));
    if (first_pair < 0) begin
      for (int p = 0; p < 4; p++) begin
        note($sformatf("capture: pair %0d read %s %s", p, hex(capture_ref[p]), hex(capture_res[p])));
      end
      for (int q = (low < 0 ? 0 : low); q < low + 6 && q < case_pair_count && q >= 0; q++) begin
        note($sformatf("capture: model pair %0d (rx %0d) %s %s", q, int'(case_pairs[q][79:64]), hex(case_pairs[q][63:32]),
                       hex(case_pairs[q][31:0])));
      end
    end
    check(match_count <= 1, "capture: the first pairs match more than one place in the model's pairs");
    if (first_pair >= 0) begin
      note($sformatf("capture: pair 0 is the model's pair %0d, of rx sample %0d; CAPTURE_START written from rx sample %0d to %0d",
                     first_pair, int'(case_pairs[first_pair][79:64]), start_before, start_rx));
      check(int'(case_pairs[first_pair][79:64]) <= start_rx + 8, "capture: the capture started more than 8 frames after CAPTURE_START");
      compared = 0;
      for (int p = 0; p < CAPTURE_PAIRS; p++) begin
        if (capture_read[p]) begin
          compared = compared + 1;
          check(capture_ref[p] === case_pairs[first_pair + p][63:32],
                $sformatf("capture: pair %0d reference %s, model %s", p, hex(capture_ref[p]), hex(case_pairs[first_pair + p][63:32])));
          check(capture_res[p] === case_pairs[first_pair + p][31:0],
                $sformatf("capture: pair %0d residual %s, model %s", p, hex(capture_res[p]), hex(case_pairs[first_pair + p][31:0])));
        end
      end
      note($sformatf("capture: %0d pairs read back and compared", compared));
    end

    // the adapted taps, then tap writes while adapting are refused
    check_snapshot(case_rx_count);
    reg_read(tap_address(4, 1'b0), value);
    expect_error(1'b1, tap_address(4, 1'b0), value ^ 32'h0000_0100, 4'hF, AT_ONCE_PCLK, "tap write while ADAPT_EN is set");
    expect_read(tap_address(4, 1'b0), value, "tap after a refused write");

    // seed with adaptation frozen
    reg_read(ADDR_CTRL, data);
    reg_write(ADDR_CTRL, data & ~CTRL_ADAPT_EN);
    config_update();
    for (int w = 0; w < 2 * TAPS; w++) begin
      seeds[w] = $urandom();
      if (w == 0) seeds[w] = 32'hFFF8_0000;
      if (w == 1) seeds[w] = 32'h0007_FFFF;
      if (w == 2) seeds[w] = 32'h1238_0000;
      reg_write(tap_address(w / 2, w[0]), seeds[w]);
    end
    for (int w = 0; w < 2 * TAPS; w++) begin
      expect_read(tap_address(w / 2, w[0]), sign_extend20(seeds[w]), $sformatf("TAP[%0d] %s seeded", w / 2, w[0] ? "imaginary" : "real"));
    end
    for (int k = TAPS; k < TAP_SLOTS; k++) begin
      expect_error(1'b0, tap_address(k, 1'b0), '0, 4'h0, AT_ONCE_PCLK, $sformatf("read of TAP[%0d], at or above K", k));
      expect_error(1'b1, tap_address(k, 1'b1), 32'h1, 4'hF, AT_ONCE_PCLK, $sformatf("write of TAP[%0d], at or above K", k));
    end

    // the estimate uses seeded taps: a seeded case after a core reset, bit-exact
    @(negedge pclk);
    core_rst_n = 1'b0;
    wait_pclk(RESET_MIN_PCLK + 2);
    core_rst_n = 1'b1;
    wait_core_out_of_reset("after the core reset before the seeded case");
    load_case("seeded");
    reset_counts();
    play_case(case_rx_count, 1'b1);
    check(exact_outputs == case_rx_count, $sformatf("seeded: %0d outputs for %0d rx samples", exact_outputs, case_rx_count));
    check_snapshot(case_rx_count);
  endtask

  task automatic test_overrun_gap();
    bit play_done;
    int target_rx;
    logic [31:0] first_re;
    logic [31:0] first_im;
    load_case("overrun_gap");
    start_run();
    reset_counts();
    play_done = 1'b0;
    fork
      begin
        play_case(case_rx_count, 1'b1);
        play_done = 1'b1;
      end
    join_none

    // adaptation pauses while no reference arrives
    target_rx = case_param(0);
    wait (case_rx_pos >= target_rx);
    reg_read(tap_address(TAPS / 2, 1'b0), first_re);
    reg_read(tap_address(TAPS / 2, 1'b1), first_im);
    target_rx = case_param(1);
    wait (case_rx_pos >= target_rx);
    expect_read(tap_address(TAPS / 2, 1'b0), first_re, "main tap real across frames without a new reference");
    expect_read(tap_address(TAPS / 2, 1'b1), first_im, "main tap imaginary across frames without a new reference");
    wait (play_done);
    check(exact_outputs == case_param(2), $sformatf("overrun_gap: %0d outputs, the model accepted %0d rx samples",
                                                    exact_outputs, case_param(2)));
    check_snapshot(case_rx_count);

    // zero shifts in: with the regressor empty the estimate is zero
    for (int r = case_param(4); r < case_param(5); r++) begin
      if (case_seen_valid[r]) begin
        check(case_seen[r] === case_rx[r][63:32], $sformatf("overrun_gap: rx sample %0d with an empty regressor gave %s from %s",
                                                            r, hex(case_seen[r]), hex(case_rx[r][63:32])));
      end
    end
  endtask

  task automatic test_bypass();
    logic [31:0] saved;
    start_run();
    reg_write(ADDR_COARSE_DELAY, 32'd40);
    reg_write(ADDR_ENV_SHIFT, 32'd15);
    reg_write(ADDR_NCO_FREQ, 32'h0012_3456);
    reg_write(ADDR_MU, 32'h0000_4000);
    for (int j = 0; j < 16; j++) reg_write(ADDR_POLY_COEF + 16'(4 * j), 32'($urandom_range(3000, 0)));
    for (int k = 0; k < TAPS; k++) begin
      reg_write(tap_address(k, 1'b0), $urandom());
      reg_write(tap_address(k, 1'b1), $urandom());
    end
    reg_write(ADDR_CTRL, CTRL_ADAPT_EN);
    config_update();

    // CANCEL_EN = 0 with the taps adapting: rx_in passes through exactly
    reset_counts();
    periodic_streams(EXPECT_BYPASS);
    rx_extra = 9;
    wait_ticks(150 * RX_FRAME);
    idle_streams();
    check(latency_min == RX_LATENCY && latency_max == RX_LATENCY,
          $sformatf("bypass: latency %0d to %0d cycles, expected %0d", latency_min, latency_max, RX_LATENCY));
    check(exact_outputs > 60, $sformatf("bypass: only %0d outputs", exact_outputs));

    // CANCEL_EN = 1 with zero taps frozen: the same latency
    reg_write(ADDR_CTRL, 32'h0);
    config_update();
    clear_taps();
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN);
    config_update();
    latency_min = 1000;
    latency_max = -1;
    reset_counts();
    unchecked_strobes = 2;
    periodic_streams(EXPECT_BYPASS);
    rx_extra = 9;
    wait_ticks(60 * RX_FRAME);
    idle_streams();
    rx_extra = 0;
    check(latency_min == RX_LATENCY && latency_max == RX_LATENCY,
          $sformatf("canceller on: latency %0d to %0d cycles, expected %0d", latency_min, latency_max, RX_LATENCY));
    expect_read(ADDR_OVERRUN, 32'h0, "OVERRUN after the bypass run");
  endtask

  task automatic test_apb_errors();
    logic [31:0] data;
    logic [31:0] value;
    int status;
    int cycles;
    bit reached;
    bit done;
    logic [15:0] unknown [0:11];
    logic [31:0] tll_before;
    start_run();
    check_reset_values(1'b0, "after power-on");
    check_core_cleared("after power-on");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after power-on");
    reg_read(ADDR_TLL_STATUS, tll_before);

    // address bits 1:0 are ignored
    expect_read(ADDR_ID | 16'h3, ID_VALUE, "ID at byte offset 3");
    reg_write(ADDR_MU | 16'h2, 32'h0000_0777);
    expect_read(ADDR_MU, 32'h0000_0777, "MU written at byte offset 2");

    // field widths and limits
    reg_write(ADDR_CTRL, 32'hFFFF_FFF0);
    expect_read(ADDR_CTRL, 32'h0, "CTRL after writing bits that are not fields");
    reg_write(ADDR_COARSE_DELAY, 32'hFFFF_FFFF);
    expect_read(ADDR_COARSE_DELAY, 32'h0000_07FF, "COARSE_DELAY field");
    reg_write(ADDR_ENV_SHIFT, 32'hFFFF_FFFF);
    expect_read(ADDR_ENV_SHIFT, 32'h0000_001F, "ENV_SHIFT reads back as written");
    reg_write(ADDR_NCO_FREQ, 32'hFFFF_FFFF);
    expect_read(ADDR_NCO_FREQ, 32'h00FF_FFFF, "NCO_FREQ field");
    reg_write(ADDR_MU, 32'h0000_8001);
    expect_read(ADDR_MU, 32'h0000_8000, "MU write above 0.5");
    reg_write(ADDR_MU, 32'hFFFF_FFFF);
    expect_read(ADDR_MU, 32'h0000_8000, "MU write of all ones");
    reg_write(ADDR_MU, 32'h0000_8000);
    expect_read(ADDR_MU, 32'h0000_8000, "MU write of 0.5");
    reg_write(ADDR_MU, 32'h0000_7FFF);
    expect_read(ADDR_MU, 32'h0000_7FFF, "MU write below 0.5");
    reg_write(ADDR_EPS, 32'hFFFF_FFFF);
    expect_read(ADDR_EPS, 32'h00FF_FFFF, "EPS field");
    reg_write(ADDR_TLL_GAIN, 32'hFFFF_FFFF);
    expect_read(ADDR_TLL_GAIN, 32'h0000_1F1F, "TLL_GAIN fields");
    reg_write(ADDR_MAIN_TAP, 32'hFFFF_FFF5);
    expect_read(ADDR_MAIN_TAP, 32'h0000_0005, "MAIN_TAP field");
    reg_write(ADDR_DELAY_INIT, 32'hFFFF_FFFF);
    expect_read(ADDR_DELAY_INIT, 32'h0003_FFFF, "DELAY_INIT field");
    reg_write(ADDR_POLY_COEF + 16'h24, 32'hFFFF_FFFF);
    expect_read(ADDR_POLY_COEF + 16'h24, 32'h0000_FFFF, "POLY_COEF[9] field");
    reg_write(ADDR_CLK_SEL, 32'hFFFF_FFFE);
    expect_read(ADDR_CLK_SEL, 32'h0, "CLK_SEL after writing bits that are not fields");
    reg_write(tap_address(5, 1'b1), 32'hABC8_0001);
    expect_read(tap_address(5, 1'b1), 32'hFFF8_0001, "tap sign extension");
    reg_write(tap_address(5, 1'b1), 32'hFFF7_FFFF);
    expect_read(tap_address(5, 1'b1), 32'h0007_FFFF, "tap sign extension of a positive value");

    // unknown addresses
    unknown[0] = 16'h0044;
    unknown[1] = 16'h0048;
    unknown[2] = 16'h007C;
    unknown[3] = 16'h00C0;
    unknown[4] = 16'h00FC;
    unknown[5] = 16'h0180;
    unknown[6] = 16'h0200;
    unknown[7] = 16'h1000;
    unknown[8] = 16'h3FFC;
    unknown[9] = 16'h8000;
    unknown[10] = 16'hC004;
    unknown[11] = 16'hFFFC;
    for (int u = 0; u < 12; u++) begin
      expect_error(1'b0, unknown[u], '0, 4'h0, AT_ONCE_PCLK, "read of an unknown address");
      expect_error(1'b1, unknown[u], 32'hFFFF_FFFF, 4'hF, AT_ONCE_PCLK, "write of an unknown address");
    end

    // partial strobes end with PSLVERR and change nothing
    reg_write(ADDR_NCO_FREQ, 32'h0012_3456);
    for (int s = 0; s < 15; s++) begin
      expect_error(1'b1, ADDR_NCO_FREQ, 32'h00AB_CDEF, 4'(s), AT_ONCE_PCLK, $sformatf("NCO_FREQ write with PSTRB %04b", 4'(s)));
    end
    expect_read(ADDR_NCO_FREQ, 32'h0012_3456, "NCO_FREQ after partial writes");
    reg_write(tap_address(7, 1'b0), 32'h0001_1111);
    expect_error(1'b1, tap_address(7, 1'b0), 32'h0002_2222, 4'b0111, AT_ONCE_PCLK, "tap write with PSTRB 0111");
    expect_read(tap_address(7, 1'b0), 32'h0001_1111, "tap after a partial write");
    expect_error(1'b1, ADDR_CONFIG_UPDATE, 32'h1, 4'b0001, AT_ONCE_PCLK, "CONFIG_UPDATE with PSTRB 0001");
    expect_error(1'b1, ADDR_CLK_SEL, 32'h1, 4'b1110, AT_ONCE_PCLK, "CLK_SEL with PSTRB 1110");
    expect_read(ADDR_CLK_STATUS, 32'h1, "CLK_STATUS after a partial CLK_SEL write");

    // taps at and above K
    for (int k = TAPS; k < TAP_SLOTS; k++) begin
      expect_error(1'b0, tap_address(k, 1'b0), '0, 4'h0, AT_ONCE_PCLK, $sformatf("read of TAP[%0d] real", k));
      expect_error(1'b0, tap_address(k, 1'b1), '0, 4'h0, AT_ONCE_PCLK, $sformatf("read of TAP[%0d] imaginary", k));
      expect_error(1'b1, tap_address(k, 1'b0), 32'h5, 4'hF, AT_ONCE_PCLK, $sformatf("write of TAP[%0d] real", k));
    end

    // tap writes while adapting
    reg_write(ADDR_CTRL, CTRL_ADAPT_EN);
    config_update();
    expect_error(1'b1, tap_address(7, 1'b0), 32'h0003_3333, 4'hF, AT_ONCE_PCLK, "tap write while ADAPT_EN is set");
    expect_read(tap_address(7, 1'b0), 32'h0001_1111, "tap after a write while adapting");
    reg_write(ADDR_CTRL, 32'h0);
    config_update();

    // read-only registers ignore writes
    reg_write(ADDR_TAP + 16'h10, 32'h0000_0042);
    value = 32'h0000_0042;
    apb_xfer(1'b1, ADDR_ID, 32'h0, 4'hF, data, status, cycles);
    check(status != APB_HUNG, "write of ID hung");
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    apb_xfer(1'b1, ADDR_OVERRUN, 32'hFFFF_FFFF, 4'hF, data, status, cycles);
    check(status != APB_HUNG, "write of OVERRUN hung");
    expect_read(ADDR_OVERRUN, 32'h0, "OVERRUN after a write");
    apb_xfer(1'b1, ADDR_TLL_STATUS, 32'h0, 4'hF, data, status, cycles);
    check(status != APB_HUNG, "write of TLL_STATUS hung");
    expect_read(ADDR_TLL_STATUS, tll_before, "TLL_STATUS after a write");

    // a timeout: clk_a stops while a tap read waits for its answer
    apb_sync();
    done = 1'b0;
    fork
      begin
        apb_xfer(1'b0, ADDR_TAP + 16'h10, '0, 4'h0, data, status, cycles);
        done = 1'b1;
      end
    join_none
    delay_ps(2 * $urandom_range(300, 100) + 1);
    run_a = 1'b0;
    wait (done);
    check(status == APB_ERROR, $sformatf("tap read with clk_core stopped ended with %s, expected PSLVERR", status_name(status)));
    check(cycles >= ACCESS_TIMEOUT_PCLK - 2 && cycles <= ACCESS_TIMEOUT_PCLK + 6,
          $sformatf("timeout after %0d pclk cycles, the specification says 64", cycles));
    expect_read_masked(ADDR_STATUS, STATUS_ABANDONED, STATUS_ABANDONED, "STATUS.ABANDONED after the timeout");
    expect_error(1'b0, tap_address(3, 1'b0), '0, 4'h0, AT_ONCE_PCLK, "tap read while an abandoned access is open");
    expect_error(1'b0, ADDR_CAPTURE, '0, 4'h0, AT_ONCE_PCLK, "capture read while an abandoned access is open");
    expect_read(ADDR_ID, ID_VALUE, "ID read while an abandoned access is open");
    reg_write(ADDR_CLK_SEL, 32'h0);
    run_a = 1'b1;
    poll(ADDR_STATUS, STATUS_ABANDONED, 32'h0, 40, "STATUS.ABANDONED after the late answer", reached);
    reg_write(tap_address(3, 1'b0), 32'h0000_0333);
    expect_read(tap_address(3, 1'b0), 32'h0000_0333, "tap read after the abandoned access");
    expect_read(ADDR_TAP + 16'h10, value, "TAP[2] real after the abandoned access");

    // an abandoned tap write may still take effect
    apb_sync();
    done = 1'b0;
    fork
      begin
        apb_xfer(1'b1, tap_address(6, 1'b1), 32'h0000_0666, 4'hF, data, status, cycles);
        done = 1'b1;
      end
    join_none
    delay_ps(2 * $urandom_range(300, 100) + 1);
    run_a = 1'b0;
    wait (done);
    check(status == APB_ERROR, $sformatf("tap write with clk_core stopped ended with %s", status_name(status)));
    run_a = 1'b1;
    poll(ADDR_STATUS, STATUS_ABANDONED, 32'h0, 40, "STATUS.ABANDONED after the late write answer", reached);
    reg_read(tap_address(6, 1'b1), data);
    check(data == 32'h0 || data == 32'h0000_0666, $sformatf("abandoned tap write left %s", hex(data)));
    expect_read(ADDR_CLK_STATUS, 32'h1, "CLK_STATUS at the end");

    // the core path still carries data
    periodic_streams(EXPECT_TIMING);
    wait_ticks(20 * RX_FRAME);
    idle_streams();
  endtask

  // design review R3: a fractional delay step after convergence
  task automatic test_timing_step();
    bit play_done;
    int step_rx;
    int recover;
    int window;
    real before_power;
    real after_power;
    real input_power;
    real value;
    logic [31:0] delay_now;
    load_case("timing_step");
    step_rx = case_param(0);
    recover = case_param(1);
    window = case_param(2);
    start_run();
    reset_counts();
    play_case(case_rx_count, 1'b1);
    check(exact_outputs == case_rx_count, $sformatf("timing_step: %0d outputs for %0d rx samples", exact_outputs, case_rx_count));
    check_snapshot(case_rx_count);

    // residual power from the outputs seen, against the rx input power
    before_power = 0.0;
    after_power = 0.0;
    input_power = 0.0;
    for (int r = step_rx - window; r < step_rx; r++) begin
      value = $itor($signed(case_seen[r][31:16]));
      before_power = before_power + value * value;
      value = $itor($signed(case_seen[r][15:0]));
      before_power = before_power + value * value;
      value = $itor($signed(case_rx[r][63:48]));
      input_power = input_power + value * value;
      value = $itor($signed(case_rx[r][47:32]));
      input_power = input_power + value * value;
    end
    for (int r = step_rx + recover; r < step_rx + recover + window && r < case_rx_count; r++) begin
      value = $itor($signed(case_seen[r][31:16]));
      after_power = after_power + value * value;
      value = $itor($signed(case_seen[r][15:0]));
      after_power = after_power + value * value;
    end
    note($sformatf("timing_step: residual %0.1f dB below rx before the step, %0.1f dB at %0d samples after it",
                   10.0 * $log10(input_power / (before_power + 1.0)), 10.0 * $log10(input_power / (after_power + 1.0)), recover));
    check(input_power > 100.0 * before_power, "timing_step: the canceller had not converged 20 dB before the step");
    check(after_power < 2.0 * before_power + 1.0,
          $sformatf("timing_step: the residual did not recover within 3 dB %0d samples after the step", recover));
    reg_read(ADDR_TLL_STATUS, delay_now);
    check(delay_now[17:0] >= 18'(case_param(3) - case_param(4)) && delay_now[17:0] <= 18'(case_param(3) + case_param(4)),
          $sformatf("timing_step: TLL_STATUS %s, the true delay is %s within %s", hex(delay_now), hex(32'(case_param(3))),
                    hex(32'(case_param(4)))));

    // track: the delay found is written back to DELAY_INIT and held while all taps adapt
    reg_write(ADDR_DELAY_INIT, delay_now);
    reg_write(ADDR_CTRL, CTRL_CANCEL_EN | CTRL_ADAPT_EN | CTRL_TLL_HOLD);
    config_update();
    expect_read(ADDR_TLL_STATUS, delay_now, "timing_step: TLL_STATUS at the start of the track phase");
    periodic_streams(EXPECT_TIMING);
    wait_ticks(60 * RX_FRAME);
    expect_read(ADDR_TLL_STATUS, delay_now, "timing_step: TLL_STATUS held through the track phase");
    idle_streams();
  endtask

  // design review R12: the largest MU converges without saturation
  task automatic test_max_step();
    int window;
    real input_power;
    real last_power;
    real value;
    logic [31:0] data;
    load_case("max_step");
    window = case_param(0);
    start_run();
    reset_counts();
    play_case(case_rx_count, 1'b1);
    expect_read(ADDR_MU, 32'h0000_8000, "MU of the case");
    check(exact_outputs == case_rx_count, $sformatf("max_step: %0d outputs for %0d rx samples", exact_outputs, case_rx_count));
    check_snapshot(case_rx_count);
    input_power = 0.0;
    last_power = 0.0;
    for (int r = case_rx_count - window; r < case_rx_count; r++) begin
      value = $itor($signed(case_rx[r][63:48]));
      input_power = input_power + value * value;
      value = $itor($signed(case_rx[r][47:32]));
      input_power = input_power + value * value;
      value = $itor($signed(case_seen[r][31:16]));
      last_power = last_power + value * value;
      value = $itor($signed(case_seen[r][15:0]));
      last_power = last_power + value * value;
    end
    note($sformatf("max_step: residual %0.1f dB below rx over the last %0d samples", 10.0 * $log10(input_power / (last_power + 1.0)), window));
    check(input_power > 100.0 * last_power, "max_step: the residual did not fall 20 dB below rx at MU = 0.5");
    for (int k = 0; k < TAPS; k++) begin
      for (int part = 0; part < 2; part++) begin
        reg_read(tap_address(k, part[0]), data);
        check(data !== 32'h0007_FFFF && data !== 32'hFFF8_0000, $sformatf("max_step: TAP[%0d] saturated (%s)", k, hex(data)));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // main

  initial begin
    int period_ps;
    real period_in;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    tx_i = '0;
    tx_q = '0;
    tx_valid = 1'b0;
    rx_in_i = '0;
    rx_in_q = '0;
    rx_in_valid = 1'b0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clk_a = 1'b0;
    clk_b = 1'b0;
    pclk = 1'b0;
    scan_clk = 1'b0;
    for (int r = 0; r < MAX_RX; r++) begin
      case_seen[r] = '0;
      case_seen_valid[r] = 1'b0;
    end
    for (int p = 0; p < CAPTURE_PAIRS; p++) begin
      capture_read[p] = 1'b0;
      capture_ref[p] = '0;
      capture_res[p] = '0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end else begin
      seed = -1;
    end
    period_in = 0.8138;
    if ($value$plusargs("period_ns=%f", period_in)) begin
      note($sformatf("clk_a period %0.4f ns from the command line", period_in));
    end
    period_ps = int'(period_in * 1000.0 + 0.5);
    half_a_ps = period_ps / 2;
    if (half_a_ps % 2 == 0) begin
      note("clk_a half period is an even number of picoseconds, so drives may meet clk_a edges during a clock switch");
    end
    half_b_ps = 509;
    half_p_ps = 5000;
    start_b_ps = 2 * $urandom_range(half_b_ps * 2, 0) + 1;
    start_clocks();
    $display("test %s, seed %0d, clk_a %0d ps, clk_b %0d ps, clk_b offset %0d ps", test_name, seed,
             2 * half_a_ps, 2 * half_b_ps, start_b_ps);
    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "clock_switch": test_clock_switch();
      "capture_taps": test_capture_taps();
      "overrun_gap": test_overrun_gap();
      "bypass": test_bypass();
      "apb_errors": test_apb_errors();
      "timing_step": test_timing_step();
      "max_step": test_max_step();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // watchdog in simulated time
  initial begin
    longint limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) limit_us = 2000;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0d us of simulated time", limit_us));
    finish_run();
  end

endmodule
