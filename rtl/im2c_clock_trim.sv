module im2c_clock_trim (
  input  logic clk,
  output logic clk_out
);

  logic clk_n;

  // A NOR2 driven on its A input, then an inverter. The pair passes the
  // falling edge earlier than the rising one, by about 1 ps at SS and 2.5 ps
  // at FF, which offsets the buffer tree behind it.
  NOR2x1_ASAP7_75t_R u_stage (
    .A (clk),
    .B (1'b0),
    .Y (clk_n)
  );

  INVx4_ASAP7_75t_R u_cell (
    .A (clk_n),
    .Y (clk_out)
  );

endmodule
