module im2c_timing_loop (
  input  logic               clk,
  input  logic               rst,
  input  logic               data_rst,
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
  localparam logic        [37:0] SLOPE_ROUNDING = 38'd65536;
  localparam int                DIGITS = 9;

  // sign extension of the nine booth rows as one constant row,
  // minus 2^20 times the sum of 4^k over the rows, modulo 2^38
  localparam logic        [37:0] SIGN_CORRECTION = 38'h2A_AAB0_0000;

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
  logic                     filter_hold;
  logic               [4:0] filter_kp_shift;
  logic               [4:0] filter_ki_shift;
  logic signed       [15:0] error_i;
  logic signed       [15:0] error_q;
  logic signed       [19:0] slope;
  logic signed       [19:0] multiplicand;
  logic signed       [16:0] multiplier;
  logic               [1:0] operation;
  logic                     rounding;
  logic signed       [19:0] operand_a;
  logic signed       [16:0] operand_b;
  logic               [1:0] operand_operation;
  logic                     operand_rounding;
  logic                     operand_negate;
  logic              [18:0] recode_bits;
  logic              [20:0] operand_wide;
  logic               [2:0] booth_triple [DIGITS];
  logic        [DIGITS-1:0] booth_one;
  logic        [DIGITS-1:0] booth_two;
  logic        [DIGITS-1:0] booth_negative;
  logic              [20:0] booth_row [DIGITS];
  logic              [37:0] row [DIGITS + 1];
  logic              [37:0] level_one [7];
  logic              [37:0] level_two [5];
  logic              [37:0] level_three [4];
  logic              [37:0] level_four [3];
  logic              [37:0] reduced_sum;
  logic              [37:0] reduced_carry;
  logic              [36:0] partial_sum;
  logic              [36:7] partial_carry;
  logic                     partial_carry_five;
  logic               [1:0] partial_operation;
  logic                     partial_rounding;
  logic              [37:0] base;
  logic signed       [37:0] accumulator;
  logic signed       [53:0] scaled;
  logic signed       [37:0] integral_term;
  logic signed       [37:0] proportional_term;
  logic                     terms_hold;
  logic signed       [38:0] integral_next;
  logic              [33:0] integrator;
  logic signed       [38:0] delay_next;
  logic signed       [22:0] delay_whole;

  // sequence: stage j is high j + 1 cycles after detector_valid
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

  // slope through the main tap, 4.16, taken from the accumulator as an operand
  assign slope = saturate_slope(accumulator);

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
      multiplicand = slope;
      multiplier = 17'(error_i);
      operation = OPERATION_FIRST;
    end else if (sequence_stage[5]) begin
      multiplicand = slope;
      multiplier = 17'(error_q);
      operation = OPERATION_ADD;
    end
  end

  // multiplier stage 1, operands
  always_ff @(posedge clk) begin
    operand_a <= multiplicand;
    operand_b <= multiplier;
    operand_operation <= operation;
    operand_rounding <= rounding;
  end

  // multiplier stage 2, radix-4 booth rows, negated for a subtraction
  assign operand_negate = (operand_operation == OPERATION_SUBTRACT);
  assign recode_bits = {operand_b[16], operand_b, 1'b0};
  assign operand_wide = {operand_a[19], operand_a};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      booth_triple[digit] = recode_bits[2 * digit +: 3];
      booth_one[digit] = booth_triple[digit][1] ^ booth_triple[digit][0];
      booth_two[digit] = (booth_triple[digit] == 3'b100) | (booth_triple[digit] == 3'b011);
      booth_negative[digit] = booth_triple[digit][2] ^ operand_negate;
      booth_row[digit] = ({21{booth_one[digit]}} & operand_wide)
                       | ({21{booth_two[digit]}} & {operand_wide[19:0], 1'b0});
      booth_row[digit] = booth_row[digit] ^ {21{booth_negative[digit]}};
    end
  end

  // rows with inverted sign bits, each holding the previous row's negation
  always_comb begin
    row[0] = 38'({~booth_row[0][20], booth_row[0][19:0]});
    for (int digit = 1; digit < DIGITS; digit++) begin
      row[digit] = (38'({~booth_row[digit][20], booth_row[digit][19:0]}) << (2 * digit))
                 | (38'(booth_negative[digit - 1]) << (2 * digit - 2));
    end
    row[DIGITS] = SIGN_CORRECTION | (38'(booth_negative[DIGITS - 1]) << (2 * DIGITS - 2));
  end

  // ten rows to two, carry-save
  always_comb begin
    {level_one[1], level_one[0]} = compress(row[0], row[1], row[2]);
    {level_one[3], level_one[2]} = compress(row[3], row[4], row[5]);
    {level_one[5], level_one[4]} = compress(row[6], row[7], row[8]);
    level_one[6] = row[9];
    {level_two[1], level_two[0]} = compress(level_one[0], level_one[1], level_one[2]);
    {level_two[3], level_two[2]} = compress(level_one[3], level_one[4], level_one[5]);
    level_two[4] = level_one[6];
    {level_three[1], level_three[0]} = compress(level_two[0], level_two[1], level_two[2]);
    level_three[2] = level_two[3];
    level_three[3] = level_two[4];
    {level_four[1], level_four[0]} = compress(level_three[0], level_three[1], level_three[2]);
    level_four[2] = level_three[3];
    {reduced_carry, reduced_sum} = compress(level_four[0], level_four[1], level_four[2]);
  end

  // The reduction leaves sum bit 37 always set and no carry into
  // columns 0 to 4, 6 and 37, so those bits are not registered.
  always_ff @(posedge clk) begin
    partial_sum <= reduced_sum[36:0];
    partial_carry <= reduced_carry[36:7];
    partial_carry_five <= reduced_carry[5];
    partial_operation <= operand_operation;
    partial_rounding <= operand_rounding;
  end

  // multiplier stage 3, carry-propagate add into the accumulator
  always_comb begin
    if (partial_operation != OPERATION_FIRST) begin
      base = accumulator;
    end else if (partial_rounding) begin
      base = SLOPE_ROUNDING;
    end else begin
      base = 38'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_operation != OPERATION_NONE) begin
      accumulator <= base + {1'b1, partial_sum} + {1'b0, partial_carry, 1'b0, partial_carry_five, 5'd0};
    end
  end

  // The next frame's detector inputs can arrive 8 cycles after this frame's,
  // before the filter reads the frame's settings at stage 8, so the settings
  // move on to a second copy while they are still this frame's.
  always_ff @(posedge clk) begin
    if (sequence_stage[5]) begin
      filter_hold <= frame_hold;
      filter_kp_shift <= frame_kp_shift;
      filter_ki_shift <= frame_ki_shift;
    end
  end

  // loop filter terms from the detector value
  assign scaled = 54'(accumulator) <<< 16;

  always_ff @(posedge clk) begin
    if (sequence_stage[8]) begin
      integral_term <= saturate_term(scaled >>> filter_ki_shift);
      proportional_term <= saturate_term(scaled >>> filter_kp_shift);
      terms_hold <= filter_hold;
    end
  end

  // integrator, clamped to the Farrow's range
  assign integral_next = $signed({5'd0, integrator}) - 39'(integral_term);
  assign delay_next = $signed({5'd0, integrator}) - 39'(proportional_term);
  assign delay_whole = delay_next[38:16];

  always_ff @(posedge clk) begin
    if (data_rst) begin
      integrator <= {DELAY_RESET, 16'd0};
    end else if (load_delay) begin
      if (cfg_delay_init > DELAY_MAX) begin
        integrator <= INTEGRATOR_MAX;
      end else begin
        integrator <= {cfg_delay_init, 16'd0};
      end
    end else if (sequence_stage[9] & ~terms_hold) begin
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
    if (data_rst) begin
      tll_delay <= DELAY_RESET;
    end else if (load_delay) begin
      tll_delay <= (cfg_delay_init > DELAY_MAX) ? DELAY_MAX : cfg_delay_init;
    end else if (sequence_stage[10] & ~terms_hold) begin
      if (delay_whole < 23'sd0) begin
        tll_delay <= 18'd0;
      end else if (delay_whole > $signed({5'd0, DELAY_MAX})) begin
        tll_delay <= DELAY_MAX;
      end else begin
        tll_delay <= delay_whole[17:0];
      end
    end
  end

  // carry-save adder, carry above sum
  function automatic logic [75:0] compress(input logic [37:0] first, input logic [37:0] second,
                                           input logic [37:0] third);
    logic [37:0] sum;
    logic [37:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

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
