module im2c_reset_retime_hold (
  input  logic clk,
  input  logic rst_sync_n,
  input  logic hold_n,
  output logic rst,
  output logic data_rst
);

  logic stage;

  // hold_n forces the reset while the clock is stopped by the switch's reset,
  // so the first edges after the switch starts already see it
  always_ff @(posedge clk or negedge hold_n) begin
    if (!hold_n) begin
      stage <= 1'b1;
      rst <= 1'b1;
    end else begin
      stage <= ~rst_sync_n;
      rst <= stage;
    end
  end

  // copy of rst without the asynchronous set, for the data banks: synthesis
  // gates no enable that an asynchronously set reset reaches, and this copy
  // differs from rst only at the first edge after the switch starts
  always_ff @(posedge clk) begin
    data_rst <= stage;
  end

endmodule
