module im2c_envelope (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [15:0] ref_i,
  input  logic signed [15:0] ref_q,
  input  logic               ref_valid,
  input  logic         [4:0] cfg_env_shift,
  output logic        [17:0] env,
  output logic               env_valid
);

  logic signed [23:0] square_i_high;
  logic signed [23:0] square_i_low;
  logic signed [23:0] square_q_high;
  logic signed [23:0] square_q_low;
  logic signed [32:0] power_sum;
  logic        [31:0] power;
  logic         [4:0] shift;
  logic        [32:0] shifted;
  logic        [17:0] scaled;
  logic               round_bit;
  logic               overflow;
  logic        [18:0] rounded;
  logic         [2:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 3'd0;
      env_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], ref_valid};
      env_valid <= stage_valid[2];
    end
  end

  // partial squares, high and low byte of each operand
  always_ff @(posedge clk) begin
    if (ref_valid) begin
      square_i_high <= ref_i * $signed(ref_i[15:8]);
      square_i_low <= ref_i * $signed({1'b0, ref_i[7:0]});
      square_q_high <= ref_q * $signed(ref_q[15:8]);
      square_q_low <= ref_q * $signed({1'b0, ref_q[7:0]});
    end
  end

  // power
  assign power_sum = (square_i_high <<< 8) + square_i_low + (square_q_high <<< 8) + square_q_low;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      power <= power_sum[31:0];
    end
  end

  // shift, keeping the round bit below the result
  assign shift = (cfg_env_shift > 5'd17) ? 5'd17 : cfg_env_shift;
  assign shifted = {power, 1'b0} >> shift;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      scaled <= shifted[18:1];
      round_bit <= shifted[0];
      overflow <= |shifted[32:19];
    end
  end

  // round and saturate
  assign rounded = {1'b0, scaled} + {18'd0, round_bit};

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      env <= (overflow | rounded[18]) ? 18'h3ffff : rounded[17:0];
    end
  end

endmodule
