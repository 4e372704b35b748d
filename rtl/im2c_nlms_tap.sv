module im2c_nlms_tap (
  input  logic               clk,
  input  logic               rst,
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
  localparam logic signed [36:0] UPDATE_ROUNDING = 37'sd16384;

  logic signed [19:0] multiplicand;
  logic signed [15:0] multiplier;
  logic signed [19:0] operand_a;
  logic signed [15:0] operand_b;
  logic         [2:0] operand_slot;
  logic signed [25:0] partial_high;
  logic signed [25:0] partial_middle;
  logic signed [25:0] partial_low;
  logic         [2:0] partial_slot;
  logic               accumulate;
  logic               subtract;
  logic               rounding;
  logic signed [36:0] high_term;
  logic signed [36:0] middle_term;
  logic signed [36:0] low_term;
  logic signed [36:0] term;
  logic signed [21:0] delta;
  logic signed [36:0] base;
  logic signed [36:0] addend;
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

  // multiplier stage 1, operands
  always_ff @(posedge clk) begin
    operand_a <= multiplicand;
    operand_b <= multiplier;
    operand_slot <= load_slot;
  end

  // multiplier stage 2, partial products of three slices
  always_ff @(posedge clk) begin
    partial_high <= operand_a * $signed(operand_b[15:10]);
    partial_middle <= operand_a * $signed({1'b0, operand_b[9:5]});
    partial_low <= operand_a * $signed({1'b0, operand_b[4:0]});
    partial_slot <= operand_slot;
  end

  // multiplier stage 3, product and accumulate
  assign accumulate = partial_slot[0];
  assign subtract = (partial_slot == 3'd1) | (partial_slot == 3'd7);
  assign rounding = (partial_slot == 3'd4) | (partial_slot == 3'd6);
  assign high_term = partial_high;
  assign middle_term = partial_middle;
  assign low_term = partial_low;
  assign term = (high_term <<< 10) + (middle_term <<< 5) + low_term;
  assign base = accumulate ? product : (rounding ? UPDATE_ROUNDING : 37'sd0);
  assign addend = subtract ? ~term : term;

  always_ff @(posedge clk) begin
    product <= base + addend + {36'd0, subtract};
  end

  // working weights, 20-bit saturating accumulate
  assign delta = product[36:15];
  assign sum_real = weight_i + delta;
  assign sum_imag = weight_q + delta;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_i <= 20'sd0;
    end else if (port_write_real) begin
      weight_i <= port_wdata;
    end else if (update_real) begin
      weight_i <= saturate(sum_real);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_q <= 20'sd0;
    end else if (port_write_imag) begin
      weight_q <= port_wdata;
    end else if (update_imag) begin
      weight_q <= saturate(sum_imag);
    end
  end

  // weight copy for the estimate
  always_ff @(posedge clk) begin
    if (rst) begin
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
