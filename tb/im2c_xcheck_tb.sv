`timescale 1ns/1ps

module im2c_xcheck_tb;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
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

  int errors = 0;
  int cycles_checked = 0;
  bit skip_reset;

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

  always #0.4069 clk_a = ~clk_a;
  always #0.508625 clk_b = ~clk_b;
  always #5 pclk = ~pclk;
  always #5 scan_clk = ~scan_clk;

  // control outputs after reset
  always @(posedge pclk) begin
    if (core_rst_n === 1'b1 && presetn === 1'b1) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        $display("XCHECK FAIL apb_pready/apb_pslverr unknown at %t", $time);
        errors++;
      end
    end
  end

  always @(posedge clk_a) begin
    if (core_rst_n === 1'b1 && presetn === 1'b1) begin
      cycles_checked++;
      if ($isunknown(rx_out_valid)) begin
        $display("XCHECK FAIL rx_out_valid unknown at %t", $time);
        errors++;
      end
      if (rx_out_valid === 1'b1 && $isunknown({rx_out_i, rx_out_q})) begin
        $display("XCHECK FAIL rx_out data unknown while valid at %t", $time);
        errors++;
      end
    end
  end

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    core_rst_n = skip_reset ? 1'b1 : 1'b0;
    presetn = skip_reset ? 1'b1 : 1'b0;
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

    // both resets for 8 pclk cycles
    repeat (8) @(posedge pclk);
    core_rst_n = 1'b1;
    presetn = 1'b1;

    // steady streams at full rate
    fork
      forever begin
        @(posedge clk_a);
        tx_valid <= 1'b1;
        tx_i <= 16'h1234;
        tx_q <= 16'hedcb;
        @(posedge clk_a);
        tx_valid <= 1'b0;
        repeat (2) @(posedge clk_a);
      end
      forever begin
        @(posedge clk_a);
        rx_in_valid <= 1'b1;
        rx_in_i <= 16'h0100;
        rx_in_q <= 16'hff00;
        @(posedge clk_a);
        rx_in_valid <= 1'b0;
        repeat (6) @(posedge clk_a);
      end
    join_none

    repeat (40) @(posedge pclk);

    if (cycles_checked == 0) begin
      $display("XCHECK FAIL no cycle was checked");
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS %0d clk_core cycles checked", cycles_checked);
    end else begin
      $display("XCHECK FAIL %0d unknown control outputs", errors);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
