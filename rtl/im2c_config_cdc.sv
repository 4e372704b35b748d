module im2c_config_cdc #(
  parameter int NLMS_TAPS = 12
) (
  input  logic              pclk,
  input  logic              pclk_handshake_rst,
  input  im2c_pkg::config_t config_bundle,
  input  logic              update_start,
  output logic              update_pending,
  input  logic              capture_request,
  output logic              capture_pending,
  output logic              capture_refused,
  output logic              capture_accepted,
  input  logic              clk,
  input  logic              rst,
  input  logic              data_rst,
  input  logic              core_handshake_rst,
  input  logic              core_handshake_data_rst,
  input  logic              frame_idle_or_e7,
  input  logic              capture_busy,
  output im2c_pkg::config_t shadow,
  output logic              cfg_load,
  output logic              capture_start
);

  logic update_toggle;
  logic update_ack_in_pclk;
  logic update_in_core;
  logic update_ack;
  logic load;
  logic shadow_load;
  logic capture_toggle;
  logic capture_ack_in_pclk;
  logic capture_ack_seen;
  logic capture_in_core;
  logic capture_ack;
  logic capture_taken;

  // pclk end
  im2c_sync u_update_ack_sync (
    .clk      (pclk),
    .data_in  (update_ack),
    .data_out (update_ack_in_pclk)
  );

  im2c_sync u_capture_ack_sync (
    .clk      (pclk),
    .data_in  (capture_ack),
    .data_out (capture_ack_in_pclk)
  );

  always_ff @(posedge pclk) begin
    if (pclk_handshake_rst) begin
      update_toggle <= 1'b0;
      capture_toggle <= 1'b0;
      capture_ack_seen <= 1'b0;
    end else begin
      capture_ack_seen <= capture_ack_in_pclk;
      if (update_start) begin
        update_toggle <= ~update_toggle;
      end
      if (capture_request) begin
        capture_toggle <= ~capture_toggle;
      end
    end
  end

  assign update_pending = update_toggle ^ update_ack_in_pclk;
  assign capture_pending = capture_toggle ^ capture_ack_in_pclk;

  // a late answer after a time-out counts too
  assign capture_accepted = (capture_ack_in_pclk ^ capture_ack_seen) & ~capture_refused & ~pclk_handshake_rst;

  // clk_core end
  im2c_sync u_update_sync (
    .clk      (clk),
    .data_in  (update_toggle),
    .data_out (update_in_core)
  );

  im2c_sync u_capture_sync (
    .clk      (clk),
    .data_in  (capture_toggle),
    .data_out (capture_in_core)
  );

  assign load = (update_in_core != update_ack) & frame_idle_or_e7 & ~core_handshake_rst;
  assign shadow_load = (update_in_core != update_ack) & frame_idle_or_e7 & ~core_handshake_data_rst;
  assign capture_taken = (capture_in_core != capture_ack) & ~core_handshake_rst;

  always_ff @(posedge clk) begin
    if (core_handshake_rst) begin
      update_ack <= 1'b0;
      capture_ack <= 1'b0;
      capture_refused <= 1'b0;
      capture_start <= 1'b0;
    end else begin
      capture_start <= capture_taken & ~capture_busy;
      if (load) begin
        update_ack <= ~update_ack;
      end
      if (capture_taken) begin
        capture_ack <= ~capture_ack;
        capture_refused <= capture_busy;
      end
    end
  end

  // shadows keep their values through a presetn alone
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= load;
    end
  end

  // the shadows take the data resets, which have no asynchronous set, so that
  // synthesis can gate them; shadow_load equals load from the second edge
  // after the clock switch starts
  always_ff @(posedge clk) begin
    if (data_rst) begin
      shadow <= im2c_pkg::config_reset(NLMS_TAPS);
    end else if (shadow_load) begin
      shadow <= config_bundle;
    end
  end

endmodule
