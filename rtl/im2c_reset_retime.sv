module im2c_reset_retime (
  input  logic clk,
  input  logic rst_sync_n,
  output logic rst
);

  logic stage;

  always_ff @(posedge clk) begin
    stage <= ~rst_sync_n;
    rst <= stage;
  end

endmodule
