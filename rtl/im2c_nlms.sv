module im2c_nlms #(
  parameter int NLMS_TAPS = 12
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               data_rst,
  input  logic signed [15:0] x_i,
  input  logic signed [15:0] x_q,
  input  logic               x_valid,
  input  logic               rx_start,
  input  logic signed [15:0] e_i,
  input  logic signed [15:0] e_q,
  input  logic        [15:0] cfg_mu,
  input  logic        [23:0] cfg_eps,
  input  logic               cfg_adapt_en,
  input  logic               cfg_side_hold,
  input  logic         [3:0] cfg_main_tap,
  output logic signed [15:0] y_i,
  output logic signed [15:0] y_q,
  output logic               frame_idle_or_e7,
  output logic        [15:0] pair_ref_i,
  output logic        [15:0] pair_ref_q,
  output logic        [15:0] pair_res_i,
  output logic        [15:0] pair_res_q,
  output logic               pair_valid,
  output logic signed [15:0] detector_error_i,
  output logic signed [15:0] detector_error_q,
  output logic signed [19:0] detector_weight_i,
  output logic signed [19:0] detector_weight_q,
  output logic signed [16:0] detector_slope_i,
  output logic signed [16:0] detector_slope_q,
  output logic               detector_valid,
  input  logic               tap_req,
  input  logic               tap_write,
  input  logic         [3:0] tap_index,
  input  logic               tap_imag,
  input  logic        [19:0] tap_wdata,
  output logic               tap_ack,
  output logic        [19:0] tap_rdata,
  output logic               tap_error
);

  localparam int GROUPS = (NLMS_TAPS + 2) / 3;
  localparam logic signed [40:0] ESTIMATE_ROUNDING = 41'sd131072;

  logic              [10:0] stage;
  logic               [2:0] load_slot;
  logic signed       [15:0] hold_i;
  logic signed       [15:0] hold_q;
  logic                     hold_new;
  logic signed       [15:0] regressor_i [NLMS_TAPS + 1];
  logic signed       [15:0] regressor_q [NLMS_TAPS + 1];
  logic                     first_new;
  logic                     second_new;
  logic               [3:0] main_tap;
  logic     [NLMS_TAPS-1:0] frame_update;
  logic     [NLMS_TAPS-1:0] imag_update;
  logic signed       [19:0] scaled_i;
  logic signed       [19:0] scaled_q;
  logic signed       [36:0] product [NLMS_TAPS];
  logic signed       [19:0] weight_i [NLMS_TAPS];
  logic signed       [19:0] weight_q [NLMS_TAPS];
  logic signed       [19:0] copy_i [NLMS_TAPS];
  logic signed       [19:0] copy_q [NLMS_TAPS];
  logic     [NLMS_TAPS-1:0] port_write_real;
  logic     [NLMS_TAPS-1:0] port_write_imag;
  logic signed       [38:0] group_next [GROUPS];
  logic signed       [38:0] group_sum [GROUPS];
  logic signed       [40:0] total;
  logic signed       [40:0] sum_real;
  logic signed       [40:0] sum_imag;
  logic                     update_busy;
  logic                     tap_pending;
  logic                     request_write;
  logic               [3:0] request_index;
  logic                     request_imag;
  logic signed       [19:0] request_wdata;
  logic                     execute;
  logic                     request_error;
  logic signed       [19:0] selected_weight;
  logic signed       [19:0] main_weight_i;
  logic signed       [19:0] main_weight_q;
  logic signed       [15:0] main_newer_i;
  logic signed       [15:0] main_newer_q;
  logic signed       [15:0] main_older_i;
  logic signed       [15:0] main_older_q;

  // frame stages: stage[k] is high in the cycle after edge Ek
  assign stage[0] = rx_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage[10:1] <= 10'd0;
    end else begin
      stage[10:1] <= stage[9:0];
    end
  end

  // shadows may load at E7 or while no frame runs up to E7
  assign frame_idle_or_e7 = stage[6] | ~(|stage[6:0]);

  // multiplier load for the next edge: E0 (default) to E3 estimate, E4 to E7 update
  assign load_slot[2] = stage[3] | stage[4] | stage[5] | stage[6];
  assign load_slot[1] = stage[1] | stage[2] | stage[5] | stage[6];
  assign load_slot[0] = stage[0] | stage[2] | stage[4] | stage[6];

  // aligned reference held until the E7 shift
  always_ff @(posedge clk) begin
    if (x_valid) begin
      hold_i <= x_i;
      hold_q <= x_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_new <= 1'b0;
    end else if (x_valid) begin
      hold_new <= 1'b1;
    end else if (stage[6]) begin
      hold_new <= 1'b0;
    end
  end

  // regressor, K+1 positions, zero shifts in when no reference arrived
  always_ff @(posedge clk) begin
    if (data_rst) begin
      for (int position = 0; position <= NLMS_TAPS; position++) begin
        regressor_i[position] <= 16'sd0;
        regressor_q[position] <= 16'sd0;
      end
    end else if (stage[6]) begin
      regressor_i[0] <= hold_new ? hold_i : 16'sd0;
      regressor_q[0] <= hold_new ? hold_q : 16'sd0;
      for (int position = 1; position <= NLMS_TAPS; position++) begin
        regressor_i[position] <= regressor_i[position - 1];
        regressor_q[position] <= regressor_q[position - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_new <= 1'b0;
      second_new <= 1'b0;
    end else if (stage[6]) begin
      first_new <= hold_new;
      second_new <= first_new;
    end
  end

  // frame update enables, latched at E1 and for the imaginary write at E8
  always_comb begin
    if (cfg_main_tap == 4'd0) begin
      main_tap = 4'd1;
    end else if (32'(cfg_main_tap) > NLMS_TAPS - 2) begin
      main_tap = 4'(NLMS_TAPS - 2);
    end else begin
      main_tap = cfg_main_tap;
    end
  end

  always_ff @(posedge clk) begin
    if (data_rst) begin
      frame_update <= '0;
      imag_update <= '0;
    end else begin
      if (stage[0]) begin
        for (int tap = 0; tap < NLMS_TAPS; tap++) begin
          frame_update[tap] <= cfg_adapt_en & second_new & (~cfg_side_hold | (main_tap == 4'(tap)));
        end
      end
      if (stage[7]) begin
        imag_update <= frame_update;
      end
    end
  end

  // step unit
  im2c_nlms_step u_step (
    .clk         (clk),
    .data_rst    (data_rst),
    .frame_stage (stage),
    .first_i     (regressor_i[0]),
    .first_q     (regressor_q[0]),
    .last_i      (regressor_i[NLMS_TAPS]),
    .last_q      (regressor_q[NLMS_TAPS]),
    .error_i     (e_i),
    .error_q     (e_q),
    .cfg_mu      (cfg_mu),
    .cfg_eps     (cfg_eps),
    .scaled_i    (scaled_i),
    .scaled_q    (scaled_q)
  );

  // taps
  for (genvar tap = 0; tap < NLMS_TAPS; tap++) begin : taps
    im2c_nlms_tap u_tap (
      .clk             (clk),
      .rst             (rst),
      .data_rst        (data_rst),
      .load_slot       (load_slot),
      .estimate_i      (regressor_i[tap]),
      .estimate_q      (regressor_q[tap]),
      .update_i        (regressor_i[tap + 1]),
      .update_q        (regressor_q[tap + 1]),
      .scaled_i        (scaled_i),
      .scaled_q        (scaled_q),
      .copy_enable     (stage[6]),
      .update_real     (stage[7] & frame_update[tap]),
      .update_imag     (stage[9] & imag_update[tap]),
      .port_write_real (port_write_real[tap]),
      .port_write_imag (port_write_imag[tap]),
      .port_wdata      (request_wdata),
      .product         (product[tap]),
      .weight_i        (weight_i[tap]),
      .weight_q        (weight_q[tap]),
      .copy_i          (copy_i[tap]),
      .copy_q          (copy_q[tap])
    );
  end

  // adder tree, stage 1 in groups of three
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_next[group] = '0;
      for (int member = 0; member < 3; member++) begin
        if (3 * group + member < NLMS_TAPS) begin
          group_next[group] = group_next[group] + 39'(product[3 * group + member]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_sum[group] <= group_next[group];
    end
  end

  always_comb begin
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total + 41'(group_sum[group]);
    end
  end

  // adder tree, stage 2: real sum at E5, imaginary at E7
  always_ff @(posedge clk) begin
    if (stage[4]) begin
      sum_real <= total;
    end
    if (stage[6]) begin
      sum_imag <= total;
    end
  end

  // estimate register at E8
  always_ff @(posedge clk) begin
    if (data_rst) begin
      y_i <= 16'sd0;
      y_q <= 16'sd0;
    end else if (stage[7]) begin
      y_i <= round_estimate(sum_real);
      y_q <= round_estimate(sum_imag);
    end
  end

  // main tap's weight copy and neighbors, selected only from 1 to K-2
  always_comb begin
    main_weight_i = copy_i[1];
    main_weight_q = copy_q[1];
    main_newer_i = regressor_i[1];
    main_newer_q = regressor_q[1];
    main_older_i = regressor_i[3];
    main_older_q = regressor_q[3];
    for (int tap = 2; tap <= NLMS_TAPS - 2; tap++) begin
      if (main_tap == 4'(tap)) begin
        main_weight_i = copy_i[tap];
        main_weight_q = copy_q[tap];
        main_newer_i = regressor_i[tap];
        main_newer_q = regressor_q[tap];
        main_older_i = regressor_i[tap + 2];
        main_older_q = regressor_q[tap + 2];
      end
    end
  end

  // capture pair and detector inputs at E2
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      detector_valid <= 1'b0;
    end else begin
      pair_valid <= stage[1] & second_new;
      detector_valid <= stage[1] & second_new;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      pair_ref_i <= regressor_i[1];
      pair_ref_q <= regressor_q[1];
      pair_res_i <= e_i;
      pair_res_q <= e_q;
      detector_error_i <= e_i;
      detector_error_q <= e_q;
      detector_weight_i <= main_weight_i;
      detector_weight_q <= main_weight_q;
      detector_slope_i <= 17'(main_newer_i) - 17'(main_older_i);
      detector_slope_q <= 17'(main_newer_q) - 17'(main_older_q);
    end
  end

  // tap port: only a write waits while an adapting frame can still write;
  // reads and refused writes are answered at once, so adaptation at full
  // rate never starves the port
  assign update_busy = (|frame_update | |imag_update) & (|stage[9:0]);
  assign execute = tap_pending & (~update_busy | ~request_write | request_error);
  assign request_error = (32'(request_index) >= NLMS_TAPS) | (request_write & cfg_adapt_en);

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_pending <= 1'b0;
    end else if (tap_req) begin
      tap_pending <= 1'b1;
    end else if (execute) begin
      tap_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_req) begin
      request_write <= tap_write;
      request_index <= tap_index;
      request_imag <= tap_imag;
      request_wdata <= tap_wdata;
    end
  end

  always_comb begin
    for (int tap = 0; tap < NLMS_TAPS; tap++) begin
      port_write_real[tap] = execute & request_write & ~request_error & ~request_imag & (request_index == 4'(tap));
      port_write_imag[tap] = execute & request_write & ~request_error & request_imag & (request_index == 4'(tap));
    end
  end

  always_comb begin
    selected_weight = 20'sd0;
    for (int tap = 0; tap < NLMS_TAPS; tap++) begin
      if (request_index == 4'(tap)) begin
        selected_weight = request_imag ? weight_q[tap] : weight_i[tap];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_ack <= 1'b0;
      tap_error <= 1'b0;
    end else begin
      tap_ack <= execute;
      if (execute) begin
        tap_error <= request_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (execute) begin
      tap_rdata <= selected_weight;
    end
  end

  function automatic logic signed [15:0] round_estimate(input logic signed [40:0] value);
    logic signed [40:0] rounded;
    logic signed [22:0] scaled;
    rounded = value + ESTIMATE_ROUNDING;
    scaled = rounded[40:18];
    if (scaled > 23'sd32767) begin
      return 16'sd32767;
    end else if (scaled < -23'sd32768) begin
      return -16'sd32768;
    end else begin
      return scaled[15:0];
    end
  endfunction

  // error to weight write within 16 edges
  // A frame's error and its update enables are registered together at E1, so
  // each write must reach the tap within 15 edges of E2, unless a reset came
  // between. Sampled values stand in for a delay range, which the bench's
  // simulator lacks.
  for (genvar tap = 0; tap < NLMS_TAPS; tap++) begin : update_latency
    real_update_in_time: assert property (@(posedge clk) disable iff (rst)
      $past(stage[1] & frame_update[tap], 15) |->
           taps[tap].u_tap.update_real | $past(taps[tap].u_tap.update_real, 1) | $past(taps[tap].u_tap.update_real, 2)
         | $past(taps[tap].u_tap.update_real, 3) | $past(taps[tap].u_tap.update_real, 4) | $past(taps[tap].u_tap.update_real, 5)
         | $past(taps[tap].u_tap.update_real, 6) | $past(taps[tap].u_tap.update_real, 7) | $past(taps[tap].u_tap.update_real, 8)
         | $past(taps[tap].u_tap.update_real, 9) | $past(taps[tap].u_tap.update_real, 10) | $past(taps[tap].u_tap.update_real, 11)
         | $past(taps[tap].u_tap.update_real, 12) | $past(taps[tap].u_tap.update_real, 13) | $past(taps[tap].u_tap.update_real, 14)
         | $past(taps[tap].u_tap.update_real, 15)
         | $past(rst, 1) | $past(rst, 2) | $past(rst, 3)
         | $past(rst, 4) | $past(rst, 5) | $past(rst, 6)
         | $past(rst, 7) | $past(rst, 8) | $past(rst, 9)
         | $past(rst, 10) | $past(rst, 11) | $past(rst, 12)
         | $past(rst, 13) | $past(rst, 14) | $past(rst, 15));
    imag_update_in_time: assert property (@(posedge clk) disable iff (rst)
      $past(stage[1] & frame_update[tap], 15) |->
           taps[tap].u_tap.update_imag | $past(taps[tap].u_tap.update_imag, 1) | $past(taps[tap].u_tap.update_imag, 2)
         | $past(taps[tap].u_tap.update_imag, 3) | $past(taps[tap].u_tap.update_imag, 4) | $past(taps[tap].u_tap.update_imag, 5)
         | $past(taps[tap].u_tap.update_imag, 6) | $past(taps[tap].u_tap.update_imag, 7) | $past(taps[tap].u_tap.update_imag, 8)
         | $past(taps[tap].u_tap.update_imag, 9) | $past(taps[tap].u_tap.update_imag, 10) | $past(taps[tap].u_tap.update_imag, 11)
         | $past(taps[tap].u_tap.update_imag, 12) | $past(taps[tap].u_tap.update_imag, 13) | $past(taps[tap].u_tap.update_imag, 14)
         | $past(taps[tap].u_tap.update_imag, 15)
         | $past(rst, 1) | $past(rst, 2) | $past(rst, 3)
         | $past(rst, 4) | $past(rst, 5) | $past(rst, 6)
         | $past(rst, 7) | $past(rst, 8) | $past(rst, 9)
         | $past(rst, 10) | $past(rst, 11) | $past(rst, 12)
         | $past(rst, 13) | $past(rst, 14) | $past(rst, 15));
  end

endmodule
