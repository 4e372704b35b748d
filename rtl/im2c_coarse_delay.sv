module im2c_coarse_delay (
  input  logic               clk,
  input  logic               rst,
  input  logic               data_rst,
  input  logic signed [15:0] tx_i,
  input  logic signed [15:0] tx_q,
  input  logic               tx_valid,
  input  logic        [10:0] cfg_coarse_delay,
  output logic signed [15:0] ref_i,
  output logic signed [15:0] ref_q,
  output logic               ref_valid,
  output logic               tx_overrun
);

  logic signed [15:0] input_i;
  logic signed [15:0] input_q;
  logic               input_valid;
  logic         [1:0] gap_count;
  logic               gap_open;
  logic               accept;
  logic        [10:0] write_index;
  logic        [10:0] fill_count;
  logic               write_pending;
  logic         [7:0] write_bank;
  logic         [7:0] write_row;
  logic        [31:0] write_data;
  logic        [10:0] read_index;
  logic               read_source_ok;
  logic               read_pending;
  logic         [7:0] read_bank;
  logic               data_pending;
  logic         [2:0] data_bank;
  logic               data_source_ok;
  logic         [7:0] bank_enable;
  logic         [7:0] bank_address;
  logic        [31:0] bank_rdata [8];
  logic        [31:0] selected_rdata;

  // west-edge input register
  always_ff @(posedge clk) begin
    input_i <= tx_i;
    input_q <= tx_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= tx_valid;
    end
  end

  // overrun guard, 4-cycle minimum spacing
  assign accept = input_valid & gap_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_count <= 2'd0;
      gap_open <= 1'b1;
      tx_overrun <= 1'b0;
    end else begin
      tx_overrun <= input_valid & ~gap_open;
      if (accept) begin
        gap_count <= 2'd0;
        gap_open <= 1'b0;
      end else if (!gap_open) begin
        gap_count <= gap_count + 2'd1;
        gap_open <= (gap_count == 2'd2);
      end
    end
  end

  // write pointer and fill count
  always_ff @(posedge clk) begin
    if (data_rst) begin
      write_index <= 11'd0;
      fill_count <= 11'd0;
    end else if (accept) begin
      write_index <= write_index + 11'd1;
      if (fill_count != 11'h7ff) begin
        fill_count <= fill_count + 11'd1;
      end
    end
  end

  // accept stage
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_bank <= 8'd1 << write_index[2:0];
      write_row <= write_index[10:3];
      write_data <= {input_i, input_q};
      read_index <= write_index - cfg_coarse_delay;
      read_source_ok <= (fill_count >= cfg_coarse_delay);
    end
  end

  // write cycle, read decode
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= write_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pending) begin
      read_bank <= 8'd1 << read_index[2:0];
    end
  end

  // read cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      data_pending <= 1'b0;
    end else begin
      data_pending <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      data_bank <= read_index[2:0];
      data_source_ok <= read_source_ok;
    end
  end

  // delay-line banks
  assign bank_address = write_pending ? write_row : read_index[10:3];

  for (genvar bank = 0; bank < 8; bank++) begin : banks
    assign bank_enable[bank] = (write_pending & write_bank[bank]) | (read_pending & read_bank[bank]);

    im2c_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (bank_enable[bank]),
      .we    (write_pending),
      .addr  (bank_address),
      .wdata (write_data),
      .rdata (bank_rdata[bank])
    );
  end

  // output register
  assign selected_rdata = bank_rdata[data_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_valid <= 1'b0;
    end else begin
      ref_valid <= data_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (data_pending) begin
      ref_i <= data_source_ok ? selected_rdata[31:16] : 16'sd0;
      ref_q <= data_source_ok ? selected_rdata[15:0] : 16'sd0;
    end
  end

endmodule
