module im2c_clock_or (
  input  logic clk0,
  input  logic clk1,
  output logic clk_out
);

  logic clk0_n;
  logic clk1_n;

  // A NAND2 of the inverted clocks rather than an OR2, whose NOR pulls up
  // through two PMOS in series and passed the falling edge 4.5 ps late at SS.
  // Here each edge makes one rising and one falling transition.
  INVx4_ASAP7_75t_R u_clk0_inverter (
    .A (clk0),
    .Y (clk0_n)
  );

  INVx4_ASAP7_75t_R u_clk1_inverter (
    .A (clk1),
    .Y (clk1_n)
  );

  NAND2x2_ASAP7_75t_R u_cell (
    .A (clk0_n),
    .B (clk1_n),
    .Y (clk_out)
  );

endmodule
