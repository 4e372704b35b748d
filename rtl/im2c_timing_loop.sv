module im2c_timing_loop (
  input  logic               clk,
  input  logic               rst,
  input  logic               detector_valid,
  input  logic signed [15:0] detector_error_i,
  input  logic signed [15:0] detector_error_q,
  input  logic signed [19:0] detector_weight_i,
  input  logic signed [19:0] detector_weight_q,
  input  logic signed [16:0] detector_slope_i,
  input  logic signed [16:0] detector_slope_q,
  input  logic         [4:0] cfg_kp_shift,
  input  logic         [4:0] cfg_ki_shift,
  input  logic               cfg_tll_hold,
  input  logic        [17:0] cfg_delay_init,
  input  logic               cfg_load,
  output logic        [17:0] tll_delay
);

  localparam logic        [17:0] DELAY_RESET = 18'h1_8000;
  localparam logic        [17:0] DELAY_MAX = 18'h2_FFFF;
  localparam logic        [33:0] INTEGRATOR_MAX = 34'h2_FFFF_FFFF;
  localparam logic signed [37:0] SLOPE_ROUNDING = 38'sd65536;

  // operations of the shared multiplier
  localparam logic [1:0] OPERATION_NONE = 2'd0;
  localparam logic [1:0] OPERATION_FIRST = 2'd1;
  localparam logic [1:0] OPERATION_ADD = 2'd2;
  localparam logic [1:0] OPERATION_SUBTRACT = 2'd3;

  logic              [10:0] sequence_stage;
  logic                     load_delay;
  logic                     frame_hold;
  logic               [4:0] frame_kp_shift;
  logic               [4:0] frame_ki_shift;
  logic signed       [15:0] error_i;
  logic signed       [15:0] error_q;
  logic signed       [19:0] multiplicand;
  logic signed       [16:0] multiplier;
  logic               [1:0] operation;
  logic                     rounding;
  logic signed       [28:0] partial_high;
  logic signed       [28:0] partial_low;
  logic               [1:0] partial_operation;
  logic                     partial_rounding;
  logic signed       [37:0] high_term;
  logic signed       [37:0] low_term;
  logic signed       [37:0] term;
  logic signed       [37:0] base;
  logic signed       [37:0] accumulator;
  logic signed       [19:0] slope_i;
  logic signed       [19:0] slope_q;
  logic signed       [53:0] scaled;
  logic signed       [37:0] integral_term;
  logic signed       [37:0] proportional_term;
  logic                     terms_hold;
  logic signed       [38:0] integral_next;
  logic              [33:0] integrator;
  logic signed       [38:0] delay_next;
  logic signed       [22:0] delay_whole;

  // sequence: stage j is high j cycles after detector_valid
  assign load_delay = cfg_load & cfg_tll_hold;

  always_ff @(posedge clk) begin
    if (rst | load_delay) begin
      sequence_stage <= 11'd0;
    end else begin
      sequence_stage <= {sequence_stage[9:0], detector_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (detector_valid) begin
      frame_hold <= cfg_tll_hold;
      frame_kp_shift <= cfg_kp_shift;
      frame_ki_shift <= cfg_ki_shift;
      error_i <= detector_error_i;
      error_q <= detector_error_q;
    end
  end

  // loads: w_i d_i, w_q d_q, w_i d_q, w_q d_i, then s_i e_i and s_q e_q
  always_comb begin
    multiplicand = detector_weight_i;
    multiplier = detector_slope_i;
    operation = OPERATION_NONE;
    rounding = 1'b0;
    if (detector_valid) begin
      operation = OPERATION_FIRST;
      rounding = 1'b1;
    end else if (sequence_stage[0]) begin
      multiplicand = detector_weight_q;
      multiplier = detector_slope_q;
      operation = OPERATION_SUBTRACT;
    end else if (sequence_stage[1]) begin
      multiplier = detector_slope_q;
      operation = OPERATION_FIRST;
      rounding = 1'b1;
    end else if (sequence_stage[2]) begin
      multiplicand = detector_weight_q;
      operation = OPERATION_ADD;
    end else if (sequence_stage[3]) begin
      multiplicand = slope_i;
      multiplier = 17'(error_i);
      operation = OPERATION_FIRST;
    end else if (sequence_stage[5]) begin
      multiplicand = slope_q;
      multiplier = 17'(error_q);
      operation = OPERATION_ADD;
    end
  end

  // multiplier stage 1, partial products
  always_ff @(posedge clk) begin
    partial_high <= multiplicand * $signed(multiplier[16:8]);
    partial_low <= multiplicand * $signed({1'b0, multiplier[7:0]});
    partial_operation <= operation;
    partial_rounding <= rounding;
  end

  // multiplier stage 2, product and accumulate
  assign high_term = partial_high;
  assign low_term = partial_low;
  assign term = (high_term <<< 8) + low_term;
  assign base = partial_rounding ? SLOPE_ROUNDING : 38'sd0;

  always_ff @(posedge clk) begin
    case (partial_operation)
      OPERATION_FIRST: accumulator <= base + term;
      OPERATION_ADD: accumulator <= accumulator + term;
      OPERATION_SUBTRACT: accumulator <= accumulator - term;
      default: accumulator <= accumulator;
    endcase
  end

  // slope through the main tap, 4.16
  always_ff @(posedge clk) begin
    if (sequence_stage[2]) begin
      slope_i <= saturate_slope(accumulator);
    end
    if (sequence_stage[4]) begin
      slope_q <= saturate_slope(accumulator);
    end
  end

  // loop filter terms from the detector value
  assign scaled = 54'(accumulator) <<< 16;

  always_ff @(posedge clk) begin
    if (sequence_stage[7]) begin
      integral_term <= saturate_term(scaled >>> frame_ki_shift);
      proportional_term <= saturate_term(scaled >>> frame_kp_shift);
      terms_hold <= frame_hold;
    end
  end

  // integrator, clamped to the Farrow's range
  assign integral_next = $signed({5'd0, integrator}) - 39'(integral_term);
  assign delay_next = $signed({5'd0, integrator}) - 39'(proportional_term);
  assign delay_whole = delay_next[38:16];

  always_ff @(posedge clk) begin
    if (rst) begin
      integrator <= {DELAY_RESET, 16'd0};
    end else if (load_delay) begin
      if (cfg_delay_init > DELAY_MAX) begin
        integrator <= INTEGRATOR_MAX;
      end else begin
        integrator <= {cfg_delay_init, 16'd0};
      end
    end else if (sequence_stage[8] & ~terms_hold) begin
      if (integral_next < 39'sd0) begin
        integrator <= 34'd0;
      end else if (integral_next > $signed({5'd0, INTEGRATOR_MAX})) begin
        integrator <= INTEGRATOR_MAX;
      end else begin
        integrator <= integral_next[33:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tll_delay <= DELAY_RESET;
    end else if (load_delay) begin
      tll_delay <= (cfg_delay_init > DELAY_MAX) ? DELAY_MAX : cfg_delay_init;
    end else if (sequence_stage[9] & ~terms_hold) begin
      if (delay_whole < 23'sd0) begin
        tll_delay <= 18'd0;
      end else if (delay_whole > $signed({5'd0, DELAY_MAX})) begin
        tll_delay <= DELAY_MAX;
      end else begin
        tll_delay <= delay_whole[17:0];
      end
    end
  end

  function automatic logic signed [19:0] saturate_slope(input logic signed [37:0] value);
    logic signed [20:0] shifted;
    shifted = value[37:17];
    if (shifted > 21'sd524287) begin
      return 20'sd524287;
    end else if (shifted < -21'sd524288) begin
      return -20'sd524288;
    end else begin
      return shifted[19:0];
    end
  endfunction

  function automatic logic signed [37:0] saturate_term(input logic signed [53:0] value);
    if (value > 54'sd137438953471) begin
      return 38'sd137438953471;
    end else if (value < -54'sd137438953472) begin
      return -38'sd137438953472;
    end else begin
      return value[37:0];
    end
  endfunction

endmodule
