`timescale 1ns / 1ps

// Rising edges of every release 2.1 gate's output against those of its
// clock, inside the bench's power window (+from_ns, +to_ns). It runs beside
// im2c_tb as a second top and reads the design by name.
module im2c_gate_activity;

  localparam int BANKS = 8;

  realtime from_ns = 190.0;
  realtime to_ns = 6990.0;
  longint core_edges = 0;
  longint apb_edges = 0;
  longint transfer_edges = 0;
  longint registers_edges = 0;
  longint request_edges = 0;
  longint answer_edges = 0;
  longint count_edges = 0;
  longint frame_update_edges = 0;
  longint delay_edges [BANKS];
  longint capture_edges [BANKS];

  function automatic bit inside_window();
    return $realtime >= from_ns && $realtime < to_ns;
  endfunction

  initial begin
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    foreach (delay_edges[bank]) delay_edges[bank] = 0;
    foreach (capture_edges[bank]) capture_edges[bank] = 0;
  end

  always @(posedge im2c_tb.dut.clk_core) if (inside_window()) core_edges++;
  always @(posedge im2c_tb.dut.pclk_root) if (inside_window()) apb_edges++;
  always @(posedge im2c_tb.dut.u_apb_regs.transfer_clk) if (inside_window()) transfer_edges++;
  always @(posedge im2c_tb.dut.u_apb_regs.registers_clk) if (inside_window()) registers_edges++;
  always @(posedge im2c_tb.dut.u_core_access.request_clk) if (inside_window()) request_edges++;
  always @(posedge im2c_tb.dut.u_core_access.answer_clk) if (inside_window()) answer_edges++;
  always @(posedge im2c_tb.dut.u_status_cdc.count_clk) if (inside_window()) count_edges++;
  always @(posedge im2c_tb.dut.u_nlms.frame_update_clk) if (inside_window()) frame_update_edges++;

  for (genvar bank = 0; bank < BANKS; bank++) begin : sram
    always @(posedge im2c_tb.dut.u_coarse_delay.banks[bank].u_sram.gated_clk)
      if (inside_window()) delay_edges[bank]++;
    always @(posedge im2c_tb.dut.u_capture.banks[bank].u_sram.gated_clk)
      if (inside_window()) capture_edges[bank]++;
  end

  function automatic string share(input longint edges, input longint total);
    return $sformatf("%0d of %0d edges (%0.4f)", edges, total, (total > 0) ? real'(edges) / real'(total) : 0.0);
  endfunction

  final begin
    longint delay_total;
    longint capture_total;
    delay_total = 0;
    capture_total = 0;
    foreach (delay_edges[bank]) delay_total += delay_edges[bank];
    foreach (capture_edges[bank]) capture_total += capture_edges[bank];
    $display("ACTIVITY window %0.1f to %0.1f ns", from_ns, to_ns);
    $display("ACTIVITY u_apb_regs.u_registers_gate %s", share(registers_edges, apb_edges));
    $display("ACTIVITY u_apb_regs.u_transfer_gate %s", share(transfer_edges, apb_edges));
    $display("ACTIVITY u_core_access.u_request_gate %s", share(request_edges, apb_edges));
    $display("ACTIVITY u_core_access.u_answer_gate %s", share(answer_edges, apb_edges));
    $display("ACTIVITY u_status_cdc.u_count_gate %s", share(count_edges, core_edges));
    $display("ACTIVITY u_nlms.u_frame_update_gate %s", share(frame_update_edges, core_edges));
    $display("ACTIVITY delay-line SRAM gates, mean of %0d %s", BANKS, share(delay_total, BANKS * core_edges));
    $display("ACTIVITY capture SRAM gates, mean of %0d %s", BANKS, share(capture_total, BANKS * core_edges));
  end

endmodule
