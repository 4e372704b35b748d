module im2c_nlms_step (
  input  logic               clk,
  input  logic               data_rst,
  input  logic        [10:0] frame_stage,
  input  logic signed [15:0] first_i,
  input  logic signed [15:0] first_q,
  input  logic signed [15:0] last_i,
  input  logic signed [15:0] last_q,
  input  logic signed [15:0] error_i,
  input  logic signed [15:0] error_q,
  input  logic        [15:0] cfg_mu,
  input  logic        [23:0] cfg_eps,
  output logic signed [19:0] scaled_i,
  output logic signed [19:0] scaled_q
);

  // frame_stage[k] is high in the cycle after edge Ek
  localparam logic [47:0] SCALE_ROUNDING = 48'd2048;

  logic        [19:0] square_partial [16];
  logic               select_imag;
  logic        [31:0] square_first;
  logic        [31:0] square_last;
  logic        [35:0] power;
  logic        [35:0] power_next;
  logic        [35:0] denominator;
  logic        [35:0] normalize_value;
  logic         [5:0] normalize_lead;
  logic         [5:0] normalize_shift;
  logic         [5:0] lead;
  logic         [5:0] index_lead;
  logic        [35:0] aligned;
  logic         [7:0] index;
  logic        [15:0] reciprocal;
  logic        [15:0] table_value;
  logic         [5:0] table_lead;
  logic        [19:0] mu_partial [4];
  logic         [5:0] product_lead;
  logic        [31:0] mu_product;
  logic         [5:0] mu_lead;
  logic        [44:0] widened;
  logic        [44:0] shifted;
  logic        [31:0] step_candidate;
  logic        [31:0] step;
  logic signed [15:0] error_operand;
  logic signed [24:0] error_partial [4];
  logic signed [47:0] error_product;
  logic signed [35:0] scaled_wide;
  logic signed [19:0] scaled_value;

  // squares of regressor positions 0 and K, two stages, four-bit slices,
  // loaded at E8 and E9 because the regressors move only at E7
  always_ff @(posedge clk) begin
    if (data_rst) begin
      for (int slice = 0; slice < 16; slice++) begin
        square_partial[slice] <= 20'd0;
      end
    end else if (frame_stage[7]) begin
      for (int slice = 0; slice < 3; slice++) begin
        square_partial[slice] <= 20'(first_i * $signed({1'b0, first_i[4 * slice +: 4]}));
        square_partial[4 + slice] <= 20'(first_q * $signed({1'b0, first_q[4 * slice +: 4]}));
        square_partial[8 + slice] <= 20'(last_i * $signed({1'b0, last_i[4 * slice +: 4]}));
        square_partial[12 + slice] <= 20'(last_q * $signed({1'b0, last_q[4 * slice +: 4]}));
      end
      square_partial[3] <= 20'(first_i * $signed(first_i[15:12]));
      square_partial[7] <= 20'(first_q * $signed(first_q[15:12]));
      square_partial[11] <= 20'(last_i * $signed(last_i[15:12]));
      square_partial[15] <= 20'(last_q * $signed(last_q[15:12]));
    end
  end

  always_ff @(posedge clk) begin
    if (data_rst) begin
      square_first <= 32'd0;
      square_last <= 32'd0;
    end else if (frame_stage[8]) begin
      square_first <= square_sum(square_partial[0:7]);
      square_last <= square_sum(square_partial[8:15]);
    end
  end

  // running power of positions 1 to K, moved on at the E7 shift
  assign power_next = power + 36'(square_first) - 36'(square_last);

  always_ff @(posedge clk) begin
    if (data_rst) begin
      power <= 36'd0;
    end else if (frame_stage[6]) begin
      power <= power_next;
    end
  end

  // denominator for the next frame, E2 to E8 carry one value to the step
  always_ff @(posedge clk) begin
    if (frame_stage[1]) begin
      denominator <= power_next + 36'(cfg_eps);
    end
  end

  // leading one
  always_comb begin
    lead = 6'd0;
    for (int bit_index = 1; bit_index < 36; bit_index++) begin
      if (denominator[bit_index]) begin
        lead = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_stage[2]) begin
      normalize_value <= denominator;
      normalize_lead <= lead;
      normalize_shift <= 6'd35 - lead;
    end
  end

  // eight bits below the leading one
  assign aligned = normalize_value << normalize_shift;

  always_ff @(posedge clk) begin
    if (frame_stage[3]) begin
      index <= aligned[34:27];
      index_lead <= normalize_lead;
    end
  end

  // reciprocal table
  im2c_reciprocal_rom u_reciprocal_rom (
    .index      (index),
    .reciprocal (reciprocal)
  );

  always_ff @(posedge clk) begin
    if (frame_stage[4]) begin
      table_value <= reciprocal;
      table_lead <= index_lead;
    end
  end

  // MU times reciprocal, two stages
  always_ff @(posedge clk) begin
    if (frame_stage[5]) begin
      for (int slice = 0; slice < 4; slice++) begin
        mu_partial[slice] <= cfg_mu * table_value[4 * slice +: 4];
      end
      product_lead <= table_lead;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_stage[6]) begin
      mu_product <= 32'(mu_partial[0]) + (32'(mu_partial[1]) << 4) + (32'(mu_partial[2]) << 8)
                  + (32'(mu_partial[3]) << 12);
      mu_lead <= product_lead;
    end
  end

  // scale by 2^(13 - lead), saturate to 32 bits
  assign widened = {mu_product, 13'd0};
  assign shifted = widened >> mu_lead;

  always_ff @(posedge clk) begin
    if (frame_stage[7]) begin
      if (|shifted[44:32]) begin
        step_candidate <= 32'hFFFF_FFFF;
      end else begin
        step_candidate <= shifted[31:0];
      end
    end
  end

  // step for the next frame's update, latched at E9
  always_ff @(posedge clk) begin
    if (data_rst) begin
      step <= 32'd0;
    end else if (frame_stage[8]) begin
      step <= step_candidate;
    end
  end

  // step multiply: error loads at E2 (real) and E3 (imaginary)
  always_ff @(posedge clk) begin
    select_imag <= frame_stage[1];
  end

  assign error_operand = select_imag ? error_q : error_i;

  always_ff @(posedge clk) begin
    if (frame_stage[1] | frame_stage[2]) begin
      for (int slice = 0; slice < 4; slice++) begin
        error_partial[slice] <= error_operand * $signed({1'b0, step[8 * slice +: 8]});
      end
    end
  end

  assign error_product = 48'(error_partial[0])
                       + (48'(error_partial[1]) <<< 8)
                       + (48'(error_partial[2]) <<< 16)
                       + (48'(error_partial[3]) <<< 24)
                       + SCALE_ROUNDING;
  assign scaled_wide = error_product[47:12];
  assign scaled_value = saturate(scaled_wide);

  always_ff @(posedge clk) begin
    if (frame_stage[2]) begin
      scaled_i <= scaled_value;
    end
    if (frame_stage[3]) begin
      scaled_q <= scaled_value;
    end
  end

  function automatic logic [31:0] square_sum(input logic [19:0] partial [8]);
    logic signed [31:0] total;
    total = '0;
    for (int slice = 0; slice < 4; slice++) begin
      total = total + (32'($signed(partial[slice])) <<< (4 * slice));
      total = total + (32'($signed(partial[4 + slice])) <<< (4 * slice));
    end
    return total;
  endfunction

  function automatic logic signed [19:0] saturate(input logic signed [35:0] value);
    if (value > 36'sd524287) begin
      return 20'sd524287;
    end else if (value < -36'sd524288) begin
      return -20'sd524288;
    end else begin
      return value[19:0];
    end
  endfunction

endmodule
