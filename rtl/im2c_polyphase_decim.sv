module im2c_polyphase_decim (
  input  logic               clk,
  input  logic               rst,
  input  logic               data_rst,
  input  logic signed [17:0] mix_i,
  input  logic signed [17:0] mix_q,
  input  logic               mix_valid,
  input  logic       [255:0] cfg_coef,
  output logic signed [17:0] dec_i,
  output logic signed [17:0] dec_q,
  output logic               dec_valid
);

  logic signed [17:0] hold_i;
  logic signed [17:0] hold_q;
  logic               input_odd;
  logic               start;
  logic signed [17:0] odd_i [16];
  logic signed [17:0] odd_q [16];
  logic signed [17:0] even_i [16];
  logic signed [17:0] even_q [16];
  logic               run;
  logic         [2:0] count;
  logic         [1:0] pair_step;
  logic               component;

  logic signed [17:0] first_sample [4];
  logic signed [17:0] second_sample [4];
  logic signed [18:0] pair_sum [4];
  logic signed [15:0] pair_coef [4];
  logic signed [26:0] partial_high [4];
  logic signed [26:0] partial_low [4];
  logic signed [34:0] product [4];
  logic signed [36:0] product_total;
  logic signed [38:0] accumulate_i;
  logic signed [38:0] accumulate_q;
  logic signed [38:0] accumulate_base;
  logic signed [38:0] accumulate_next;
  logic signed [38:0] output_source_i;
  logic signed [38:0] output_source_q;

  logic               select_valid;
  logic               select_component;
  logic         [1:0] select_step;
  logic               partial_valid;
  logic               partial_component;
  logic         [1:0] partial_step;
  logic               product_valid;
  logic               product_component;
  logic         [1:0] product_step;
  logic               total_valid;
  logic               total_component;
  logic         [1:0] total_step;
  logic               output_pending;

  // input pairing: even inputs wait, odd inputs shift both branches
  assign start = mix_valid & input_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_odd <= 1'b0;
    end else if (mix_valid) begin
      input_odd <= ~input_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (mix_valid & ~input_odd) begin
      hold_i <= mix_i;
      hold_q <= mix_q;
    end
  end

  always_ff @(posedge clk) begin
    if (data_rst) begin
      for (int tap = 0; tap < 16; tap++) begin
        odd_i[tap] <= 18'sd0;
        odd_q[tap] <= 18'sd0;
        even_i[tap] <= 18'sd0;
        even_q[tap] <= 18'sd0;
      end
    end else if (start) begin
      odd_i[0] <= mix_i;
      odd_q[0] <= mix_q;
      even_i[0] <= hold_i;
      even_q[0] <= hold_q;
      for (int tap = 1; tap < 16; tap++) begin
        odd_i[tap] <= odd_i[tap - 1];
        odd_q[tap] <= odd_q[tap - 1];
        even_i[tap] <= even_i[tap - 1];
        even_q[tap] <= even_q[tap - 1];
      end
    end
  end

  // output slot counter: count[2:1] picks the coefficient, count[0] the component
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      count <= 3'd0;
    end else if (start) begin
      run <= 1'b1;
      count <= 3'd0;
    end else if (run) begin
      run <= (count != 3'd7);
      count <= count + 3'd1;
    end
  end

  assign pair_step = count[2:1];
  assign component = count[0];

  // symmetric pair select and pre-add; multiplier m takes coefficient 4m + pair_step
  for (genvar m = 0; m < 4; m++) begin : multipliers
    always_comb begin
      case (pair_step)
        2'd0: begin
          first_sample[m] = component ? odd_q[2 * m] : odd_i[2 * m];
          second_sample[m] = component ? even_q[15 - 2 * m] : even_i[15 - 2 * m];
        end
        2'd1: begin
          first_sample[m] = component ? even_q[2 * m] : even_i[2 * m];
          second_sample[m] = component ? odd_q[15 - 2 * m] : odd_i[15 - 2 * m];
        end
        2'd2: begin
          first_sample[m] = component ? odd_q[2 * m + 1] : odd_i[2 * m + 1];
          second_sample[m] = component ? even_q[14 - 2 * m] : even_i[14 - 2 * m];
        end
        default: begin
          first_sample[m] = component ? even_q[2 * m + 1] : even_i[2 * m + 1];
          second_sample[m] = component ? odd_q[14 - 2 * m] : odd_i[14 - 2 * m];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (run) begin
        pair_sum[m] <= first_sample[m] + second_sample[m];
        pair_coef[m] <= cfg_coef[64 * m + 16 * pair_step +: 16];
      end
    end

    // pre-added pair times coefficient, two stages
    always_ff @(posedge clk) begin
      if (select_valid) begin
        partial_high[m] <= pair_sum[m] * $signed(pair_coef[m][15:8]);
        partial_low[m] <= pair_sum[m] * $signed({1'b0, pair_coef[m][7:0]});
      end
    end

    always_ff @(posedge clk) begin
      if (partial_valid) begin
        product[m] <= (partial_high[m] <<< 8) + partial_low[m];
      end
    end
  end

  // stage tags
  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      total_valid <= 1'b0;
      output_pending <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      select_valid <= run;
      partial_valid <= select_valid;
      product_valid <= partial_valid;
      total_valid <= product_valid;
      output_pending <= total_valid & total_component & (total_step == 2'd3);
      dec_valid <= output_pending;
    end
  end

  always_ff @(posedge clk) begin
    select_component <= component;
    select_step <= pair_step;
    partial_component <= select_component;
    partial_step <= select_step;
    product_component <= partial_component;
    product_step <= partial_step;
    total_component <= product_component;
    total_step <= product_step;
  end

  // sum of the four products
  always_ff @(posedge clk) begin
    if (product_valid) begin
      product_total <= product[0] + product[1] + product[2] + product[3];
    end
  end

  // accumulate, rounding constant loaded with the first sum
  assign accumulate_base = (total_step == 2'd0) ? 39'sd16384 : (total_component ? accumulate_q : accumulate_i);
  assign accumulate_next = accumulate_base + product_total;

  always_ff @(posedge clk) begin
    if (total_valid & ~total_component) begin
      accumulate_i <= accumulate_next;
    end
    if (total_valid & total_component) begin
      accumulate_q <= accumulate_next;
    end
  end

  // saturate to 18 bits
  assign output_source_i = accumulate_i >>> 15;
  assign output_source_q = accumulate_q >>> 15;

  always_ff @(posedge clk) begin
    if (output_pending) begin
      dec_i <= saturate(output_source_i);
      dec_q <= saturate(output_source_q);
    end
  end

  function automatic logic signed [17:0] saturate(input logic signed [38:0] value);
    if (value > 39'sd131071) begin
      return 18'sd131071;
    end else if (value < -39'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

endmodule
