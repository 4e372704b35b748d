clock-02: a tree of inverters
=============================

In ``clock-01`` the switch passes both edges within 0.6 ps, and the buffer
tree behind it holds the rest: at FF each buffer level passes the falling
edge 0.2 to 3 ps late, and the levels add up to 1.7 to 5.6 ps at the
registers. A buffer is two inverters of unequal size, so its two transitions
do not cancel. In a tree of inverters each edge rises at one level and falls
at the next, so the slow pull-up of one level should be paid back by the
next.

The tree builder in ``flow/cts.tcl`` was given SLVT inverters only
(INVx4, INVx6, INVx8 and INVx11, an INVx13 at the root). Each SRAM leaf became
a copy of the register leaf beside it, so that it inverts where that leaf
does. The switch is that of ``clock-01``. ``scripts/clock_stages.py`` stops if
any register, SRAM or clock-gate clock pin sees the inverted source, and none
did. On a copy of the ``clock-01`` SDF at FF in which the root buffer of the
tree was given as an INVx13, it stopped as it must::

   clock stages: 7906 clock pins see the inverted source, first clockgate$_10/CLK

Stage figures
-------------

``clock-02`` at SS::

   SS worst sink: stages from the source pin to u_capture.banks[2].u_sram.u_macro/clk
     stage                                                      cell                                rise edge            fall edge      fall-rise
     clkbuf_0_clk_a/A                                           wire                     r              11.12 f              10.54          -0.58
     clkbuf_0_clk_a/Y                                           INVx13_ASAP7_75t_SL      f               8.13 r              10.43           2.30
     clkbuf_leaf_0_clk_a/A                                      wire                     f               8.02 r               8.15           0.13
     clkbuf_leaf_0_clk_a/Y                                      INVx6_ASAP7_75t_SL       r              11.24 f               8.61          -2.64
     u_clk_mux.u_gate_a.u_cell/CLK                              wire                     r               0.55 f               0.56           0.01
     u_clk_mux.u_gate_a.u_cell/GCLK                             ICGx2_ASAP7_75t_SL       r              18.12 f              17.94          -0.18
     u_clk_mux.u_branch_or.u_clk0_inverter/A                    wire                     r               0.29 f               0.29          -0.00
     u_clk_mux.u_branch_or.u_clk0_inverter/Y                    INVx4_ASAP7_75t_SL       f               6.06 r               7.15           1.08
     u_clk_mux.u_branch_or.u_cell/A                             wire                     f               0.26 r               0.26           0.00
     u_clk_mux.u_branch_or.u_cell/Y                             NAND2x2_ASAP7_75t_SL     r              10.32 f               6.36          -3.95
     u_clk_mux.u_core_test_mux.u_path0/A                        wire                     r               0.08 f               0.08          -0.00
     u_clk_mux.u_core_test_mux.u_path0/Y                        NAND2x1_ASAP7_75t_SL     f              11.40 r              17.19           5.79
     u_clk_mux.u_core_test_mux.u_cell/B                         wire                     f               0.17 r               0.17           0.00
     u_clk_mux.u_core_test_mux.u_cell/Y                         NAND2x2_ASAP7_75t_SL     r              26.85 f              19.22          -7.62
     clkbuf_0__009057_/A                                        wire                     r               1.02 f               1.02          -0.00
     clkbuf_0__009057_/Y                                        INVx13_ASAP7_75t_SL      f              13.44 r              15.93           2.49
     clkbuf_2_0_0__009057_/A                                    wire                     f               6.42 r               6.43           0.01
     clkbuf_2_0_0__009057_/Y                                    INVx11_ASAP7_75t_SL      r              17.35 f              13.12          -4.23
     clkbuf_3_0_0__009057_/A                                    wire                     r               3.76 f               3.72          -0.04
     clkbuf_3_0_0__009057_/Y                                    INVx11_ASAP7_75t_SL      f              13.74 r              17.08           3.34
     clkbuf_4_1_0__009057_/A                                    wire                     f               3.63 r               3.65           0.02
     clkbuf_4_1_0__009057_/Y                                    INVx6_ASAP7_75t_SL       r              18.83 f              15.41          -3.42
     clkbuf_5_4__f__009057_/A                                   wire                     r               2.57 f               2.56          -0.01
     clkbuf_5_4__f__009057_/Y                                   INVx8_ASAP7_75t_SL       f              15.27 r              18.66           3.39
     clkbuf_6_8_0__009057_/A                                    wire                     f               4.01 r               4.06           0.04
     clkbuf_6_8_0__009057_/Y                                    INVx6_ASAP7_75t_SL       r              17.29 f              14.05          -3.25
     clkbuf_7_13__f__009057_/A                                  wire                     r               1.80 f               1.79          -0.01
     clkbuf_7_13__f__009057_/Y                                  INVx8_ASAP7_75t_SL       f              14.30 r              17.57           3.27
     clkbuf_sram_2/A                                            wire                     f               4.90 r               4.98           0.08
     clkbuf_sram_2/Y                                            INVx4_ASAP7_75t_SL       r              37.64 f              31.66          -5.99
     u_capture.banks[2].u_sram.u_macro/clk                      wire                     r               1.97 f               1.96          -0.00
     arrival: rise edge  290.55 ps, fall edge  280.60 ps, distortion   -9.96 ps (-8..-8 ps in whole ps)
   FIGURE SS switch_output min high 401.35 ps, min low 412.65 ps; in whole ps 402/412
   FIGURE SS sinks 7717: min high 397.04 ps, min low 411.89 ps; in whole ps 396/410; sinks under 407 ps in whole ps: 7717
   FIGURE SS distortion over the sinks -9.96 to -4.89 ps

``clock-02`` at FF::

   FF worst sink: stages from the source pin to u_config_cdc.shadow[354]$_SDFFE_PP0P_/CLK
     stage                                                      cell                                rise edge            fall edge      fall-rise
     clkbuf_0_clk_a/A                                           wire                     r               7.19 f               7.11          -0.08
     clkbuf_0_clk_a/Y                                           INVx13_ASAP7_75t_SL      f               4.53 r               5.97           1.44
     clkbuf_leaf_0_clk_a/A                                      wire                     f               8.24 r               8.27           0.03
     clkbuf_leaf_0_clk_a/Y                                      INVx6_ASAP7_75t_SL       r               7.36 f               5.07          -2.29
     u_clk_mux.u_gate_a.u_cell/CLK                              wire                     r               0.65 f               0.66           0.01
     u_clk_mux.u_gate_a.u_cell/GCLK                             ICGx2_ASAP7_75t_SL       r              10.78 f              10.87           0.09
     u_clk_mux.u_branch_or.u_clk0_inverter/A                    wire                     r               0.34 f               0.34           0.00
     u_clk_mux.u_branch_or.u_clk0_inverter/Y                    INVx4_ASAP7_75t_SL       f               3.39 r               4.00           0.61
     u_clk_mux.u_branch_or.u_cell/A                             wire                     f               0.30 r               0.30           0.00
     u_clk_mux.u_branch_or.u_cell/Y                             NAND2x2_ASAP7_75t_SL     r               5.94 f               3.70          -2.23
     u_clk_mux.u_core_test_mux.u_path0/A                        wire                     r               0.10 f               0.10          -0.00
     u_clk_mux.u_core_test_mux.u_path0/Y                        NAND2x1_ASAP7_75t_SL     f               6.81 r               9.91           3.10
     u_clk_mux.u_core_test_mux.u_cell/B                         wire                     f               0.21 r               0.21           0.00
     u_clk_mux.u_core_test_mux.u_cell/Y                         NAND2x2_ASAP7_75t_SL     r              15.11 f              11.56          -3.55
     clkbuf_0__009057_/A                                        wire                     r               1.23 f               1.22          -0.00
     clkbuf_0__009057_/Y                                        INVx13_ASAP7_75t_SL      f               7.08 r               8.83           1.75
     clkbuf_2_0_0__009057_/A                                    wire                     f               6.84 r               6.82          -0.02
     clkbuf_2_0_0__009057_/Y                                    INVx11_ASAP7_75t_SL      r               9.95 f               7.30          -2.65
     clkbuf_3_0_0__009057_/A                                    wire                     r               4.27 f               4.22          -0.04
     clkbuf_3_0_0__009057_/Y                                    INVx11_ASAP7_75t_SL      f               7.21 r               9.33           2.12
     clkbuf_4_1_0__009057_/A                                    wire                     f               3.94 r               3.97           0.03
     clkbuf_4_1_0__009057_/Y                                    INVx6_ASAP7_75t_SL       r              10.46 f               8.36          -2.10
     clkbuf_5_4__f__009057_/A                                   wire                     r               2.95 f               2.93          -0.02
     clkbuf_5_4__f__009057_/Y                                   INVx8_ASAP7_75t_SL       f               8.13 r              10.13           2.00
     clkbuf_6_7_0__009057_/A                                    wire                     f               5.29 r               5.37           0.08
     clkbuf_6_7_0__009057_/Y                                    INVx8_ASAP7_75t_SL       r               6.64 f               4.48          -2.16
     clkbuf_7_12__f__009057_/A                                  wire                     r               0.44 f               0.44           0.00
     clkbuf_7_12__f__009057_/Y                                  INVx8_ASAP7_75t_SL       f               7.49 r               8.75           1.27
     clkbuf_leaf_64__009057_/A                                  wire                     f               9.55 r               9.59           0.04
     clkbuf_leaf_64__009057_/Y                                  INVx6_ASAP7_75t_SL       r              11.14 f               8.20          -2.94
     u_config_cdc.shadow[354]$_SDFFE_PP0P_/CLK                  wire                     r               1.27 f               1.27          -0.00
     arrival: rise edge  174.82 ps, fall edge  169.29 ps, distortion   -5.53 ps (-5..-5 ps in whole ps)
   FIGURE FF switch_output min high 404.13 ps, min low 409.87 ps; in whole ps 405/409
   FIGURE FF sinks 7717: min high 401.48 ps, min low 407.44 ps; in whole ps 401/406; sinks under 407 ps in whole ps: 7599
   FIGURE FF distortion over the sinks -5.53 to -0.44 ps

The levels of the tree do alternate, each within 2 to 5 ps, but they do not
cancel: the root inverter drives a long wire, the leaves drive 24 registers,
and the levels between them differ in size and load. The tree alone now adds
-4.3 to +0.8 ps at SS and -2.7 to +2.4 ps at FF, no narrower than the buffer
tree. Worse, the switch's last NAND2x2 now drives the INVx13 at the root, a
much larger input than the BUFx16f had, and its pull-up made it 7.6 ps
(SS) slower on the rising edge. The ``clk_a`` branch also gained two
inverters ahead of the switch's clock gate. The switch output is now 5.7 ps
off at SS, the other way.

Results
-------

.. list-table:: ``clock-01`` and ``clock-02``
   :header-rows: 1

   * - Figure
     - ``clock-01``
     - ``clock-02``
   * - switch output, shortest phase, simulation, SS (ps)
     - 406 (high)
     - 402 (high)
   * - ``rx_out_valid`` register, shortest phase, simulation, SS (ps)
     - 407
     - 399 (high)
   * - switch output, shortest phase, simulation, FF (ps)
     - 407
     - 405 (high)
   * - ``rx_out_valid`` register, shortest phase, simulation, FF (ps)
     - 402 (low)
     - 405 (high)
   * - every register and SRAM pin, shortest high/low, SS (ps, whole)
     - 402/404
     - 396/410
   * - every register and SRAM pin, shortest high/low, FF (ps, whole)
     - 407/401
     - 401/406
   * - insertion, func_A / func_B, SS (ps)
     - 279.2 / 277.7
     - 312.4 / 309.9
   * - insertion, func_A / func_B, FF (ps)
     - 176.6 / 175.4
     - 202.7 / 199.8
   * - skew, SS / FF, both modes (ps)
     - 51.4 / 35.3
     - 42.1 / 29.1
   * - setup, func_A at SS (ps)
     - +28.4
     - +22.5
   * - hold, worst mode at FF (ps)
     - +7.7 (shift)
     - +1.6 (shift)
   * - instances, routed
     - 53,479
     - 56,732
   * - SLVT share, routed
     - 7.8%
     - 8.7%

The sources of the figures are those of ``clock-01``. ``make check-slvt`` on
the placed design passed as before (the tree is built after it).

The SS runs of ``make switch_sim`` could not be judged: each had 3,954 to
5,591 setup violations after the reset release off the synchronizer first
stages, all on ``u_rx_path.input_q`` and ``u_rx_path.rx_start``. The bench
changes ``rx_in`` 560 ps after the rising edge at the ``rx_out_valid``
register, and the data reached the input registers 18 to 24 ps before their
next edge, against setup times of 19 to 32 ps. The two registers are
clocked within 3 ps of each other, so the input path itself grew, most
likely by hold padding, but its cause was not traced. The FF runs could be
judged and failed on the floor.

The inverter tree is not kept. It is later by 33 ps and no more even, and it
moved the switch output the wrong way. The next attempt returns to the
buffer tree of ``clock-01`` and trims its residue at the root.
