module im2c_core_access #(
  parameter int NLMS_TAPS = 12
) (
  input  logic        pclk,
  input  logic        pclk_rst,
  input  logic        pclk_handshake_rst,
  input  logic        branch_active,
  input  logic        start,
  input  logic        write,
  input  logic [14:2] address,
  input  logic [19:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,
  output logic        abandoned,
  input  logic        clk,
  input  logic        core_handshake_rst,
  output logic        tap_req,
  output logic        tap_write,
  output logic [3:0]  tap_index,
  output logic        tap_imag,
  output logic [19:0] tap_wdata,
  input  logic        tap_ack,
  input  logic [19:0] tap_rdata,
  input  logic        tap_error,
  output logic        cap_req,
  output logic [10:0] cap_index,
  output logic        cap_word,
  input  logic        cap_ack,
  input  logic [31:0] cap_rdata
);

  logic        request_toggle;
  logic        request_capture;
  logic        request_write;
  logic [13:2] request_address;
  logic [19:0] request_wdata;
  logic        in_flight;
  logic [5:0]  wait_count;
  logic        ack_in_pclk;
  logic        pending;
  logic        start_capture;
  logic        refuse;
  logic        request_in_core;
  logic        ack_toggle;
  logic        serving;
  logic        serve_start;
  logic        response_error;
  logic [31:0] response_data;

  // pclk end
  assign pending = request_toggle ^ ack_in_pclk;
  assign abandoned = pending & ~in_flight;
  assign start_capture = address[14];

  assign refuse = pclk_handshake_rst
                | ~branch_active
                | pending
                | (start_capture & write)
                | (~start_capture & (32'(address[6:3]) >= NLMS_TAPS));

  im2c_sync u_ack_sync (
    .clk      (pclk),
    .data_in  (ack_toggle),
    .data_out (ack_in_pclk)
  );

  always_ff @(posedge pclk) begin
    if (pclk_handshake_rst) begin
      request_toggle <= 1'b0;
    end else if (start && !refuse) begin
      request_toggle <= ~request_toggle;
    end
  end

  // held while the request is open
  always_ff @(posedge pclk) begin
    if (start && !refuse) begin
      request_capture <= start_capture;
      request_write <= write;
      request_address <= address[13:2];
      request_wdata <= wdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (pclk_rst) begin
      in_flight <= 1'b0;
      wait_count <= 6'd0;
      done <= 1'b0;
      error <= 1'b0;
      rdata <= 32'd0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      rdata <= 32'd0;
      if (in_flight) begin
        wait_count <= wait_count + 6'd1;
        if (pclk_handshake_rst) begin
          in_flight <= 1'b0;
          done <= 1'b1;
          error <= 1'b1;
        end else if (!pending) begin
          in_flight <= 1'b0;
          done <= 1'b1;
          error <= response_error;
          rdata <= response_data;
        end else if (wait_count == 6'd63) begin
          in_flight <= 1'b0;
          done <= 1'b1;
          error <= 1'b1;
        end
      end else if (start) begin
        wait_count <= 6'd0;
        if (refuse) begin
          done <= 1'b1;
          error <= 1'b1;
        end else begin
          in_flight <= 1'b1;
        end
      end
    end
  end

  // clk_core end
  im2c_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_in_core)
  );

  assign serve_start = ~serving & (request_in_core != ack_toggle);

  always_ff @(posedge clk) begin
    if (core_handshake_rst) begin
      ack_toggle <= 1'b0;
      serving <= 1'b0;
      tap_req <= 1'b0;
      cap_req <= 1'b0;
      // a reset can make the toggles equal, which the pclk end takes for an
      // answer, so that answer must be an error
      response_error <= 1'b1;
    end else begin
      tap_req <= 1'b0;
      cap_req <= 1'b0;
      if (serve_start) begin
        serving <= 1'b1;
        tap_req <= ~request_capture;
        cap_req <= request_capture;
      end
      if (serving && (tap_ack || cap_ack)) begin
        serving <= 1'b0;
        ack_toggle <= ~ack_toggle;
        response_error <= tap_ack & tap_error;
      end
    end
  end

  // taken into PRDATA only after an answer without an error
  always_ff @(posedge clk) begin
    if (serving && (tap_ack || cap_ack)) begin
      response_data <= tap_ack ? {{12{tap_rdata[19]}}, tap_rdata} : cap_rdata;
    end
  end

  // request fields, stable in pclk once the toggle is seen
  always_ff @(posedge clk) begin
    if (serve_start) begin
      tap_write <= request_write;
      tap_index <= request_address[6:3];
      tap_imag <= request_address[2];
      tap_wdata <= request_wdata;
      cap_index <= request_address[13:3];
      cap_word <= request_address[2];
    end
  end

endmodule
