`timescale 1ns / 1ps

// Release 2.1 (dut) beside release 1.1 (reference, every module renamed with
// the prefix r11_), on the same random stimulus. Every output and every
// register bank that release 2.1 gates by hand must match in every clock
// edge once both resets have acted. +seed=N picks the stimulus, +accesses=N
// the number of APB accesses, and +zero_start says that both copies start from
// zeros, so that data outputs count while not valid too. +test_mode runs both
// from zeros in test mode, where scan_clk clocks every register, no reset
// acts and scan_en opens every gate now and then. +period_ns=N sets the clk_a
// period (0.8138 ns, release 2.1's, when it is not given).
module im2c_lockstep_tb;

  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_CONFIG_UPDATE = 16'h0008;
  localparam logic [15:0] ADDR_CLK_SEL = 16'h000C;
  localparam logic [15:0] ADDR_OVERRUN = 16'h0018;
  localparam logic [15:0] ADDR_CAPTURE_START = 16'h001C;
  localparam logic [15:0] ADDR_MAIN_TAP = 16'h0038;
  localparam logic [15:0] ADDR_TAP = 16'h0100;
  localparam logic [15:0] ADDR_CAPTURE = 16'h4000;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        pclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [15:0] tx_i = '0;
  logic [15:0] tx_q = '0;
  logic        tx_valid = 1'b0;
  logic [15:0] rx_in_i = '0;
  logic [15:0] rx_in_q = '0;
  logic        rx_in_valid = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  logic [15:0] rx_out_i [2];
  logic [15:0] rx_out_q [2];
  logic        rx_out_valid [2];
  logic [31:0] apb_prdata [2];
  logic        apb_pready [2];
  logic        apb_pslverr [2];
  logic [15:0] scan_out [2];

  im2c dut (
    .clk_a (clk_a), .clk_b (clk_b), .pclk (pclk), .scan_clk (scan_clk),
    .core_rst_n (core_rst_n), .presetn (presetn),
    .tx_i (tx_i), .tx_q (tx_q), .tx_valid (tx_valid),
    .rx_in_i (rx_in_i), .rx_in_q (rx_in_q), .rx_in_valid (rx_in_valid),
    .rx_out_i (rx_out_i[0]), .rx_out_q (rx_out_q[0]), .rx_out_valid (rx_out_valid[0]),
    .apb_paddr (apb_paddr), .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata), .apb_pstrb (apb_pstrb), .apb_pprot (apb_pprot),
    .apb_prdata (apb_prdata[0]), .apb_pready (apb_pready[0]), .apb_pslverr (apb_pslverr[0]),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (16'd0), .scan_out (scan_out[0])
  );

  r11_im2c reference (
    .clk_a (clk_a), .clk_b (clk_b), .pclk (pclk), .scan_clk (scan_clk),
    .core_rst_n (core_rst_n), .presetn (presetn),
    .tx_i (tx_i), .tx_q (tx_q), .tx_valid (tx_valid),
    .rx_in_i (rx_in_i), .rx_in_q (rx_in_q), .rx_in_valid (rx_in_valid),
    .rx_out_i (rx_out_i[1]), .rx_out_q (rx_out_q[1]), .rx_out_valid (rx_out_valid[1]),
    .apb_paddr (apb_paddr), .apb_psel (apb_psel), .apb_penable (apb_penable), .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata), .apb_pstrb (apb_pstrb), .apb_pprot (apb_pprot),
    .apb_prdata (apb_prdata[1]), .apb_pready (apb_pready[1]), .apb_pslverr (apb_pslverr[1]),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (16'd0), .scan_out (scan_out[1])
  );

  int unsigned seed = 1;
  int accesses = 500;
  int errors = 0;
  bit compare = 1'b0;
  bit requested = 1'b0;
  bit zero_start = 1'b0;
  int loads [string];
  real period_ns = 0.8138;

  // Clocks: func_A and func_B periods and pclk at 100 MHz, or scan_clk alone
  // in test mode. scan_clk edges fall halfway between pclk edges, where the
  // banks are compared.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) $display("LOCKSTEP clk_a period %0.4f ns", period_ns);
    forever #(period_ns / 2) clk_a = ~clk_a & ~test_mode;
  end
  always #0.508625 clk_b = ~clk_b & ~test_mode;
  always #5 pclk = ~pclk;

  initial begin
    #2.5;
    forever #5 scan_clk = ~scan_clk & test_mode;
  end

  task automatic mismatch(input string what, input logic [511:0] value, input logic [511:0] expected);
    errors++;
    if (errors <= 20) begin
      $display("LOCKSTEP mismatch at %0.3f ns: %s is 0x%0h, release 1.1 has 0x%0h", $realtime, what, value, expected);
    end
  endtask

  // ports, sampled between edges
  always @(negedge clk_a or negedge clk_b or negedge pclk) begin
    if (compare) begin
      if (rx_out_valid[0] !== rx_out_valid[1]) mismatch("rx_out_valid", rx_out_valid[0], rx_out_valid[1]);
      // From a random start the SRAMs and the data registers without a
      // reset differ between the copies, and so does what is read from them.
      if (zero_start && rx_out_i[0] !== rx_out_i[1]) mismatch("rx_out_i", rx_out_i[0], rx_out_i[1]);
      if (zero_start && rx_out_q[0] !== rx_out_q[1]) mismatch("rx_out_q", rx_out_q[0], rx_out_q[1]);
      if ((zero_start || !apb_pready[1]) && apb_prdata[0] !== apb_prdata[1])
        mismatch("apb_prdata", apb_prdata[0], apb_prdata[1]);
      if (apb_pready[0] !== apb_pready[1]) mismatch("apb_pready", apb_pready[0], apb_pready[1]);
      if (apb_pslverr[0] !== apb_pslverr[1]) mismatch("apb_pslverr", apb_pslverr[0], apb_pslverr[1]);
      if (scan_out[0] !== scan_out[1]) mismatch("scan_out", scan_out[0], scan_out[1]);
    end
  end

  // banks gated by hand, on the APB side
  always @(negedge pclk) begin
    if (compare) begin
      if (dut.u_apb_regs.registers !== reference.u_apb_regs.registers)
        mismatch("u_apb_regs.registers", dut.u_apb_regs.registers, reference.u_apb_regs.registers);
      if ({dut.u_apb_regs.state, dut.u_apb_regs.wait_count, dut.u_apb_regs.pslverr}
          !== {reference.u_apb_regs.state, reference.u_apb_regs.wait_count, reference.u_apb_regs.pslverr})
        mismatch("u_apb_regs state, wait_count, pslverr",
                 {dut.u_apb_regs.state, dut.u_apb_regs.wait_count, dut.u_apb_regs.pslverr},
                 {reference.u_apb_regs.state, reference.u_apb_regs.wait_count, reference.u_apb_regs.pslverr});
      if ({dut.u_core_access.in_flight, dut.u_core_access.wait_count, dut.u_core_access.done,
           dut.u_core_access.error}
          !== {reference.u_core_access.in_flight, reference.u_core_access.wait_count, reference.u_core_access.done,
               reference.u_core_access.error})
        mismatch("u_core_access in_flight, wait_count, done, error",
                 {dut.u_core_access.in_flight, dut.u_core_access.wait_count, dut.u_core_access.done,
                  dut.u_core_access.error},
                 {reference.u_core_access.in_flight, reference.u_core_access.wait_count,
                  reference.u_core_access.done, reference.u_core_access.error});
      if ((zero_start || !reference.u_core_access.done) && dut.u_core_access.rdata !== reference.u_core_access.rdata)
        mismatch("u_core_access.rdata", dut.u_core_access.rdata, reference.u_core_access.rdata);
      // the request fields have no reset, so they count from the first request on
      if (requested && {dut.u_core_access.request_capture, dut.u_core_access.request_clear,
                        dut.u_core_access.request_write, dut.u_core_access.request_address,
                        dut.u_core_access.request_wdata}
          !== {reference.u_core_access.request_capture, reference.u_core_access.request_clear,
               reference.u_core_access.request_write, reference.u_core_access.request_address,
               reference.u_core_access.request_wdata})
        mismatch("u_core_access request fields",
                 {dut.u_core_access.request_capture, dut.u_core_access.request_clear,
                  dut.u_core_access.request_write, dut.u_core_access.request_address,
                  dut.u_core_access.request_wdata},
                 {reference.u_core_access.request_capture, reference.u_core_access.request_clear,
                  reference.u_core_access.request_write, reference.u_core_access.request_address,
                  reference.u_core_access.request_wdata});
    end
  end

  always @(posedge pclk) begin
    if (reference.u_core_access.start && !reference.u_core_access.refuse) begin
      requested <= 1'b1;
    end
  end

  // banks gated by hand, in the core
  always @(negedge clk_a or negedge clk_b or negedge scan_clk) begin
    if (compare) begin
      if ({dut.u_status_cdc.tx_count, dut.u_status_cdc.rx_count}
          !== {reference.u_status_cdc.tx_count, reference.u_status_cdc.rx_count})
        mismatch("u_status_cdc counts", {dut.u_status_cdc.tx_count, dut.u_status_cdc.rx_count},
                 {reference.u_status_cdc.tx_count, reference.u_status_cdc.rx_count});
      if ({dut.u_nlms.frame_update, dut.u_nlms.imag_update}
          !== {reference.u_nlms.frame_update, reference.u_nlms.imag_update})
        mismatch("u_nlms update enables", {dut.u_nlms.frame_update, dut.u_nlms.imag_update},
                 {reference.u_nlms.frame_update, reference.u_nlms.imag_update});
    end
  end

  // coverage of the gated banks: loads seen in release 1.1
  always @(posedge pclk) begin
    if (compare) begin
      if (reference.u_apb_regs.write_enable) loads["registers"]++;
      if (reference.u_core_access.start && !reference.u_core_access.refuse) loads["request"]++;
      if (reference.u_core_access.done) loads["answer"]++;
      if (reference.u_apb_regs.state != 2'd0 && reference.u_apb_regs.state != 2'd1) loads["wait state"]++;
    end
  end

  always @(posedge clk_a or posedge clk_b or posedge scan_clk) begin
    if (compare) begin
      if (reference.u_status_cdc.clear) loads["clear"]++;
      if (reference.u_status_cdc.tx_overrun) loads["tx drop"]++;
      if (reference.u_status_cdc.rx_overrun) loads["rx drop"]++;
      if (reference.u_nlms.stage[0] && |reference.u_nlms.frame_update) loads["update frame"]++;
    end
  end

  // streams, driven after each clk_core edge at random rates that overrun now and then
  always @(posedge clk_a or posedge clk_b or posedge scan_clk) begin
    #0.1;
    tx_valid <= ($urandom_range(99) < 30);
    tx_i <= 16'($urandom());
    tx_q <= 16'($urandom());
    rx_in_valid <= ($urandom_range(99) < 14);
    rx_in_i <= 16'($urandom());
    rx_in_q <= 16'($urandom());
  end

  // A power-up state outside the idle rules (data without pready or done,
  // counts and enables without a reset), the same in both copies. Only a
  // gate that the reset opens clears it.
  task automatic power_up();
    logic [31:0] word;
    logic [371:0] config_word;
    word = $urandom() | 32'h1;
    for (int part = 0; part < 12; part++) config_word[32 * part +: 32] = $urandom();
    force dut.u_apb_regs.prdata = word;
    force reference.u_apb_regs.prdata = word;
    force dut.u_apb_regs.pslverr = 1'b1;
    force reference.u_apb_regs.pslverr = 1'b1;
    force dut.u_apb_regs.wait_count = 6'd9;
    force reference.u_apb_regs.wait_count = 6'd9;
    force dut.u_apb_regs.registers = config_word;
    force reference.u_apb_regs.registers = config_word;
    force dut.u_core_access.rdata = ~word;
    force reference.u_core_access.rdata = ~word;
    force dut.u_core_access.error = 1'b1;
    force reference.u_core_access.error = 1'b1;
    force dut.u_core_access.wait_count = 6'd17;
    force reference.u_core_access.wait_count = 6'd17;
    force dut.u_status_cdc.tx_count = word[15:0];
    force reference.u_status_cdc.tx_count = word[15:0];
    force dut.u_status_cdc.rx_count = word[31:16];
    force reference.u_status_cdc.rx_count = word[31:16];
    force dut.u_nlms.frame_update = 8'hA5;
    force reference.u_nlms.frame_update = 8'hA5;
    #0.1;
    release dut.u_apb_regs.prdata;
    release reference.u_apb_regs.prdata;
    release dut.u_apb_regs.pslverr;
    release reference.u_apb_regs.pslverr;
    release dut.u_apb_regs.wait_count;
    release reference.u_apb_regs.wait_count;
    release dut.u_apb_regs.registers;
    release reference.u_apb_regs.registers;
    release dut.u_core_access.rdata;
    release reference.u_core_access.rdata;
    release dut.u_core_access.error;
    release reference.u_core_access.error;
    release dut.u_core_access.wait_count;
    release reference.u_core_access.wait_count;
    release dut.u_status_cdc.tx_count;
    release reference.u_status_cdc.tx_count;
    release dut.u_status_cdc.rx_count;
    release reference.u_status_cdc.rx_count;
    release dut.u_nlms.frame_update;
    release reference.u_nlms.frame_update;
  endtask

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            input logic [3:0] strobe);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'($urandom());
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready[1] !== 1'b1 && presetn === 1'b1 && waited < 200) begin
      @(negedge pclk);
      waited++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 16'($urandom());
    apb_pwdata = $urandom();
  endtask

  function automatic logic [15:0] random_address();
    case ($urandom_range(9))
      0: return ADDR_CTRL;
      1: return ADDR_CONFIG_UPDATE;
      2: return ADDR_OVERRUN;
      3: return ADDR_CAPTURE_START;
      4: return ADDR_MAIN_TAP;
      5: return ADDR_TAP | 16'($urandom_range(31) << 2);
      6: return ADDR_CAPTURE | 16'($urandom_range(4095) << 2);
      7: return ADDR_CLK_SEL;
      default: return 16'($urandom_range(80) << 2);
    endcase
  endfunction

  initial begin
    int unsigned apply;
    string required [$];
    logic [15:0] address;
    logic [31:0] data;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("accesses=%d", accesses));
    test_mode = $test$plusargs("test_mode");
    zero_start = $test$plusargs("zero_start") || test_mode;
    process::self().srandom(seed);

    // both resets, then adaptation on
    #0.05;
    if (zero_start && !test_mode) power_up();
    #200;
    presetn = 1'b1;
    core_rst_n = 1'b1;
    #200;
    compare = 1'b1;
    apb_access(1'b1, ADDR_CTRL, 32'h3, 4'hF);
    apb_access(1'b1, ADDR_CONFIG_UPDATE, 32'h1, 4'hF);

    // random accesses, with a reset of either domain now and then
    for (int access = 0; access < accesses; access++) begin
      apply = $urandom_range(999);
      if (apply < 4) begin
        core_rst_n = 1'b0;
        #($urandom_range(400, 20));
        core_rst_n = 1'b1;
      end else if (apply < 7) begin
        presetn = 1'b0;
        #($urandom_range(400, 20));
        presetn = 1'b1;
        apb_access(1'b1, ADDR_CTRL, 32'h3, 4'hF);
        apb_access(1'b1, ADDR_CONFIG_UPDATE, 32'h1, 4'hF);
      end else begin
        address = random_address();
        data = $urandom();
        // mostly adapting, mostly on clk_a, mostly full strobes
        if (address == ADDR_CTRL) data[1:0] = 2'b11;
        if (address == ADDR_CLK_SEL) data[0] = ($urandom_range(9) == 0);
        apb_access($urandom_range(1), address, data, ($urandom_range(9) == 0) ? 4'($urandom()) : 4'hF);
      end
      repeat ($urandom_range(3)) @(negedge pclk);
      if (test_mode) scan_en = ($urandom_range(9) == 0);
    end

    $display("LOCKSTEP end at %0.3f ns", $realtime);
    // in test mode no branch is active, so the core refuses every request
    foreach (loads[name]) $display("LOCKSTEP %s: %0d", name, loads[name]);
    if (test_mode) begin
      required = '{"registers", "answer", "tx drop", "rx drop"};
    end else begin
      required = '{"registers", "answer", "tx drop", "rx drop", "request", "wait state", "clear", "update frame"};
    end
    foreach (required[index]) begin
      if (!loads.exists(required[index])) begin
        $display("LOCKSTEP no load of kind '%s'", required[index]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("LOCKSTEP PASS %0d accesses, %0.1f ns compared", accesses, $realtime - 400.0);
    end else begin
      $display("LOCKSTEP FAIL %0d mismatches or missing loads", errors);
    end
    $finish;
  end

endmodule
