module im2c_farrow (
  input  logic               clk,
  input  logic               rst,
  input  logic               data_rst,
  input  logic signed [17:0] dec_i,
  input  logic signed [17:0] dec_q,
  input  logic               dec_valid,
  input  logic        [17:0] tll_delay,
  output logic signed [15:0] x_i,
  output logic signed [15:0] x_q,
  output logic               x_valid
);

  localparam logic [15:0] RECIPROCAL = 16'd43691;

  logic signed [17:0] history_i [6];
  logic signed [17:0] history_q [6];
  logic         [1:0] offset;
  logic        [15:0] mu;
  logic               point_pending;
  logic signed [17:0] point_next_i [4];
  logic signed [17:0] point_next_q [4];
  logic signed [17:0] point_i [4];
  logic signed [17:0] point_q [4];
  logic        [15:0] point_mu;
  logic               coefficient_pending;
  logic signed [21:0] cubic_i;
  logic signed [21:0] cubic_q;
  logic signed [21:0] square_i;
  logic signed [21:0] square_q;
  logic signed [21:0] linear_i;
  logic signed [21:0] linear_q;
  logic signed [21:0] constant_i;
  logic signed [21:0] constant_q;
  logic               run;
  logic         [2:0] count;
  logic         [2:0] count_next;
  logic         [1:0] horner_step;
  logic               component;
  logic         [3:0] operand_select;
  logic signed [21:0] operand;
  logic        [15:0] factor;
  logic signed [21:0] addend;
  logic signed [30:0] partial_high;
  logic signed [30:0] partial_low;
  logic signed [21:0] partial_addend;
  logic               partial_valid;
  logic               partial_component;
  logic               partial_final;
  logic signed [41:0] horner_sum;
  logic signed [21:0] horner_result;
  logic signed [21:0] horner_i;
  logic signed [21:0] horner_q;
  logic               output_pending;

  // history, newest first
  always_ff @(posedge clk) begin
    if (data_rst) begin
      for (int position = 0; position < 6; position++) begin
        history_i[position] <= 18'sd0;
        history_q[position] <= 18'sd0;
      end
    end else if (dec_valid) begin
      history_i[0] <= dec_i;
      history_q[0] <= dec_q;
      for (int position = 1; position < 6; position++) begin
        history_i[position] <= history_i[position - 1];
        history_q[position] <= history_q[position - 1];
      end
    end
  end

  // delay split, pointer offset 3 acts as 2
  always_ff @(posedge clk) begin
    if (dec_valid) begin
      offset <= (tll_delay[17:16] == 2'd3) ? 2'd2 : tll_delay[17:16];
      mu <= tll_delay[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      point_pending <= 1'b0;
      coefficient_pending <= 1'b0;
    end else begin
      point_pending <= dec_valid;
      coefficient_pending <= point_pending;
    end
  end

  // four points around the interpolated position
  always_comb begin
    for (int point = 0; point < 4; point++) begin
      case (offset)
        2'd0: begin
          point_next_i[point] = history_i[point];
          point_next_q[point] = history_q[point];
        end
        2'd1: begin
          point_next_i[point] = history_i[point + 1];
          point_next_q[point] = history_q[point + 1];
        end
        default: begin
          point_next_i[point] = history_i[point + 2];
          point_next_q[point] = history_q[point + 2];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (point_pending) begin
      for (int point = 0; point < 4; point++) begin
        point_i[point] <= point_next_i[point];
        point_q[point] <= point_next_q[point];
      end
      point_mu <= mu;
    end
  end

  // farrow coefficients, scaled by 6
  always_ff @(posedge clk) begin
    if (coefficient_pending) begin
      cubic_i <= point_i[3] - point_i[0] + (point_i[1] <<< 1) + point_i[1] - (point_i[2] <<< 1) - point_i[2];
      cubic_q <= point_q[3] - point_q[0] + (point_q[1] <<< 1) + point_q[1] - (point_q[2] <<< 1) - point_q[2];
      square_i <= (point_i[0] <<< 1) + point_i[0] + (point_i[2] <<< 1) + point_i[2] - (point_i[1] <<< 2) - (point_i[1] <<< 1);
      square_q <= (point_q[0] <<< 1) + point_q[0] + (point_q[2] <<< 1) + point_q[2] - (point_q[1] <<< 2) - (point_q[1] <<< 1);
      linear_i <= (point_i[2] <<< 2) + (point_i[2] <<< 1) - (point_i[0] <<< 1) - (point_i[1] <<< 1) - point_i[1] - point_i[3];
      linear_q <= (point_q[2] <<< 2) + (point_q[2] <<< 1) - (point_q[0] <<< 1) - (point_q[1] <<< 1) - point_q[1] - point_q[3];
      constant_i <= (point_i[1] <<< 2) + (point_i[1] <<< 1);
      constant_q <= (point_q[1] <<< 2) + (point_q[1] <<< 1);
    end
  end

  // multiplier slots: count[2:1] is the horner step, count[0] the component
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      count <= 3'd0;
    end else if (coefficient_pending) begin
      run <= 1'b1;
      count <= 3'd0;
    end else if (run) begin
      run <= (count != 3'd7);
      count <= count + 3'd1;
    end
  end

  assign horner_step = count[2:1];
  assign component = count[0];

  always_comb begin
    case (horner_step)
      2'd0: begin
        addend = component ? square_q : square_i;
      end
      2'd1: begin
        addend = component ? linear_q : linear_i;
      end
      2'd2: begin
        addend = component ? constant_q : constant_i;
      end
      default: begin
        addend = 22'sd0;
      end
    endcase
  end

  // operand select and factor registered a cycle ahead of their slot
  assign count_next = coefficient_pending ? 3'd0 : count + 3'd1;

  always_ff @(posedge clk) begin
    operand_select[0] <= (count_next == 3'd0);
    operand_select[1] <= (count_next == 3'd1);
    operand_select[2] <= (count_next[2:1] != 2'd0) & ~count_next[0];
    operand_select[3] <= (count_next[2:1] != 2'd0) & count_next[0];
    factor <= (count_next[2:1] == 2'd3) ? RECIPROCAL : point_mu;
  end

  assign operand = ({22{operand_select[0]}} & cubic_i)
                 | ({22{operand_select[1]}} & cubic_q)
                 | ({22{operand_select[2]}} & horner_i)
                 | ({22{operand_select[3]}} & horner_q);

  // operand times mu (or the reciprocal of 24), two stages
  always_ff @(posedge clk) begin
    if (run) begin
      partial_high <= operand * $signed({1'b0, factor[15:8]});
      partial_low <= operand * $signed({1'b0, factor[7:0]});
      partial_addend <= addend;
      partial_component <= component;
      partial_final <= (horner_step == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= run;
    end
  end

  assign horner_sum = (partial_high <<< 8) + partial_low + (partial_addend <<< 16) + (partial_final ? 42'sd524288 : 42'sd32768);
  assign horner_result = partial_final ? horner_sum[41:20] : horner_sum[37:16];

  always_ff @(posedge clk) begin
    if (partial_valid & ~partial_component) begin
      horner_i <= horner_result;
    end
    if (partial_valid & partial_component) begin
      horner_q <= horner_result;
    end
  end

  // saturate to 1.15
  always_ff @(posedge clk) begin
    if (rst) begin
      output_pending <= 1'b0;
      x_valid <= 1'b0;
    end else begin
      output_pending <= partial_valid & partial_component & partial_final;
      x_valid <= output_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (output_pending) begin
      x_i <= saturate(horner_i);
      x_q <= saturate(horner_q);
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end else if (value < -22'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
