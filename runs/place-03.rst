place-03: placed timing after the RTL update
============================================

The RTL changed after ``place-02`` (the NLMS engine, its taps, the reset
retimer and the top), so the flow rebuilt from synthesis. Synthesis gave
61,510 cells with 9,476 registers (16,815.2 um2 with the SRAMs), and the
floorplan swapped 9,447 flops for SDFH. The outline was kept, at 54.1%
utilization, inside the three points that the floorplan stage allows.

.. list-table::
   :header-rows: 1

   * - Figure (func_A, SS, ideal clocks)
     - place-02
     - place-03
   * - setup WNS
     - -2.7 ps
     - -28.0 ps
   * - setup TNS
     - -3.0 ps
     - -115.8 ps
   * - hold WNS
     - -5.1 ps
     - -4.2 ps
   * - utilization after repair
     - 54.7%
     - 55.1%
   * - SLVT share of logic cells
     - 17.1%
     - 8.8%

The setup target before the clock tree (no worse than -41 ps) is met. Six
``clk_core`` endpoints fail, in two places:

.. list-table::
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ps)
   * - ``u_nlms.taps[4].u_tap.partial_high[11]``
     - ``u_nlms.taps[4].u_tap.product[36]``
     - -28.0
   * - ``u_nlms.taps[4].u_tap.partial_high[11]``
     - ``u_nlms.taps[4].u_tap.product[35]``
     - -22.5
   * - ``u_nlms.taps[0].u_tap.partial_high[11]``
     - ``u_nlms.taps[0].u_tap.product[36]``
     - -21.2
   * - ``u_timing_loop.partial_high[9]``
     - ``u_timing_loop.accumulator[37]``
     - -19.3
   * - ``u_timing_loop.partial_high[9]``
     - ``u_timing_loop.accumulator[36]``
     - -18.6
   * - ``u_nlms.taps[4].u_tap.operand_a[10]``
     - ``u_nlms.taps[4].u_tap.partial_high[24]``
     - -6.2

The tap path is the multiplier's second stage: the partial sums go through
about twenty cells (full adders, then the carry network of the 37-bit
product) and arrive at 790 ps. The timing-loop path is a product's final sum
and a 38-bit accumulate in one cycle, 46 pins deep. Both are logic depth: the
largest load on either path is 9.5 fF. The other taps' second stages
and the Farrow's and the decimator's multipliers have 0 to 10 ps to spare.

The only hold misses are from ``scan_in[10]`` to ``scan_in[14]`` into the first
flop of their chains (-4.2 ps at worst), with ideal clocks and a 0 ps input
delay; the repair after the clock tree covers them.

The sign-off constraints of the other modes, read on the same placed
database with ideal clocks, give a setup WNS of +171.8 ps in ``func_B`` and
+519.6 ps in ``shift``, and a clean ``check_setup`` in all three modes.

Not run: clock tree, routing, the fast corner and extracted parasitics.
