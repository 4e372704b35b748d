module im2c_timing_loop_env (
  input  logic               clk,
  input  logic               rst,
  input  logic               frame_request,
  input  logic signed [15:0] detector_error_i,
  input  logic signed [15:0] detector_error_q,
  input  logic signed [19:0] detector_weight_i,
  input  logic signed [19:0] detector_weight_q,
  input  logic signed [16:0] detector_slope_i,
  input  logic signed [16:0] detector_slope_q,
  input  logic               load_request,
  input  logic         [4:0] load_kp_shift,
  input  logic         [4:0] load_ki_shift,
  input  logic               load_tll_hold,
  input  logic        [17:0] load_delay_init,
  output logic        [17:0] tll_delay
);

  logic       gap_open;
  logic [2:0] gap_count;
  logic       detector_valid;
  logic       cfg_load;
  logic [4:0] cfg_kp_shift;
  logic [4:0] cfg_ki_shift;
  logic       cfg_tll_hold;
  logic [17:0] cfg_delay_init;

  // Detector strobes come at least 8 cycles apart, by the RX overrun
  // guard's counter, from which the frame stages delay them by two cycles.
  assign detector_valid = frame_request & gap_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_count <= 3'd0;
      gap_open <= 1'b1;
    end else if (detector_valid) begin
      gap_count <= 3'd0;
      gap_open <= 1'b0;
    end else if (!gap_open) begin
      gap_count <= gap_count + 3'd1;
      gap_open <= (gap_count == 3'd6);
    end
  end

  // The shadows change only on the edge that raises cfg_load, as in the
  // configuration crossing, but a load may come in any cycle here.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_load <= 1'b0;
      cfg_kp_shift <= 5'd8;
      cfg_ki_shift <= 5'd20;
      cfg_tll_hold <= 1'b0;
      cfg_delay_init <= 18'h1_8000;
    end else begin
      cfg_load <= load_request;
      if (load_request) begin
        cfg_kp_shift <= load_kp_shift;
        cfg_ki_shift <= load_ki_shift;
        cfg_tll_hold <= load_tll_hold;
        cfg_delay_init <= load_delay_init;
      end
    end
  end

  im2c_timing_loop u_timing_loop (
    .clk               (clk),
    .rst               (rst),
    .detector_valid    (detector_valid),
    .detector_error_i  (detector_error_i),
    .detector_error_q  (detector_error_q),
    .detector_weight_i (detector_weight_i),
    .detector_weight_q (detector_weight_q),
    .detector_slope_i  (detector_slope_i),
    .detector_slope_q  (detector_slope_q),
    .cfg_kp_shift      (cfg_kp_shift),
    .cfg_ki_shift      (cfg_ki_shift),
    .cfg_tll_hold      (cfg_tll_hold),
    .cfg_delay_init    (cfg_delay_init),
    .cfg_load          (cfg_load),
    .tll_delay         (tll_delay)
  );

endmodule
