place-01 and place-02: scan flops left at their smallest size
=============================================================

``place-01`` was the first placement of the full netlist: floorplan at 53.3%,
8,981 flops swapped for SDFH, timing-driven global placement, 16 chains
stitched, design repair and detailed placement. Placed timing in ``func_A`` at
SS missed by 34.7 ps, inside the target of -41 ps but with 193.8 ps of TNS.

.. code-block:: text

   Startpoint: u_nlms.taps[5].u_tap.operand_b[10]   (SDFHx1_ASAP7_75t_L)
   Endpoint:   u_nlms.taps[5].u_tap.partial_high[24]
        5   12.0  120.3  112.0  112.0 v .../QN (SDFHx1_ASAP7_75t_L)
   ...
                             783.5   data arrival time
                             748.8   data required time
                             -34.7   slack (VIOLATED)

The launching flop drove 12 fF at a 120 ps slew with 112 ps from clock to
output, a third of the logic that followed it. The layout scripts had barred
every ``SDF*`` cell, as synthesis does, so the placer's repair could not size
the scan flops that the floorplan stage had just put in, and every register
stayed at the x1 drive of its synthesized flop.

The bar now stands only in synthesis, where it keeps the scan flops out of
the netlist. ``place-02`` is the same run with the bar lifted in the layout
scripts. It also has the chain order that runs each strip down and back up,
so that both ends of a chain lie near the north pins: in ``place-01`` a chain
ended at the bottom of its strip, and its wire to ``scan_out[7]`` missed the
400 ps output budget by 5.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure (func_A, SS, ideal clocks)
     - place-01
     - place-02
   * - setup WNS
     - -34.7 ps
     - -2.7 ps
   * - setup TNS
     - -193.8 ps
     - -3.0 ps
   * - hold WNS
     - -8.3 ps
     - -5.1 ps
   * - utilization after repair
     - 54%
     - 54.7%
   * - SLVT share of logic cells
     - 15.6%
     - 17.1%

The worst paths of ``place-02`` are in the decimator's first multiplier stage
(``u_polyphase_decim.pair_sum[2][15]`` to ``partial_high[2][25]``, -2.7 ps)
and the timing loop's integrator (``integrator[8]`` to ``integrator[14]``,
-0.3 ps); every other ``clk_core`` path meets. Hold is left to the repair
after the clock tree. The clock tree, routing and the fast corner were not
run.
