module im2c_rx_path (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_async_n,
  input  logic signed [15:0] rx_in_i,
  input  logic signed [15:0] rx_in_q,
  input  logic               rx_in_valid,
  input  logic signed [15:0] y_i,
  input  logic signed [15:0] y_q,
  input  logic               cfg_cancel_en,
  output logic signed [15:0] rx_out_i,
  output logic signed [15:0] rx_out_q,
  output logic               rx_out_valid,
  output logic signed [15:0] e_i,
  output logic signed [15:0] e_q,
  output logic               rx_start,
  output logic               rx_overrun
);

  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic         [2:0] gap_count;
  logic               gap_open;
  logic               accept;
  logic               error_valid;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  // west-edge input register
  always_ff @(posedge clk) begin
    input_i <= rx_in_i;
    input_q <= rx_in_q;
  end

  // overrun guard, 8-cycle minimum spacing
  assign accept = rx_in_valid & gap_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_start <= 1'b0;
      rx_overrun <= 1'b0;
      gap_count <= 3'd0;
      gap_open <= 1'b1;
    end else begin
      rx_start <= accept;
      rx_overrun <= rx_in_valid & ~gap_open;
      if (accept) begin
        gap_count <= 3'd0;
        gap_open <= 1'b0;
      end else if (!gap_open) begin
        gap_count <= gap_count + 3'd1;
        gap_open <= (gap_count == 3'd6);
      end
    end
  end

  // residual at E1
  assign difference_i = input_i - y_i;
  assign difference_q = input_q - y_q;

  always_ff @(posedge clk) begin
    if (rx_start) begin
      if (cfg_cancel_en) begin
        e_i <= saturate(difference_i);
        e_q <= saturate(difference_q);
      end else begin
        e_i <= input_i;
        e_q <= input_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= rx_start;
    end
  end

  // east-edge output register at E2
  always_ff @(posedge clk) begin
    if (error_valid) begin
      rx_out_i <= e_i;
      rx_out_q <= e_q;
    end
  end

  // the clock can stop during a core reset, so the strobe also clears at once
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      rx_out_valid <= 1'b0;
    end else if (rst) begin
      rx_out_valid <= 1'b0;
    end else begin
      rx_out_valid <= error_valid;
    end
  end

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end else if (value < -17'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
