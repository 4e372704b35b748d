`timescale 1ps/1ps

module im2c_scan_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST_ACCEPTED = 2048;
  localparam int MAX_CYCLES = 4 * LONGEST_ACCEPTED + 256;
  localparam int SCAN_PERIOD_PS = 10000;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire apb_pready;
  wire apb_pslverr;
  wire [31:0] apb_prdata;
  wire rx_out_valid;
  wire [15:0] rx_out_i;
  wire [15:0] rx_out_q;

  im2c dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_valid(1'b0),
    .tx_i(16'd0),
    .tx_q(16'd0),
    .rx_in_valid(1'b0),
    .rx_in_i(16'd0),
    .rx_in_q(16'd0),
    .rx_out_valid(rx_out_valid),
    .rx_out_i(rx_out_i),
    .rx_out_q(rx_out_q),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // The functional clocks keep running and the test multiplexers must block
  // them. pclk runs a little slower than scan_clk, so that a pclk edge at the
  // APB chain would change its count of shifts.
  always #407 clk_a = ~clk_a;
  always #509 clk_b = ~clk_b;
  initial begin
    #3300;
    forever #5150 pclk = ~pclk;
  end

  int expected_length [CHAINS];
  bit expected_invert [CHAINS];
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES + 1];
  int flush_cycles;
  int total_cycles;
  bit run_failed;

  // expected lengths and inversions come from the chain trace
  initial begin
    int longest;
    int value;
    longest = 0;
    run_failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), value)) begin
        $display("FAIL chain_%0d: no +chain_length_%0d given", chain, chain);
        run_failed = 1'b1;
        value = 1;
      end
      if (value < 1 || value > LONGEST_ACCEPTED) begin
        $display("FAIL chain_%0d: length %0d outside 1 to %0d", chain, value, LONGEST_ACCEPTED);
        run_failed = 1'b1;
        value = 1;
      end
      expected_length[chain] = value;
      if (value > longest) begin
        longest = value;
      end
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        $display("FAIL chain_%0d: no +chain_invert_%0d given", chain, chain);
        run_failed = 1'b1;
        value = 0;
      end
      expected_invert[chain] = value[0];
    end

    // flush with zeros, one walking one, zeros, then a pseudo-random sequence
    flush_cycles = longest + 64;
    total_cycles = 2 * flush_cycles + 1 + 2 * longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] lfsr;
      lfsr = 31'h1234567 ^ (31'(chain) * 31'h3C6EF35F);
      if (lfsr == '0) begin
        lfsr = 31'h1;
      end
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        if (cycle < 2 * flush_cycles + 1) begin
          pattern[cycle][chain] = (cycle == flush_cycles);
        end else begin
          pattern[cycle][chain] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
      end
    end
  end

  // shift: drive and sample in the low phase, shift on the rising edge
  initial begin
    #100000;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    #100000;
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      #1000;
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
      #(SCAN_PERIOD_PS / 2 - 1000);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_PS / 2);
      scan_clk = 1'b0;
    end
    #1000;
    observed[total_cycles] = scan_out;
    judge();
    $finish;
  end

  task automatic judge();
    int passed;
    int measured;
    int total_flops;
    logic flushed;
    passed = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      int unknown;
      int first_bad;
      logic expected_bit;
      length = expected_length[chain];

      // the walking one: first change after the zero flush
      flushed = observed[2 * flush_cycles][chain];
      measured = -1;
      for (int cycle = flush_cycles; cycle <= 2 * flush_cycles; cycle++) begin
        if (measured < 0 && observed[cycle][chain] !== flushed) begin
          measured = cycle - flush_cycles;
        end
      end

      // every bit after the chain is flushed
      mismatches = 0;
      unknown = 0;
      first_bad = -1;
      for (int cycle = length; cycle <= total_cycles; cycle++) begin
        expected_bit = pattern[cycle - length][chain] ^ expected_invert[chain];
        if (observed[cycle][chain] !== 1'b0 && observed[cycle][chain] !== 1'b1) begin
          unknown++;
        end else if (observed[cycle][chain] !== expected_bit) begin
          mismatches++;
        end
        if (first_bad < 0 && observed[cycle][chain] !== expected_bit) begin
          first_bad = cycle;
        end
      end

      if (measured == length && flushed === expected_invert[chain] && mismatches == 0 && unknown == 0) begin
        passed++;
        $display("PASS chain_%0d: %0d flops, output %0s, %0d bits checked",
                 chain, measured, expected_invert[chain] ? "inverted" : "true", total_cycles - length + 1);
      end else begin
        $display("FAIL chain_%0d: walking one after %0d cycles (expected %0d), flushed output %b (expected %b), %0d mismatches, %0d unknown, first at cycle %0d",
                 chain, measured, length, flushed, expected_invert[chain], mismatches, unknown, first_bad);
      end
      $display("FIGURE chain_%0d_length %0d", chain, measured);
      total_flops += length;
    end
    $display("FIGURE scan_flops %0d", total_flops);
    $display("FIGURE shift_cycles %0d", total_cycles);
    $display("SUMMARY %0d of %0d chains passed", passed, CHAINS);
    if (passed == CHAINS && !run_failed) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan shift failed");
    end
  endtask

endmodule
