`timescale 1ps/1ps

module im2c_switch_netlist_tb;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_CONFIG_UPDATE = 16'h0008;
  localparam logic [15:0] ADDR_CLK_SEL = 16'h000C;
  localparam logic [15:0] ADDR_CLK_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_OVERRUN = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h494D_3243;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;

  // figures of the specification
  localparam int PHASE_FLOOR_PS = 407;
  localparam int VALID_BACK_CYCLES = 64;
  localparam int RESET_MIN_PCLK = 8;
  localparam int TX_SLOT = 4;
  localparam int RX_FRAME = 8;

  // sources in whole picoseconds: clk_a is 407 ps high and 407 ps low, and
  // clk_b is 509 ps high and 508 or 509 ps low, 1017.25 ps on average
  localparam int HALF_A_PS = 407;
  localparam int HIGH_B_PS = 509;
  localparam int LOW_B_PS = 508;
  localparam int HALF_P_PS = 5000;

  // the neighbours launch on clk_core, and the port budgets count from its
  // arrival at the registers, so inputs change 560 ps after the rising edge
  // at the rx_out register's clock pin, after the 360 ps input budget and
  // before the next edge of either source
  localparam int DRIVE_PS = 560;
  localparam int APB_DRIVE_PS = 1000;

  // rx_in driven after edge n is taken at n+1 and rx_out is registered at
  // n+3, so the sample taken at edge n+4 holds it
  localparam int RX_SAMPLE_LATENCY = 4;

  // bench limits
  localparam int APB_HANG_PCLK = 200;
  localparam int STATUS_READS = 40;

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

  // points of measurement in the routed netlist
  wire switch_output = dut.\u_clk_mux.u_core_test_mux.u_cell .Y;
  wire register_clock = dut.\u_rx_path.rx_out_valid$_DFF_PP0_ .CLK;
  wire gated_a = dut.\u_clk_mux.u_gate_a.u_cell .GCLK;
  wire gated_b = dut.\u_clk_mux.u_gate_b.u_cell .GCLK;

  // run state
  int seed = 1;
  int rounds = 3;
  int errors = 0;
  int checks = 0;
  bit measuring = 1'b0;
  bit streaming = 1'b0;
  int switch_index = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("SWITCH ERROR %s (at %0d ps)", message, $time);
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks = checks + 1;
    if (!condition) begin
      fail(message);
    end
  endtask

  // clocks

  int start_b_ps = 0;
  int start_p_ps = 0;
  longint last_rise_a = -1;
  longint last_rise_b = -1;

  always @(posedge clk_a) last_rise_a = $time;
  always @(posedge clk_b) last_rise_b = $time;

  task automatic start_clocks();
    fork
      begin
        clk_a = 1'b0;
        forever begin
          #(HALF_A_PS);
          clk_a = 1'b1;
          #(HALF_A_PS);
          clk_a = 1'b0;
        end
      end
      begin
        int count;
        count = 0;
        clk_b = 1'b0;
        #(start_b_ps);
        forever begin
          clk_b = 1'b1;
          #(HIGH_B_PS);
          clk_b = 1'b0;
          count = count + 1;
          #(count % 4 == 0 ? LOW_B_PS + 1 : LOW_B_PS);
        end
      end
      begin
        pclk = 1'b0;
        #(start_p_ps);
        forever begin
          pclk = 1'b1;
          #(HALF_P_PS);
          pclk = 1'b0;
          #(HALF_P_PS);
        end
      end
      begin
        scan_clk = 1'b0;
        #(1234);
        forever begin
          scan_clk = 1'b1;
          #(5000);
          scan_clk = 1'b0;
          #(5000);
        end
      end
    join_none
  endtask

  // phase measurement

  localparam longint NONE = 1_000_000_000;

  // rise and fall delays differ along the clock path, so each phase of a
  // source arrives a few picoseconds longer or shorter than it left; a phase
  // inside a switch window must be no shorter than the shortest one outside
  // the windows, less the rounding of the delays to 1 ps, or the switch has
  // cut it
  localparam int ROUNDING_PS = 2;
  localparam int MAX_SWITCHES = 64;

  typedef struct {
    string name;
    longint last_rise;
    longint last_fall;
    longint min_high;
    longint min_low;
    longint min_high_at;
    longint min_low_at;
    longint steady_high;
    longint steady_low;
    longint window_high;
    longint window_low;
    int short_phases;
    longint rises;
  } phase_t;

  phase_t at_output;
  phase_t at_register;
  bit in_window = 1'b0;

  // window minima: output high and low, register high and low
  longint switch_minima [MAX_SWITCHES][4];
  string switch_names [MAX_SWITCHES];

  function automatic void phase_clear(ref phase_t point, input string name);
    point.name = name;
    point.last_rise = -1;
    point.last_fall = -1;
    point.min_high = NONE;
    point.min_low = NONE;
    point.min_high_at = -1;
    point.min_low_at = -1;
    point.steady_high = NONE;
    point.steady_low = NONE;
    point.window_high = NONE;
    point.window_low = NONE;
    point.short_phases = 0;
    point.rises = 0;
  endfunction

  task automatic phase_width(ref phase_t point, input bit high, input longint width);
    if (high) begin
      if (width < point.min_high) begin
        point.min_high = width;
        point.min_high_at = $time;
      end
      if (in_window && width < point.window_high) point.window_high = width;
      if (!in_window && width < point.steady_high) point.steady_high = width;
    end else begin
      if (width < point.min_low) begin
        point.min_low = width;
        point.min_low_at = $time;
      end
      if (in_window && width < point.window_low) point.window_low = width;
      if (!in_window && width < point.steady_low) point.steady_low = width;
    end
    if (width < PHASE_FLOOR_PS) begin
      point.short_phases = point.short_phases + 1;
      if (point.short_phases <= 5) begin
        fail($sformatf("%s %s for %0d ps, under the %0d ps floor%s", point.name, high ? "high" : "low",
                       width, PHASE_FLOOR_PS, in_window ? " (in a switch window)" : ""));
      end
    end
  endtask

  // measured from the reset release on
  task automatic phase_edge(ref phase_t point, input logic value);
    if (!measuring) begin
      return;
    end
    if (value !== 1'b0 && value !== 1'b1) begin
      fail($sformatf("%s is %b", point.name, value));
      return;
    end
    if (value === 1'b1) begin
      point.rises = point.rises + 1;
      if (point.last_fall >= 0) phase_width(point, 1'b0, $time - point.last_fall);
      point.last_rise = $time;
    end else begin
      if (point.last_rise >= 0) phase_width(point, 1'b1, $time - point.last_rise);
      point.last_fall = $time;
    end
  endtask

  always @(switch_output) phase_edge(at_output, switch_output);
  always @(register_clock) phase_edge(at_register, register_clock);

  longint window_start = -1;

  function automatic void window_open();
    window_start = $time;
    at_output.window_high = NONE;
    at_output.window_low = NONE;
    at_register.window_high = NONE;
    at_register.window_low = NONE;
    in_window = 1'b1;
  endfunction

  function automatic void window_close(input int index);
    in_window = 1'b0;
    $display("SWITCH WINDOW %0d from %0d ps to %0d ps", index, window_start, $time);
    switch_minima[index][0] = at_output.window_high;
    switch_minima[index][1] = at_output.window_low;
    switch_minima[index][2] = at_register.window_high;
    switch_minima[index][3] = at_register.window_low;
  endfunction

  // every switch window against the phases outside the windows
  task automatic check_switch_windows();
    longint steady [4];
    string label [4];
    steady[0] = at_output.steady_high;
    steady[1] = at_output.steady_low;
    steady[2] = at_register.steady_high;
    steady[3] = at_register.steady_low;
    label[0] = "switch output high";
    label[1] = "switch output low";
    label[2] = "register clock pin high";
    label[3] = "register clock pin low";
    for (int index = 0; index < switch_index; index++) begin
      for (int kind = 0; kind < 4; kind++) begin
        check(switch_minima[index][kind] >= steady[kind] - ROUNDING_PS,
              $sformatf("%s: %s phase of %0d ps during the switch, the shortest outside the switches is %0d ps",
                        switch_names[index], label[kind], switch_minima[index][kind], steady[kind]));
      end
    end
  endtask

  // streams, launched from clk_core at the register clock pin

  longint cycle = 0;
  int tx_countdown = 0;
  int rx_countdown = 0;
  logic [31:0] expected_data [longint];
  int outputs_matched = 0;
  longint first_good_after = -1;
  longint first_good_cycle = -1;
  bit switch_active = 1'b0;
  longint switch_access_time = -1;
  longint switch_access_cycle = -1;
  longint new_branch_time = -1;
  longint new_branch_cycle = -1;

  always @(posedge register_clock) begin
    logic [31:0] value;
    cycle = cycle + 1;
    if (new_branch_time >= 0 && new_branch_cycle < 0) begin
      new_branch_cycle = cycle;
    end
    sample_outputs();
    if (streaming) begin
      value = $urandom();
      tx_countdown = tx_countdown - 1;
      if (tx_countdown <= 0) begin
        tx_countdown = TX_SLOT;
        tx_valid <= #(DRIVE_PS) 1'b1;
      end else begin
        tx_valid <= #(DRIVE_PS) 1'b0;
      end
      tx_i <= #(DRIVE_PS) value[31:16];
      tx_q <= #(DRIVE_PS) value[15:0];
      value = $urandom();
      rx_countdown = rx_countdown - 1;
      if (rx_countdown <= 0) begin
        rx_countdown = RX_FRAME;
        rx_in_valid <= #(DRIVE_PS) 1'b1;
        expected_data[cycle + RX_SAMPLE_LATENCY] = value;
      end else begin
        rx_in_valid <= #(DRIVE_PS) 1'b0;
      end
      rx_in_i <= #(DRIVE_PS) value[31:16];
      rx_in_q <= #(DRIVE_PS) value[15:0];
    end
  end

  // outputs as the channel filter takes them at this edge
  task automatic sample_outputs();
    logic [31:0] data;
    bit due;
    data = {rx_out_i, rx_out_q};
    due = expected_data.exists(cycle);
    if (!streaming && !due) begin
      return;
    end
    if (rx_out_valid !== 1'b0 && rx_out_valid !== 1'b1) begin
      fail($sformatf("rx_out_valid is %b at cycle %0d", rx_out_valid, cycle));
    end else if (due) begin
      checks = checks + 1;
      if (rx_out_valid !== 1'b1) begin
        fail($sformatf("rx_out_valid missing at cycle %0d", cycle));
      end else if (data !== expected_data[cycle]) begin
        fail($sformatf("rx_out 0x%08h at cycle %0d, expected 0x%08h", data, cycle, expected_data[cycle]));
      end else begin
        outputs_matched = outputs_matched + 1;
        // the first sample whose output was registered on the new clock
        if (switch_active && new_branch_cycle >= 0 && first_good_after < 0
            && cycle > new_branch_cycle) begin
          first_good_after = $time;
          first_good_cycle = cycle;
        end
      end
      expected_data.delete(cycle);
    end else if (rx_out_valid === 1'b1) begin
      fail($sformatf("unexpected rx_out_valid at cycle %0d", cycle));
    end
  endtask

  // first rising edge of the new branch's gated clock after the write
  bit watch_a = 1'b0;
  bit watch_b = 1'b0;

  longint gated_a_rise = -1;
  longint gated_b_rise = -1;
  longint gated_a_fall = -1;
  longint gated_b_fall = -1;

  always @(posedge gated_a) begin
    if (watch_a && new_branch_time < 0) new_branch_time = $time;
    gated_a_rise = $time;
  end

  always @(posedge gated_b) begin
    if (watch_b && new_branch_time < 0) new_branch_time = $time;
    gated_b_rise = $time;
  end

  always @(negedge gated_a) gated_a_fall = $time;
  always @(negedge gated_b) gated_b_fall = $time;

  // apb master, driving 1 ns after the rising pclk edge, inside the 4.5 ns budgets

  longint access_time = -1;
  longint access_cycle = -1;
  longint access_phase_a = -1;
  longint access_phase_b = -1;

  task automatic apb_xfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output longint done_time);
    int waited;
    @(posedge pclk);
    #(APB_DRIVE_PS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #(APB_DRIVE_PS);
    apb_penable = 1'b1;
    waited = 0;
    @(posedge pclk);
    access_time = $time;
    access_cycle = cycle;
    access_phase_a = $time - last_rise_a;
    access_phase_b = $time - last_rise_b;
    forever begin
      if (apb_pready === 1'b1) break;
      @(posedge pclk);
      waited = waited + 1;
      if (waited > APB_HANG_PCLK) begin
        fail($sformatf("no PREADY for the access to 0x%04h", addr));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr !== 1'b0;
    done_time = $time;
    #(APB_DRIVE_PS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, output longint done_time);
    logic [31:0] unused;
    bit error;
    apb_xfer(1'b1, addr, data, unused, error, done_time);
    check(!error, $sformatf("write of 0x%08h to 0x%04h ended with PSLVERR", data, addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    longint done_time;
    apb_xfer(1'b0, addr, 32'h0, data, error, done_time);
    check(!error, $sformatf("read of 0x%04h ended with PSLVERR", addr));
  endtask

  task automatic poll(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value,
                      input string what, output longint seen_time);
    logic [31:0] data;
    seen_time = -1;
    for (int attempt = 0; attempt < STATUS_READS; attempt++) begin
      reg_read(addr, data);
      if ((data & mask) === value) begin
        seen_time = $time;
        break;
      end
    end
    check(seen_time >= 0, $sformatf("%s: 0x%04h never read 0x%08h under 0x%08h (last 0x%08h)",
                                    what, addr, value, mask, data));
  endtask

  // one switch at a random pclk cycle

  task automatic switch_to(input bit to_b);
    longint done_time;
    longint status_time;
    longint valid_back;
    longint old_rise;
    longint old_fall;
    longint dead_time;
    longint new_period;
    string name;
    name = $sformatf("switch %0d %s", switch_index, to_b ? "A to B" : "B to A");
    check(switch_index < MAX_SWITCHES, "too many switches for the bench");
    switch_names[switch_index] = name;
    repeat ($urandom_range(120, 20)) @(posedge pclk);
    window_open();
    first_good_after = -1;
    first_good_cycle = -1;
    new_branch_time = -1;
    new_branch_cycle = -1;
    switch_active = 1'b1;
    watch_a = !to_b;
    watch_b = to_b;
    reg_write(ADDR_CLK_SEL, {31'h0, to_b}, done_time);
    switch_access_time = access_time;
    switch_access_cycle = access_cycle;
    poll(ADDR_CLK_STATUS, 32'h3, to_b ? 32'h2 : 32'h1, name, status_time);

    // past the limit, so that a late first output is still seen
    wait (cycle >= switch_access_cycle + VALID_BACK_CYCLES + RX_FRAME);
    valid_back = first_good_cycle - switch_access_cycle;

    // the new branch's enable waits for the old one's, seen through a
    // two-flop synchronizer of the new clock, so its first gated edge comes
    // at least two of its periods after the old branch's last falling edge
    old_rise = to_b ? gated_a_rise : gated_b_rise;
    old_fall = to_b ? gated_a_fall : gated_b_fall;
    dead_time = new_branch_time - old_fall;
    new_period = to_b ? HIGH_B_PS + LOW_B_PS : 2 * HALF_A_PS;
    check(new_branch_time >= 0 && old_rise < new_branch_time && dead_time >= 2 * new_period,
          $sformatf("%s: the new branch started %0d ps after the old branch's last falling edge, under two periods of the new clock (%0d ps)%s",
                    name, dead_time, 2 * new_period, old_rise > new_branch_time ? ", and the old branch rose again after it" : ""));
    window_close(switch_index);
    $display("SWITCH FIGURE seed %0d %s: write taken at %0d ps, clk_a %0d ps and clk_b %0d ps after their last rise; new branch's first gated edge at +%0d ps (%0d ps after the old branch's last falling edge), write done at +%0d ps, CLK_STATUS new at +%0d ps; first correct output registered on the new clock %0d clk_core cycles after the write was taken (%0d after the new branch's first edge); window min high/low phases: output %0d/%0d ps, register %0d/%0d ps",
             seed, name, switch_access_time, access_phase_a, access_phase_b,
             new_branch_time - switch_access_time, dead_time, done_time - switch_access_time,
             status_time - switch_access_time, valid_back, first_good_cycle - new_branch_cycle,
             switch_minima[switch_index][0], switch_minima[switch_index][1],
             switch_minima[switch_index][2], switch_minima[switch_index][3]);
    switch_active = 1'b0;
    watch_a = 1'b0;
    watch_b = 1'b0;
    switch_index = switch_index + 1;
  endtask

  // run

  initial begin
    logic [31:0] data;
    longint done_time;
    longint seen_time;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("rounds=%d", rounds));
    phase_clear(at_output, "switch output");
    phase_clear(at_register, "register clock pin");
    start_b_ps = $urandom_range(1016, 0);
    start_p_ps = $urandom_range(9999, 0);

    // both resets from power-on, at least the specification's minimum
    core_rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    tx_i = '0;
    tx_q = '0;
    tx_valid = 1'b0;
    rx_in_i = '0;
    rx_in_q = '0;
    rx_in_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    start_clocks();
    $display("SWITCH seed %0d, %0d rounds, clk_b starts at %0d ps, pclk at %0d ps", seed, rounds,
             start_b_ps, start_p_ps);
    #((RESET_MIN_PCLK + 2) * 2 * HALF_P_PS + $urandom_range(9999, 0));
    core_rst_n = 1'b1;
    presetn = 1'b1;
    measuring = 1'b1;
    $display("SWITCH resets released at %0d ps", $time);

    // out of reset on clk_a, canceller off (CTRL reset value), so rx_out is rx_in
    poll(ADDR_STATUS, STATUS_CORE_RESET, 32'h0, "after the resets", seen_time);
    reg_read(ADDR_ID, data);
    check(data === ID_VALUE, $sformatf("ID reads 0x%08h", data));
    poll(ADDR_CLK_STATUS, 32'h3, 32'h1, "after the resets", seen_time);
    reg_write(ADDR_CTRL, 32'h0, done_time);
    reg_write(ADDR_CONFIG_UPDATE, 32'h1, done_time);
    streaming = 1'b1;
    repeat (20 * RX_FRAME) @(posedge register_clock);

    for (int round = 0; round < rounds; round++) begin
      switch_to(1'b1);
      switch_to(1'b0);
    end
    repeat (4 * RX_FRAME) @(posedge register_clock);
    reg_read(ADDR_OVERRUN, data);
    check(data === 32'h0, $sformatf("OVERRUN reads 0x%08h after the switches", data));
    finish_run();
  end

  task automatic finish_run();
    streaming = 1'b0;
    check(at_output.rises > 100 && at_register.rises > 100, "too few clk_core edges measured");
    check(outputs_matched > 10 * rounds, $sformatf("only %0d outputs matched", outputs_matched));
    check_switch_windows();
    $display("SWITCH FIGURE seed %0d: %0d switches, %0d outputs matched; switch output min high %0d ps (at %0d ps), min low %0d ps (at %0d ps), outside the switches %0d/%0d ps; register clock pin min high %0d ps (at %0d ps), min low %0d ps (at %0d ps), outside the switches %0d/%0d ps; %0d phases under %0d ps",
             seed, switch_index, outputs_matched, at_output.min_high, at_output.min_high_at,
             at_output.min_low, at_output.min_low_at, at_output.steady_high, at_output.steady_low,
             at_register.min_high, at_register.min_high_at, at_register.min_low, at_register.min_low_at,
             at_register.steady_high, at_register.steady_low,
             at_output.short_phases + at_register.short_phases, PHASE_FLOOR_PS);
    if (errors == 0 && checks > 0) begin
      $display("SWITCH PASS seed %0d, %0d checks", seed, checks);
    end else begin
      $display("SWITCH FAIL seed %0d, %0d failures of %0d checks", seed, errors, checks);
      $error("clock switch bench failed");
    end
    $finish;
  endtask

  // watchdog in simulated time
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns)) limit_ns = 20000;
    #(limit_ns * 1000);
    fail($sformatf("watchdog: the run did not end within %0d ns", limit_ns));
    finish_run();
  end

endmodule
