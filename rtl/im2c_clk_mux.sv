module im2c_clk_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic pclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic switch_rst_n,
  input  logic select_b,
  output logic clk_core,
  output logic pclk_root,
  output logic enable_a,
  output logic enable_b
);

  logic rst_a_n;
  logic rst_b_n;
  logic select_b_in_a;
  logic select_b_in_b;
  logic enable_b_in_a;
  logic enable_a_in_b;
  logic gated_a;
  logic gated_b;
  logic branch_clk;
  logic core_clk;

  // branch a
  im2c_reset_sync u_reset_sync_a (
    .clk         (clk_a),
    .rst_async_n (switch_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_a_n)
  );

  im2c_sync u_select_sync_a (
    .clk      (clk_a),
    .data_in  (select_b),
    .data_out (select_b_in_a)
  );

  im2c_sync u_interlock_sync_a (
    .clk      (clk_a),
    .data_in  (enable_b),
    .data_out (enable_b_in_a)
  );

  always_ff @(posedge clk_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      enable_a <= 1'b0;
    end else begin
      enable_a <= ~select_b_in_a & ~enable_b_in_a;
    end
  end

  im2c_clock_gate u_gate_a (
    .clk         (clk_a),
    .enable      (enable_a),
    .test_enable (1'b0),
    .gclk        (gated_a)
  );

  // branch b
  im2c_reset_sync u_reset_sync_b (
    .clk         (clk_b),
    .rst_async_n (switch_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_b_n)
  );

  im2c_sync u_select_sync_b (
    .clk      (clk_b),
    .data_in  (select_b),
    .data_out (select_b_in_b)
  );

  im2c_sync u_interlock_sync_b (
    .clk      (clk_b),
    .data_in  (enable_a),
    .data_out (enable_a_in_b)
  );

  always_ff @(posedge clk_b or negedge rst_b_n) begin
    if (!rst_b_n) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= select_b_in_b & ~enable_a_in_b;
    end
  end

  im2c_clock_gate u_gate_b (
    .clk         (clk_b),
    .enable      (enable_b),
    .test_enable (1'b0),
    .gclk        (gated_b)
  );

  // merge and test multiplexers
  im2c_clock_or u_branch_or (
    .clk0    (gated_a),
    .clk1    (gated_b),
    .clk_out (branch_clk)
  );

  im2c_clock_mux2 u_core_test_mux (
    .clk0    (branch_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  // duty-cycle trim at the root of the clk_core tree
  im2c_clock_trim u_core_trim (
    .clk     (core_clk),
    .clk_out (clk_core)
  );

  im2c_clock_mux2 u_pclk_test_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (pclk_root)
  );

endmodule
