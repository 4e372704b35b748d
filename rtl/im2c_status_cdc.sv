module im2c_status_cdc (
  input  logic        clk,
  input  logic        data_rst,
  input  logic        core_handshake_rst,
  input  logic        tx_overrun,
  input  logic        rx_overrun,
  input  logic        capture_start,
  input  logic        capture_done,
  input  logic        capture_busy,
  input  logic [17:0] tll_delay,
  input  logic        pclk,
  input  logic        pclk_handshake_rst,
  input  logic        capture_accepted,
  output logic [15:0] tx_overrun_count,
  output logic [15:0] rx_overrun_count,
  output logic        capture_done_pclk,
  output logic        capture_busy_pclk,
  output logic [17:0] tll_delay_pclk
);

  logic [15:0] tx_count;
  logic [15:0] rx_count;
  logic        capture_start_seen;
  logic        capture_sequence;
  logic        send_toggle;
  logic        ack_in_core;
  logic        send_ready;
  logic [15:0] hold_tx_count;
  logic [15:0] hold_rx_count;
  logic        hold_done;
  logic        hold_busy;
  logic        hold_sequence;
  logic [17:0] hold_tll_delay;
  logic        send_in_pclk;
  logic        receive_toggle;
  logic        receive;
  logic        expected_sequence;

  // overrun counters, saturating
  always_ff @(posedge clk) begin
    if (data_rst) begin
      tx_count <= 16'd0;
      rx_count <= 16'd0;
    end else begin
      if (tx_overrun && tx_count != 16'hFFFF) begin
        tx_count <= tx_count + 16'd1;
      end
      if (rx_overrun && rx_count != 16'hFFFF) begin
        rx_count <= rx_count + 16'd1;
      end
    end
  end

  // capture generation, one cycle after the start so the flags have moved
  always_ff @(posedge clk) begin
    if (core_handshake_rst) begin
      capture_start_seen <= 1'b0;
      capture_sequence <= 1'b0;
    end else begin
      capture_start_seen <= capture_start;
      if (capture_start_seen) begin
        capture_sequence <= ~capture_sequence;
      end
    end
  end

  // clk_core end, next snapshot once the last one is taken
  im2c_sync u_ack_sync (
    .clk      (clk),
    .data_in  (receive_toggle),
    .data_out (ack_in_core)
  );

  assign send_ready = send_toggle == ack_in_core;

  always_ff @(posedge clk) begin
    if (core_handshake_rst) begin
      send_toggle <= 1'b0;
    end else if (send_ready) begin
      send_toggle <= ~send_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (send_ready) begin
      hold_tx_count <= tx_count;
      hold_rx_count <= rx_count;
      hold_done <= capture_done;
      hold_busy <= capture_busy;
      hold_sequence <= capture_sequence;
      hold_tll_delay <= tll_delay;
    end
  end

  // pclk end
  im2c_sync u_send_sync (
    .clk      (pclk),
    .data_in  (send_toggle),
    .data_out (send_in_pclk)
  );

  assign receive = send_in_pclk != receive_toggle;

  always_ff @(posedge pclk) begin
    if (pclk_handshake_rst) begin
      receive_toggle <= 1'b0;
      expected_sequence <= 1'b0;
      tx_overrun_count <= 16'd0;
      rx_overrun_count <= 16'd0;
      capture_done_pclk <= 1'b0;
      capture_busy_pclk <= 1'b0;
      tll_delay_pclk <= 18'd0;
    end else begin
      if (receive) begin
        receive_toggle <= ~receive_toggle;
        tx_overrun_count <= hold_tx_count;
        rx_overrun_count <= hold_rx_count;
        tll_delay_pclk <= hold_tll_delay;
      end

      // flags from before the last start are stale
      if (capture_accepted) begin
        expected_sequence <= ~expected_sequence;
        capture_done_pclk <= 1'b0;
        capture_busy_pclk <= 1'b1;
      end else if (receive && hold_sequence == expected_sequence) begin
        capture_done_pclk <= hold_done;
        capture_busy_pclk <= hold_busy;
      end
    end
  end

endmodule
