module im2c_clock_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic path0_n;
  logic path1_n;

  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  // Two levels of NAND2, so that each edge makes one rising and one falling
  // transition. The deselected input's NAND2 output is held at 1, and a clock
  // on that input cannot move the delay of the selected one. select is static
  // in each mode.
  NAND2x1_ASAP7_75t_R u_path0 (
    .A (clk0),
    .B (select_n),
    .Y (path0_n)
  );

  NAND2x1_ASAP7_75t_R u_path1 (
    .A (clk1),
    .B (select),
    .Y (path1_n)
  );

  NAND2x2_ASAP7_75t_R u_cell (
    .A (path1_n),
    .B (path0_n),
    .Y (clk_out)
  );

endmodule
