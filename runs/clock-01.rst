clock-01: a mirrored clock switch
=================================

Run ``final-06`` missed the 407 ps phase floor of ``clk_core`` because the
clock path passes the falling edge later than the rising one. The stage
figures of the ``final-06`` layout (rebuilt from its commit) put most of it in
the switch: the OR2 of the merge gave 4.5 ps at SS, the AO22 of the test
multiplexer up to 3.5 ps, and the root buffer of the ``clk_a`` branch 2.7 ps.
The buffer tree behind the switch added 1 to 6 ps more.

An OR2 is a NOR2 and an inverter inside one cell, and the NOR2 pulls up
through two PMOS in series on every falling edge. The AO22 does the same with
its AOI22. Both stages were replaced inside their wrappers:

- the merge (``im2c_clock_or``) inverts each gated clock (INVx4) and takes a
  NAND2x2 of the two, so each edge crosses one falling and one rising
  transition of similar strength;
- the test multiplexer (``im2c_clock_mux2``) is two levels of NAND2, a NAND2x1
  on each input with the select or its complement, and a NAND2x2 joining them.
  The deselected input is held at 1, so ``scan_clk`` no longer moves the
  delay of the functional clock, as it did by 4 ps on the AO22.

``flow/clock_cells.tcl`` marks the switch's cells don't-touch after each
step, because repair had sized the OR2 up to an OR2x6 in ``final-06`` and
would resize the NAND2 pairs out of balance. The tree is unchanged.

Stage figures
-------------

``scripts/clock_stages.py`` reads the SDF that ``make switch_sim`` writes and
follows both edges of ``clk_a`` from the pin through every cell and wire to
every register and SRAM clock pin behind the switch. It prints the path to the
sink with the largest distortion (the arrival of the falling edge less that
of the rising edge), each stage with the rising-edge and falling-edge delays
and the transition that each edge makes there. The high phase of ``clk_a``
grows by the distortion and the low phase shrinks by it. The phases in whole
picoseconds use the delays rounded as the simulator rounds them. The side
inputs are those of func_A: gate a enabled, ``gated_b`` low, ``test_mode``
low (on ``final-06`` the AO22's A2 high and B2 low, and ``scan_clk`` free).
``make clock_stages`` now runs it with these settings.

Before, ``final-06`` at SS (the AO22 delay is a range over the level of
``scan_clk``)::

   SS worst sink: stages from the source pin to u_nlms.taps[5].u_tap.operand_b[10]$_DFF_P_/CLK
     stage                                                      cell                                rise edge            fall edge      fall-rise
     clkbuf_0_clk_a/A                                           wire                     r              18.01 f              16.98          -1.03
     clkbuf_0_clk_a/Y                                           BUFx16f_ASAP7_75t_SL     r              22.10 f              24.80           2.69
     u_clk_mux.u_gate_a.u_cell/CLK                              wire                     r               0.25 f               0.26           0.01
     u_clk_mux.u_gate_a.u_cell/GCLK                             ICGx2_ASAP7_75t_SL       r              14.05 f              14.70           0.66
     u_clk_mux.u_branch_or.u_cell/A                             wire                     r               0.11 f               0.11           0.00
     u_clk_mux.u_branch_or.u_cell/Y                             OR2x6_ASAP7_75t_SL       r              18.27 f              22.72           4.45
     u_clk_mux.u_core_test_mux.u_cell/A1                        wire                     r               0.33 f               0.33           0.00
     u_clk_mux.u_core_test_mux.u_cell/Y                         AO22x2_ASAP7_75t_SL      r       23.82..24.61 f       24.37..27.30    -0.25..3.48
     clkbuf_0__009057_/A                                        wire                     r               0.58 f               0.58          -0.00
     clkbuf_0__009057_/Y                                        BUFx16f_ASAP7_75t_SL     r              21.63 f              23.00           1.37
     clkbuf_2_1_0__009057_/A                                    wire                     r               3.79 f               3.78          -0.01
     clkbuf_2_1_0__009057_/Y                                    BUFx12f_ASAP7_75t_SL     r              21.04 f              21.82           0.79
     clkbuf_3_6__f__009057_/A                                   wire                     r               7.09 f               6.96          -0.13
     clkbuf_3_6__f__009057_/Y                                   BUFx12f_ASAP7_75t_SL     r              25.50 f              26.29           0.79
     clkbuf_4_14__f__009057_/A                                  wire                     r               7.07 f               6.91          -0.16
     clkbuf_4_14__f__009057_/Y                                  BUFx8_ASAP7_75t_SL       r              28.30 f              30.42           2.12
     clkbuf_leaf_290__009057_/A                                 wire                     r               1.46 f               1.46           0.00
     clkbuf_leaf_290__009057_/Y                                 BUFx12f_ASAP7_75t_SL     r              21.53 f              22.32           0.79
     u_nlms.taps[5].u_tap.operand_b[10]$_DFF_P_/CLK             wire                     r               2.20 f               2.19          -0.01
     arrival: rise edge 237.14..237.93 ps, fall edge 250.01..252.95 ps, distortion 12.08..15.81 ps (11..15 ps in whole ps)
   FIGURE SS switch_output min high 413.53 ps, min low 396.74 ps; in whole ps 414/396
   FIGURE SS sinks 7717: min high 412.32 ps, min low 391.19 ps; in whole ps 412/391; sinks under 407 ps in whole ps: 7717
   FIGURE SS distortion over the sinks 5.32 to 15.81 ps

Before, ``final-06`` at FF::

   FF worst sink: stages from the source pin to u_polyphase_decim.product[1][6]$_DFFE_PP_/CLK
     stage                                                      cell                                rise edge            fall edge      fall-rise
     clkbuf_0_clk_a/A                                           wire                     r              11.55 f              11.39          -0.17
     clkbuf_0_clk_a/Y                                           BUFx16f_ASAP7_75t_SL     r              13.64 f              15.04           1.40
     u_clk_mux.u_gate_a.u_cell/CLK                              wire                     r               0.29 f               0.30           0.01
     u_clk_mux.u_gate_a.u_cell/GCLK                             ICGx2_ASAP7_75t_SL       r               8.38 f               8.47           0.09
     u_clk_mux.u_branch_or.u_cell/A                             wire                     r               0.13 f               0.13           0.00
     u_clk_mux.u_branch_or.u_cell/Y                             OR2x6_ASAP7_75t_SL       r              11.43 f              12.82           1.39
     u_clk_mux.u_core_test_mux.u_cell/A1                        wire                     r               0.37 f               0.37           0.00
     u_clk_mux.u_core_test_mux.u_cell/Y                         AO22x2_ASAP7_75t_SL      r       14.32..15.02 f       13.94..15.41    -1.08..1.10
     clkbuf_0__009057_/A                                        wire                     r               0.68 f               0.68           0.00
     clkbuf_0__009057_/Y                                        BUFx16f_ASAP7_75t_SL     r              12.97 f              13.28           0.31
     clkbuf_2_0_0__009057_/A                                    wire                     r               2.58 f               2.57          -0.01
     clkbuf_2_0_0__009057_/Y                                    BUFx12f_ASAP7_75t_SL     r              12.72 f              13.02           0.30
     clkbuf_3_1__f__009057_/A                                   wire                     r               5.33 f               5.27          -0.06
     clkbuf_3_1__f__009057_/Y                                   BUFx12f_ASAP7_75t_SL     r              15.78 f              16.54           0.76
     clkbuf_leaf_14__009057_/A                                  wire                     r               5.02 f               4.94          -0.07
     clkbuf_leaf_14__009057_/Y                                  BUFx12f_ASAP7_75t_SL     r              15.97 f              16.93           0.95
     clockgate$_125/CLK                                         wire                     r               9.09 f               9.17           0.08
     clockgate$_125/GCLK                                        ICGx6p67DC_ASAP7_75t_SL  r              11.69 f       13.90..14.00     2.21..2.31
     u_polyphase_decim.product[1][6]$_DFFE_PP_/CLK              wire                     r               0.38 f               0.38           0.00
     arrival: rise edge 152.30..153.00 ps, fall edge 159.14..160.72 ps, distortion 6.14..8.42 ps (5..7 ps in whole ps)
   FIGURE FF switch_output min high 408.65 ps, min low 403.18 ps; in whole ps 408/404
   FIGURE FF sinks 7717: min high 410.55 ps, min low 398.58 ps; in whole ps 409/399; sinks under 407 ps in whole ps: 7717
   FIGURE FF distortion over the sinks 3.55 to 8.42 ps

After, ``clock-01`` at SS::

   SS worst sink: stages from the source pin to u_capture.banks[3].u_sram.u_macro/clk
     stage                                                      cell                                rise edge            fall edge      fall-rise
     clkbuf_0_clk_a/A                                           wire                     r              16.32 f              15.50          -0.83
     clkbuf_0_clk_a/Y                                           BUFx16f_ASAP7_75t_SL     r              21.72 f              24.23           2.51
     u_clk_mux.u_gate_a.u_cell/CLK                              wire                     r               0.26 f               0.27           0.01
     u_clk_mux.u_gate_a.u_cell/GCLK                             ICGx2_ASAP7_75t_SL       r              17.02 f              17.07           0.05
     u_clk_mux.u_branch_or.u_clk0_inverter/A                    wire                     r               0.23 f               0.23           0.00
     u_clk_mux.u_branch_or.u_clk0_inverter/Y                    INVx4_ASAP7_75t_SL       f               5.99 r               7.06           1.07
     u_clk_mux.u_branch_or.u_cell/A                             wire                     f               0.19 r               0.19           0.00
     u_clk_mux.u_branch_or.u_cell/Y                             NAND2x2_ASAP7_75t_SL     r              10.30 f               6.38          -3.92
     u_clk_mux.u_core_test_mux.u_path0/A                        wire                     r               0.09 f               0.09           0.00
     u_clk_mux.u_core_test_mux.u_path0/Y                        NAND2x1_ASAP7_75t_SL     f              11.46 r              17.28           5.82
     u_clk_mux.u_core_test_mux.u_cell/B                         wire                     f               0.18 r               0.18           0.00
     u_clk_mux.u_core_test_mux.u_cell/Y                         NAND2x2_ASAP7_75t_SL     r              15.47 f              10.24          -5.23
     clkbuf_0__009057_/A                                        wire                     r               0.27 f               0.27           0.00
     clkbuf_0__009057_/Y                                        BUFx16f_ASAP7_75t_SL     r              25.83 f              25.41          -0.42
     clkbuf_2_1__f__009057_/A                                   wire                     r               6.40 f               6.30          -0.10
     clkbuf_2_1__f__009057_/Y                                   BUFx6f_ASAP7_75t_SL      r              29.42 f              29.61           0.19
     clkbuf_leaf_6__009057_/A                                   wire                     r               3.02 f               3.00          -0.02
     clkbuf_leaf_6__009057_/Y                                   BUFx12f_ASAP7_75t_SL     r              31.04 f              30.57          -0.47
     clkbuf_sram_3/A                                            wire                     r               7.39 f               7.26          -0.13
     clkbuf_sram_3/Y                                            BUFx4f_ASAP7_75t_SL      r              45.61 f              43.75          -1.87
     u_capture.banks[3].u_sram.u_macro/clk                      wire                     r               2.88 f               2.87          -0.01
     arrival: rise edge  251.10 ps, fall edge  247.76 ps, distortion   -3.34 ps (-3..-3 ps in whole ps)
   FIGURE SS switch_output min high 406.48 ps, min low 407.52 ps; in whole ps 406/408
   FIGURE SS sinks 7717: min high 403.66 ps, min low 404.01 ps; in whole ps 402/404; sinks under 407 ps in whole ps: 6011
   FIGURE SS distortion over the sinks -3.34 to 2.99 ps

After, ``clock-01`` at FF::

   FF worst sink: stages from the source pin to u_envelope.env[12]$_SDFFE_PP0P_/CLK
     stage                                                      cell                                rise edge            fall edge      fall-rise
     clkbuf_0_clk_a/A                                           wire                     r              10.59 f              10.48          -0.11
     clkbuf_0_clk_a/Y                                           BUFx16f_ASAP7_75t_SL     r              13.45 f              14.77           1.32
     u_clk_mux.u_gate_a.u_cell/CLK                              wire                     r               0.31 f               0.31           0.01
     u_clk_mux.u_gate_a.u_cell/GCLK                             ICGx2_ASAP7_75t_SL       r              10.16 f              10.08          -0.09
     u_clk_mux.u_branch_or.u_clk0_inverter/A                    wire                     r               0.28 f               0.28           0.00
     u_clk_mux.u_branch_or.u_clk0_inverter/Y                    INVx4_ASAP7_75t_SL       f               3.37 r               3.95           0.58
     u_clk_mux.u_branch_or.u_cell/A                             wire                     f               0.23 r               0.23           0.00
     u_clk_mux.u_branch_or.u_cell/Y                             NAND2x2_ASAP7_75t_SL     r               5.92 f               3.73          -2.19
     u_clk_mux.u_core_test_mux.u_path0/A                        wire                     r               0.11 f               0.10          -0.00
     u_clk_mux.u_core_test_mux.u_path0/Y                        NAND2x1_ASAP7_75t_SL     f               6.84 r               9.95           3.11
     u_clk_mux.u_core_test_mux.u_cell/B                         wire                     f               0.22 r               0.22           0.00
     u_clk_mux.u_core_test_mux.u_cell/Y                         NAND2x2_ASAP7_75t_SL     r               8.62 f               6.05          -2.56
     clkbuf_0__009057_/A                                        wire                     r               0.32 f               0.32          -0.00
     clkbuf_0__009057_/Y                                        BUFx16f_ASAP7_75t_SL     r              14.64 f              14.34          -0.31
     clkbuf_2_0__f__009057_/A                                   wire                     r               7.63 f               7.59          -0.04
     clkbuf_2_0__f__009057_/Y                                   BUFx12f_ASAP7_75t_SL     r              14.89 f              16.27           1.38
     clkbuf_leaf_0__009057_/A                                   wire                     r              10.65 f              10.58          -0.07
     clkbuf_leaf_0__009057_/Y                                   BUFx12f_ASAP7_75t_SL     r              19.33 f              20.88           1.55
     clkbuf_leaf_29__009057_/A                                  wire                     r              11.51 f              11.57           0.07
     clkbuf_leaf_29__009057_/Y                                  BUFx6f_ASAP7_75t_SL      r              16.26 f              19.24           2.98
     u_envelope.env[12]$_SDFFE_PP0P_/CLK                        wire                     r               0.90 f               0.90           0.00
     arrival: rise edge  156.23 ps, fall edge  161.86 ps, distortion    5.63 ps (5..5 ps in whole ps)
   FIGURE FF switch_output min high 407.07 ps, min low 406.93 ps; in whole ps 407/407
   FIGURE FF sinks 7717: min high 408.65 ps, min low 401.37 ps; in whole ps 407/401; sinks under 407 ps in whole ps: 7708
   FIGURE FF distortion over the sinks 1.65 to 5.63 ps

The switch now passes both edges within 0.6 ps at either corner (within
0.1 ps at FF), against 10.3 ps at SS and 3.8 ps at FF before. What is left is
the tree. At FF every buffer level passes the falling edge 0.2 to 3 ps late,
so the registers see 1.7 to 5.6 ps. At SS the buffers are nearly even, and the
SRAM leaves (BUFx4f on 25 fF) pass the falling edge 1.9 ps early, which makes
the SRAMs the early extreme.

Results
-------

.. list-table:: ``final-06`` and ``clock-01``
   :header-rows: 1

   * - Figure
     - ``final-06``
     - ``clock-01``
   * - switch output, shortest phase, simulation, SS (ps)
     - 396 (low)
     - 406 (high), 408 low
   * - ``rx_out_valid`` register, shortest phase, simulation, SS (ps)
     - 393 (low)
     - 407 high and low
   * - switch output, shortest phase, simulation, FF (ps)
     - 403 (low)
     - 407 high and low
   * - ``rx_out_valid`` register, shortest phase, simulation, FF (ps)
     - 400 (low)
     - 402 (low), 412 high
   * - every register and SRAM pin, shortest high/low, SS (ps, whole)
     - 412/391
     - 402/404
   * - every register and SRAM pin, shortest high/low, FF (ps, whole)
     - 409/399
     - 407/401
   * - insertion, func_A / func_B, SS (ps)
     - 281.5 / 281.3
     - 279.2 / 277.7
   * - insertion, func_A / func_B, FF (ps)
     - 177.0 / 176.5
     - 176.6 / 175.4
   * - skew, SS / FF, both modes (ps)
     - 38.9 / 27.1
     - 51.4 / 35.3
   * - port registers from their mean, SS (ps)
     - 7.3
     - 10.3
   * - setup, func_A at SS (ps)
     - +30.8
     - +28.4
   * - hold, worst mode at FF (ps)
     - +10.6 (shift)
     - +7.7 (shift)
   * - SLVT share, routed
     - 8.1%
     - 7.8%

The simulation figures are those of ``make switch_sim`` (seeds 1 to 4 at SS
and FF, 24 switches per corner). Every seed gave the same shortest phases,
and no phase in a switch window was shorter than outside it. The rows for
every pin come from the stage script on the same SDF. Insertion and skew are
from ``make clock_report``, the slacks from the flow's reports on extracted
wires (``build/flow/route/*.summary.rpt``), the SLVT share from the final
report. ``make check-slvt`` on the placed design passed (7.90% against the
cap of 32%, all 205 clock-path cells SLVT).

``make switch_sim`` still fails: every run ends ``SWITCH FAIL`` on the floor,
at SS on the switch output's 406 ps high phase and at FF on the register's
402 ps low phase. The timing checks after the reset release were all on
synchronizer first stages. Skew grew by 12.5 ps at SS, within its limit of
80 ps.

The next attempt goes after the tree, which now holds most of the
distortion at FF.
