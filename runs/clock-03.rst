clock-03: a trim stage at the root of the tree
==============================================

``clock-02`` showed that an inverter tree is no more even than the buffer
tree and costs 33 ps of insertion, so this run returns to the buffer tree of
``clock-01`` with its mirrored switch. There the switch was within 0.6 ps,
and the tree left the registers 1.7 to 5.6 ps late on the falling edge at
FF and -3.3 to +3.0 ps at SS, the SRAMs being the early extreme at SS.

Two changes aim at that residue:

- A trim stage (``im2c_clock_trim``, ``u_clk_mux.u_core_trim``) between the
  switch output and the root of the tree: a NOR2x1 driven on its A input,
  with B tied low, then an INVx4. The NOR2's A input passes the falling
  output edge later than the rising one at FF (about 1.8 ps from the
  Liberty tables at a 12 ps slew) and hardly at SS, and the inverter passes
  the falling edge early at both. The pair was chosen from the tables to
  take about 2.4 ps off at FF and 0.6 ps at SS, since the tree's residue is
  about 3.6 ps at FF and near zero at SS.
- Each SRAM leaf is a copy of the register leaf that it hangs beside (a
  BUFx6f or BUFx12f) instead of a BUFx4f, which had passed the falling edge
  about 2 ps early at SS.

The trim sits behind the point that the bench and the clock definition call
the switch output (``u_core_test_mux.u_cell/Y``), so it moves the registers
and SRAMs and leaves the switch output as it is.

Stage figures
-------------

``make clock_stages`` (the script with the switch set as in func_A) on
``clock-03`` at SS::

   SS worst sink: stages from the source pin to u_polyphase_decim.pair_sum[1][6]$_DFFE_PP_/CLK
     stage                                                      cell                                rise edge            fall edge      fall-rise
     clkbuf_0_clk_a/A                                           wire                     r              14.69 f              13.97          -0.71
     clkbuf_0_clk_a/Y                                           BUFx16f_ASAP7_75t_SL     r              21.14 f              23.50           2.35
     u_clk_mux.u_gate_a.u_cell/CLK                              wire                     r               0.20 f               0.21           0.01
     u_clk_mux.u_gate_a.u_cell/GCLK                             ICGx2_ASAP7_75t_SL       r              17.58 f              17.45          -0.13
     u_clk_mux.u_branch_or.u_clk0_inverter/A                    wire                     r               0.49 f               0.49          -0.00
     u_clk_mux.u_branch_or.u_clk0_inverter/Y                    INVx4_ASAP7_75t_SL       f               6.21 r               7.34           1.13
     u_clk_mux.u_branch_or.u_cell/A                             wire                     f               0.25 r               0.25           0.00
     u_clk_mux.u_branch_or.u_cell/Y                             NAND2x2_ASAP7_75t_SL     r              10.58 f               6.49          -4.09
     u_clk_mux.u_core_test_mux.u_path0/A                        wire                     r               0.13 f               0.13          -0.00
     u_clk_mux.u_core_test_mux.u_path0/Y                        NAND2x1_ASAP7_75t_SL     f              11.47 r              17.31           5.83
     u_clk_mux.u_core_test_mux.u_cell/B                         wire                     f               0.23 r               0.23           0.00
     u_clk_mux.u_core_test_mux.u_cell/Y                         NAND2x2_ASAP7_75t_SL     r              11.71 f               6.98          -4.74
     u_clk_mux.u_core_trim.u_stage/A                            wire                     r               0.08 f               0.08           0.00
     u_clk_mux.u_core_trim.u_stage/Y                            NOR2x1_ASAP7_75t_SL      f              17.04 r              16.71          -0.33
     u_clk_mux.u_core_trim.u_cell/A                             wire                     f               0.17 r               0.17           0.00
     u_clk_mux.u_core_trim.u_cell/Y                             INVx4_ASAP7_75t_SL       r              12.04 f               9.54          -2.50
     clkbuf_0__009057_/A                                        wire                     r               1.43 f               1.42          -0.01
     clkbuf_0__009057_/Y                                        BUFx16f_ASAP7_75t_SL     r              24.31 f              24.91           0.60
     clkbuf_2_1__f__009057_/A                                   wire                     r               9.48 f               9.34          -0.14
     clkbuf_2_1__f__009057_/Y                                   BUFx12f_ASAP7_75t_SL     r              25.75 f              27.60           1.86
     clkbuf_leaf_1__009057_/A                                   wire                     r               6.46 f               6.35          -0.11
     clkbuf_leaf_1__009057_/Y                                   BUFx12f_ASAP7_75t_SL     r              25.48 f              26.41           0.92
     clockgate$_155/CLK                                         wire                     r               4.75 f               4.72          -0.03
     clockgate$_155/GCLK                                        ICGx8DC_ASAP7_75t_SL     r              18.44 f       19.59..19.67     1.16..1.24
     clkbuf_leaf_0__009223_/A                                   wire                     r               4.99 f               4.83          -0.16
     clkbuf_leaf_0__009223_/Y                                   BUFx4_ASAP7_75t_SL       r              24.81 f              27.02           2.21
     u_polyphase_decim.pair_sum[1][6]$_DFFE_PP_/CLK             wire                     r               0.06 f               0.06           0.00
     arrival: rise edge  269.98 ps, fall edge 273.12..273.20 ps, distortion 3.14..3.22 ps (3..3 ps in whole ps)
   FIGURE SS switch_output min high 406.66 ps, min low 407.34 ps; in whole ps 404/410
   FIGURE SS sinks 7717: min high 405.42 ps, min low 403.78 ps; in whole ps 404/404; sinks under 407 ps in whole ps: 4349
   FIGURE SS distortion over the sinks -1.58 to 3.22 ps

``clock-03`` at FF::

   FF worst sink: stages from the source pin to u_capture.banks[0].u_sram.u_macro/clk
     stage                                                      cell                                rise edge            fall edge      fall-rise
     clkbuf_0_clk_a/A                                           wire                     r               9.44 f               9.34          -0.11
     clkbuf_0_clk_a/Y                                           BUFx16f_ASAP7_75t_SL     r              13.16 f              14.26           1.10
     u_clk_mux.u_gate_a.u_cell/CLK                              wire                     r               0.24 f               0.24           0.00
     u_clk_mux.u_gate_a.u_cell/GCLK                             ICGx2_ASAP7_75t_SL       r              10.35 f              10.19          -0.15
     u_clk_mux.u_branch_or.u_clk0_inverter/A                    wire                     r               0.58 f               0.58          -0.00
     u_clk_mux.u_branch_or.u_clk0_inverter/Y                    INVx4_ASAP7_75t_SL       f               3.45 r               4.12           0.67
     u_clk_mux.u_branch_or.u_cell/A                             wire                     f               0.29 r               0.30           0.00
     u_clk_mux.u_branch_or.u_cell/Y                             NAND2x2_ASAP7_75t_SL     r               6.05 f               3.76          -2.30
     u_clk_mux.u_core_test_mux.u_path0/A                        wire                     r               0.16 f               0.16          -0.00
     u_clk_mux.u_core_test_mux.u_path0/Y                        NAND2x1_ASAP7_75t_SL     f               6.83 r               9.95           3.12
     u_clk_mux.u_core_test_mux.u_cell/B                         wire                     f               0.28 r               0.28           0.00
     u_clk_mux.u_core_test_mux.u_cell/Y                         NAND2x2_ASAP7_75t_SL     r               6.32 f               3.96          -2.36
     u_clk_mux.u_core_trim.u_stage/A                            wire                     r               0.10 f               0.10           0.00
     u_clk_mux.u_core_trim.u_stage/Y                            NOR2x1_ASAP7_75t_SL      f              10.57 r               9.25          -1.32
     u_clk_mux.u_core_trim.u_cell/A                             wire                     f               0.21 r               0.21          -0.00
     u_clk_mux.u_core_trim.u_cell/Y                             INVx4_ASAP7_75t_SL       r               6.48 f               4.96          -1.52
     clkbuf_0__009057_/A                                        wire                     r               1.60 f               1.59          -0.01
     clkbuf_0__009057_/Y                                        BUFx16f_ASAP7_75t_SL     r              13.70 f              13.88           0.19
     clkbuf_2_1__f__009057_/A                                   wire                     r               9.59 f               9.53          -0.06
     clkbuf_2_1__f__009057_/Y                                   BUFx12f_ASAP7_75t_SL     r              14.74 f              16.61           1.87
     clkbuf_leaf_1__009057_/A                                   wire                     r               6.55 f               6.50          -0.04
     clkbuf_leaf_1__009057_/Y                                   BUFx12f_ASAP7_75t_SL     r              14.59 f              15.80           1.21
     clkbuf_leaf_12__009057_/A                                  wire                     r               6.52 f               6.47          -0.04
     clkbuf_leaf_12__009057_/Y                                  BUFx12f_ASAP7_75t_SL     r              13.63 f              14.95           1.32
     clkbuf_sram_0/A                                            wire                     r               8.42 f               8.40          -0.02
     clkbuf_sram_0/Y                                            BUFx12f_ASAP7_75t_SL     r              15.56 f              17.04           1.48
     u_capture.banks[0].u_sram.u_macro/clk                      wire                     r               2.21 f               2.21          -0.01
     arrival: rise edge  181.61 ps, fall edge  184.63 ps, distortion    3.02 ps (2..2 ps in whole ps)
   FIGURE FF switch_output min high 406.99 ps, min low 407.01 ps; in whole ps 408/406
   FIGURE FF sinks 7717: min high 407.06 ps, min low 403.98 ps; in whole ps 406/403; sinks under 407 ps in whole ps: 7461
   FIGURE FF distortion over the sinks 0.06 to 3.02 ps

On the routed layout the trim takes 2.8 ps off at both corners: the NOR2x1
gave -0.3 ps at SS and -1.3 ps at FF, the INVx4 -2.5 and -1.5 ps. The tables
had predicted 0.6 ps at SS, most likely because the inverter drives the root
buffer and a 1.4 ps wire rather than the small load assumed there. The sinks now lie
within -1.6 to +3.2 ps at SS and +0.1 to +3.0 ps at FF, so the worst sink is
3.2 ps off at SS and 3.0 ps at FF. The trim moved both corners alike, where
the tables had promised four times as much at FF as at SS, so it did not
shift the corners against each other. The two ranges still spread by
4.8 ps (SS) and 3.0 ps (FF) around centres of +0.8 and +1.5 ps, so even a
trim that centred each corner would leave the worst pin 2.4 ps off at SS.

At the switch output the exact distortion is -0.3 ps at SS, yet the
simulation shows 404 ps high and 410 ps low there. The simulator rounds every
cell and wire delay to 1 ps, and along the 14 stages from the pin the
rounding happened to fall 2.7 ps apart between the two edges (the script's
figure in whole picoseconds gives the same 404/410). In ``clock-01`` the
same point rounded to 406/408.

Results
-------

.. list-table:: ``final-06``, ``clock-01`` and ``clock-03``
   :header-rows: 1

   * - Figure
     - ``final-06``
     - ``clock-01``
     - ``clock-03``
   * - switch output, shortest phase, simulation, SS (ps)
     - 396 (low)
     - 406 (high)
     - 404 (high)
   * - ``rx_out_valid`` register, shortest phase, simulation, SS (ps)
     - 393 (low)
     - 407
     - 407
   * - switch output, shortest phase, simulation, FF (ps)
     - 403 (low)
     - 407
     - 406 (low)
   * - ``rx_out_valid`` register, shortest phase, simulation, FF (ps)
     - 400 (low)
     - 402 (low)
     - 405 (low)
   * - every register and SRAM pin, shortest high/low, SS (ps, whole)
     - 412/391
     - 402/404
     - 404/404
   * - every register and SRAM pin, shortest high/low, FF (ps, whole)
     - 409/399
     - 407/401
     - 406/403
   * - distortion over the sinks, SS / FF (ps, exact)
     - +5.3 to +15.8 / +3.6 to +8.4
     - -3.3 to +3.0 / +1.7 to +5.6
     - -1.6 to +3.2 / +0.1 to +3.0
   * - insertion, func_A / func_B, SS (ps)
     - 281.5 / 281.3
     - 279.2 / 277.7
     - 302.4 / 298.1
   * - insertion, func_A / func_B, FF (ps)
     - 177.0 / 176.5
     - 176.6 / 175.4
     - 190.7 / 188.2
   * - skew, SS / FF, both modes (ps)
     - 38.9 / 27.1
     - 51.4 / 35.3
     - 35.9 / 24.9
   * - port registers from their mean, SS / FF (ps)
     - 7.3 / 5.7
     - 10.3 / 9.1
     - 8.9 / 10.1
   * - setup, func_A at SS (ps)
     - +30.8
     - +28.4
     - +28.6
   * - hold, worst mode at FF (ps)
     - +10.6 (shift)
     - +7.7 (shift)
     - +5.5 (shift)
   * - SLVT share, routed
     - 8.1%
     - 7.8%
     - 8.2%

The sources are those of ``clock-01``. ``make check-slvt`` on the placed
design passed (7.05% against the cap of 32%, all 207 clock-path cells SLVT).
The ``final-06`` distortion range includes the spread over the level of
``scan_clk`` on the AO22.

``make switch_sim`` still fails on the floor in every run (0 of 8): at SS on
the switch output's 404 ps high phase, at FF on the switch output's 406 ps
and the register's 405 ps low phases. No phase in a switch window was
shorter than outside it, every switch kept its sequence, and the timing
checks after the reset release were all on synchronizer first stages.

This attempt is kept. Its worst phase over the switch output and every
register and SRAM pin at both corners is 403 ps (FF), against 401 ps in
``clock-01``, 396 ps in ``clock-02`` and 391 ps in ``final-06``.

What limits it
--------------

The floor equals the source's own phase, so it is met only where the
falling edge arrives exactly as late as the rising one, to the picosecond
after the simulator's rounding, at the switch output and at all 7,717
register and SRAM pins behind it, at both corners. Three things stand in the
way:

- the spread over the sinks: the tree's levels, loads and clock gates
  differ from sink to sink, so the distortion spans 4.8 ps at SS and 3.0 ps
  at FF, and no single correction at the root brings all sinks within
  0.5 ps;
- the corners: the ranges are centred at +0.8 ps (SS) and +1.5 ps (FF),
  and the trim moved both by the same 2.8 ps. Sizing its inverter down moves
  SS alone (INVx2 for INVx4 about 0.9 ps more at SS, 0.1 ps at FF, from the
  tables), which would gain at most 0.2 ps at the worst pin and was not run;
- the rounding: each of the 15 to 25 delays on a path is rounded to 1 ps in
  the simulation, which alone moved the switch output by 2.7 ps here.

Beyond this, a trim that differs between the corners, or a tree balanced
for equal edges sink by sink, would be needed. Neither was tried.
