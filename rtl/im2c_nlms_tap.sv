module im2c_nlms_tap (
  input  logic               clk,
  input  logic               rst,
  input  logic               data_rst,
  input  logic         [2:0] load_slot,
  input  logic signed [15:0] estimate_i,
  input  logic signed [15:0] estimate_q,
  input  logic signed [15:0] update_i,
  input  logic signed [15:0] update_q,
  input  logic signed [19:0] scaled_i,
  input  logic signed [19:0] scaled_q,
  input  logic               copy_enable,
  input  logic               update_real,
  input  logic               update_imag,
  input  logic               port_write_real,
  input  logic               port_write_imag,
  input  logic signed [19:0] port_wdata,
  output logic signed [36:0] product,
  output logic signed [19:0] weight_i,
  output logic signed [19:0] weight_q,
  output logic signed [19:0] copy_i,
  output logic signed [19:0] copy_q
);

  // load slots: 0 to 3 estimate from the weight copy, 4 to 7 update
  localparam int DIGITS = 8;
  localparam logic [36:0] UPDATE_ROUNDING = 37'd16384;

  // sign extension of the eight booth rows as one constant row,
  // minus 2^20 times the sum of 4^k over the rows, modulo 2^37
  localparam logic [36:0] SIGN_CORRECTION = 37'h1A_AAB0_0000;

  logic signed [19:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [19:0] operand_a;
  logic signed [15:0] operand_b;
  logic               operand_negate;
  logic         [2:0] operand_slot;
  logic        [16:0] recode_bits;
  logic        [20:0] operand_wide;
  logic         [2:0] booth_triple [DIGITS];
  logic  [DIGITS-1:0] booth_one;
  logic  [DIGITS-1:0] booth_two;
  logic  [DIGITS-1:0] booth_negative;
  logic        [20:0] booth_row [DIGITS];
  logic        [36:0] row [DIGITS + 1];
  logic        [36:0] level_one [6];
  logic        [36:0] level_two [4];
  logic        [36:0] level_three [3];
  logic        [36:0] reduced_sum;
  logic        [36:0] reduced_carry;
  logic        [35:0] partial_sum;
  logic        [36:6] partial_carry;
  logic               partial_carry_four;
  logic               partial_accumulate;
  logic               partial_rounding;
  logic        [36:0] base;
  logic signed [21:0] delta;
  logic signed [22:0] sum_real;
  logic signed [22:0] sum_imag;
  logic               update_pending;

  // operand select
  always_comb begin
    case (load_slot)
      3'd0: begin
        multiplicand = copy_i;
        multiplier = estimate_i;
      end
      3'd1: begin
        multiplicand = copy_q;
        multiplier = estimate_q;
      end
      3'd2: begin
        multiplicand = copy_i;
        multiplier = estimate_q;
      end
      3'd3: begin
        multiplicand = copy_q;
        multiplier = estimate_i;
      end
      3'd4: begin
        multiplicand = scaled_i;
        multiplier = update_i;
      end
      3'd5: begin
        multiplicand = scaled_q;
        multiplier = update_q;
      end
      3'd6: begin
        multiplicand = scaled_q;
        multiplier = update_i;
      end
      default: begin
        multiplicand = scaled_i;
        multiplier = update_q;
      end
    endcase
  end

  // multiplier stage 1, operands, negation for slots 1 and 7
  always_ff @(posedge clk) begin
    operand_a <= multiplicand;
    operand_b <= multiplier;
    operand_negate <= (load_slot == 3'd1) | (load_slot == 3'd7);
    operand_slot <= load_slot;
  end

  // multiplier stage 2, radix-4 booth rows, negated for a subtraction
  assign recode_bits = {operand_b, 1'b0};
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
    row[0] = 37'({~booth_row[0][20], booth_row[0][19:0]});
    for (int digit = 1; digit < DIGITS; digit++) begin
      row[digit] = (37'({~booth_row[digit][20], booth_row[digit][19:0]}) << (2 * digit))
                 | (37'(booth_negative[digit - 1]) << (2 * digit - 2));
    end
    row[DIGITS] = SIGN_CORRECTION | (37'(booth_negative[DIGITS - 1]) << (2 * DIGITS - 2));
  end

  // nine rows to two, carry-save
  always_comb begin
    {level_one[1], level_one[0]} = compress(row[0], row[1], row[2]);
    {level_one[3], level_one[2]} = compress(row[3], row[4], row[5]);
    {level_one[5], level_one[4]} = compress(row[6], row[7], row[8]);
    {level_two[1], level_two[0]} = compress(level_one[0], level_one[1], level_one[2]);
    {level_two[3], level_two[2]} = compress(level_one[3], level_one[4], level_one[5]);
    {level_three[1], level_three[0]} = compress(level_two[0], level_two[1], level_two[2]);
    level_three[2] = level_two[3];
    {reduced_carry, reduced_sum} = compress(level_three[0], level_three[1], level_three[2]);
  end

  // The reduction leaves sum bit 36 always set and no carry into
  // columns 0 to 3 and 5, so those bits are not registered.
  always_ff @(posedge clk) begin
    partial_sum <= reduced_sum[35:0];
    partial_carry <= reduced_carry[36:6];
    partial_carry_four <= reduced_carry[4];
    partial_accumulate <= operand_slot[0];
    partial_rounding <= (operand_slot == 3'd4) | (operand_slot == 3'd6);
  end

  // multiplier stage 3, carry-propagate add with the previous product or the rounding
  always_comb begin
    if (partial_accumulate) begin
      base = product;
    end else if (partial_rounding) begin
      base = UPDATE_ROUNDING;
    end else begin
      base = 37'd0;
    end
  end

  always_ff @(posedge clk) begin
    product <= base + {1'b1, partial_sum} + {partial_carry, 1'b0, partial_carry_four, 4'd0};
  end

  // working weights, 20-bit saturating accumulate
  assign delta = product[36:15];
  assign sum_real = 23'(weight_i) + 23'(delta);
  assign sum_imag = 23'(weight_q) + 23'(delta);

  always_ff @(posedge clk) begin
    if (data_rst) begin
      weight_i <= 20'sd0;
    end else if (port_write_real) begin
      weight_i <= port_wdata;
    end else if (update_real) begin
      weight_i <= saturate(sum_real);
    end
  end

  always_ff @(posedge clk) begin
    if (data_rst) begin
      weight_q <= 20'sd0;
    end else if (port_write_imag) begin
      weight_q <= port_wdata;
    end else if (update_imag) begin
      weight_q <= saturate(sum_imag);
    end
  end

  // weight copy for the estimate
  always_ff @(posedge clk) begin
    if (data_rst) begin
      copy_i <= 20'sd0;
      copy_q <= 20'sd0;
    end else if (copy_enable) begin
      copy_i <= weight_i;
      copy_q <= weight_q;
    end
  end

  // real written, imaginary not yet
  always_ff @(posedge clk) begin
    if (rst) begin
      update_pending <= 1'b0;
    end else if (update_real) begin
      update_pending <= 1'b1;
    end else if (update_imag) begin
      update_pending <= 1'b0;
    end
  end

  copy_consistent: assert property (@(posedge clk) disable iff (rst) copy_enable |-> !update_pending);
  port_write_alone: assert property (@(posedge clk) disable iff (rst)
    !((port_write_real & update_real) | (port_write_imag & update_imag)));

  // carry-save adder, carry above sum
  function automatic logic [73:0] compress(input logic [36:0] first, input logic [36:0] second,
                                           input logic [36:0] third);
    logic [36:0] sum;
    logic [36:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic signed [19:0] saturate(input logic signed [22:0] value);
    if (value > 23'sd524287) begin
      return 20'sd524287;
    end else if (value < -23'sd524288) begin
      return -20'sd524288;
    end else begin
      return value[19:0];
    end
  endfunction

endmodule
