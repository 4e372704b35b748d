module im2c_nco_mixer (
  input  logic               clk,
  input  logic               rst,
  input  logic               data_rst,
  input  logic        [17:0] env,
  input  logic               env_valid,
  input  logic        [23:0] cfg_nco_freq,
  output logic signed [17:0] mix_i,
  output logic signed [17:0] mix_q,
  output logic               mix_valid
);

  logic        [23:0] phase;
  logic         [9:0] phase_index;
  logic        [17:0] env_hold;
  logic         [4:0] step;
  logic         [1:0] quadrant;
  logic         [7:0] table_index;
  logic        [14:0] table_value;
  logic        [14:0] magnitude;
  logic               negative;
  logic signed [15:0] trig;
  logic signed [26:0] product_high;
  logic signed [26:0] product_low;
  logic signed [35:0] product_sum;
  logic signed [17:0] product;

  // step[0] sine lookup, step[1] cosine lookup, step[2..4] multiply
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 5'd0;
      mix_valid <= 1'b0;
    end else begin
      step <= {step[3:0], env_valid};
      mix_valid <= step[4];
    end
  end

  // phase accumulator
  always_ff @(posedge clk) begin
    if (data_rst) begin
      phase <= 24'd0;
    end else if (env_valid) begin
      phase <= phase + cfg_nco_freq;
    end
  end

  always_ff @(posedge clk) begin
    if (env_valid) begin
      phase_index <= phase[23:14];
      env_hold <= env;
    end
  end

  // quarter-wave lookup, cosine a quarter turn ahead
  assign quadrant = phase_index[9:8] + {1'b0, step[1]};
  assign table_index = phase_index[7:0] ^ {8{quadrant[0]}};

  im2c_sine_rom u_sine_rom (
    .index     (table_index),
    .magnitude (table_value)
  );

  always_ff @(posedge clk) begin
    if (step[0] | step[1]) begin
      magnitude <= table_value;
      negative <= quadrant[1];
    end
  end

  // signed sine or cosine
  always_ff @(posedge clk) begin
    if (step[1] | step[2]) begin
      trig <= negative ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
    end
  end

  // envelope times trig, two stages
  always_ff @(posedge clk) begin
    if (step[2] | step[3]) begin
      product_high <= $signed({1'b0, env_hold}) * $signed(trig[15:8]);
      product_low <= $signed({1'b0, env_hold}) * $signed({1'b0, trig[7:0]});
    end
  end

  assign product_sum = (product_high <<< 8) + product_low + 36'sd32768;
  assign product = product_sum[33:16];

  always_ff @(posedge clk) begin
    if (step[3]) begin
      mix_q <= product;
    end
    if (step[4]) begin
      mix_i <= product;
    end
  end

endmodule
