module im2c_capture (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] pair_ref_i,
  input  logic [15:0] pair_ref_q,
  input  logic [15:0] pair_res_i,
  input  logic [15:0] pair_res_q,
  input  logic        pair_valid,
  input  logic        capture_start,
  output logic        capture_done,
  output logic        capture_busy,
  input  logic        cap_req,
  input  logic [10:0] cap_index,
  input  logic        cap_word,
  output logic        cap_ack,
  output logic [31:0] cap_rdata
);

  logic [10:0] pointer;
  logic        write_pending;
  logic        write_last;
  logic  [7:0] write_bank;
  logic  [7:0] write_row;
  logic [63:0] write_data;
  logic        read_pending;
  logic [10:0] read_index;
  logic        read_word;
  logic        read_issue;
  logic  [7:0] read_bank;
  logic        data_pending;
  logic  [2:0] data_bank;
  logic        data_word;
  logic  [7:0] bank_write;
  logic  [7:0] bank_enable;
  logic  [7:0] bank_address [8];
  logic [63:0] bank_rdata [8];
  logic [63:0] selected_rdata;

  // capture state
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_busy <= 1'b0;
      capture_done <= 1'b0;
    end else if (capture_start & ~capture_busy) begin
      capture_busy <= 1'b1;
      capture_done <= 1'b0;
    end else if (write_pending & write_last) begin
      capture_busy <= 1'b0;
      capture_done <= 1'b1;
    end
  end

  // write pointer, set at each start and read only while busy
  always_ff @(posedge clk) begin
    if (capture_start & ~capture_busy) begin
      pointer <= 11'd0;
    end else if (pair_valid & capture_busy) begin
      pointer <= pointer + 11'd1;
    end
  end

  // write stage, one cycle after the pair
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= pair_valid & capture_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid & capture_busy) begin
      write_last <= (pointer == 11'h7ff);
      write_bank <= 8'd1 << pointer[2:0];
      write_row <= pointer[10:3];
      write_data <= {pair_ref_i, pair_ref_q, pair_res_i, pair_res_q};
    end
  end

  // read request waits for a cycle in which its bank is not written
  assign bank_write = write_bank & {8{write_pending}};
  assign read_bank = 8'd1 << read_index[2:0];
  assign read_issue = read_pending & ~|(bank_write & read_bank);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (cap_req) begin
      read_pending <= 1'b1;
    end else if (read_issue) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cap_req) begin
      read_index <= cap_index;
      read_word <= cap_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_pending <= 1'b0;
    end else begin
      data_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      data_bank <= read_index[2:0];
      data_word <= read_word;
    end
  end

  // capture banks
  for (genvar bank = 0; bank < 8; bank++) begin : banks
    assign bank_enable[bank] = bank_write[bank] | (read_issue & read_bank[bank]);
    assign bank_address[bank] = bank_write[bank] ? write_row : read_index[10:3];

    im2c_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_enable[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_address[bank]),
      .wdata (write_data),
      .rdata (bank_rdata[bank])
    );
  end

  // read data
  assign selected_rdata = bank_rdata[data_bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_ack <= 1'b0;
    end else begin
      cap_ack <= data_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (data_pending) begin
      cap_rdata <= data_word ? selected_rdata[31:0] : selected_rdata[63:32];
    end
  end

endmodule
