Run sync-01: synchronizer resolution time of release 2.1 at both grades
======================================================================

``make sync-resolution`` (``scripts/sync_resolution.tcl``, openroad with two
threads) timed the 21 synchronizers of release 2.1 at SS in func_A and
func_B, on copies of release 2.1's placed DEF (``compact_lp/place``, wires
estimated from placement, clocks ideal) and routed DEF with its SPEF
(``compact_lp/final``, clocks propagated). The synchronizers were listed from
release 2.1's patched RTL::

  make sync-resolution FLOW_DIR=build/compact_lp SYNC_STAGE=place \
      SYNC_RTL=build/compact_lp/src/rtl SYNC_REPORT_DIR=build/sync/release_2.1/place
  make sync-resolution FLOW_DIR=build/compact_lp SYNC_STAGE=final \
      SYNC_RTL=build/compact_lp/src/rtl SYNC_REPORT_DIR=build/sync/release_2.1/final

The runs took 1 min 56 s (placed) and 3 min 51 s (routed) for both modes.

The grade's constraints are not written yet, and today's
``constraints/im2c_clocks.sdc`` creates ``clk_a`` at 813.8 ps whatever is set
before it. The 678.2 ps run therefore read a copy of the constraints in the
build folder, in which ``create_clock`` for ``clk_a`` takes the global
``::clk_a_period`` (813.8 ps when unset), and a prelude file that sets it to
678.2. Nothing else in the copy differs. It ran on release 2.1's placed
layout as a stand-in for the grade's first placement, in 1 min 52 s::

  make sync-resolution FLOW_DIR=build/compact_lp SYNC_STAGE=place \
      SYNC_RTL=build/compact_lp/src/rtl SDC_ROOT=build/sync/grade \
      PRELUDE_SDC=build/sync/grade/prelude.sdc SYNC_REPORT_DIR=build/sync/grade_678.2/place

The same prelude with the project's own constraints gave 813.8 ps in
func_A, as expected until the grade's constraints land.

Results
-------

::

  FIGURE func_A SS resolution_min_ps.clk_core 663.1   (routed, 813.8 ps)
  FIGURE func_B SS resolution_min_ps.clk_core 866.5
  FIGURE func_A SS resolution_min_ps.clk_core 529.5   (placed, 678.2 ps)
  FIGURE func_A SS resolution_min_ps.clk_a 540.2

.. list-table:: Resolution time at SS, func_A / func_B (ps)
   :header-rows: 1

   * - Synchronizer
     - Placed, 813.8 ps
     - Routed, 813.8 ps
     - Placed, 678.2 ps
   * - ``u_clk_mux.u_interlock_sync_a``
     - 697.2 / 697.2
     - 702.5 / 702.5
     - 561.6 / 561.6
   * - ``u_clk_mux.u_reset_sync_a``
     - 675.8 / 675.8
     - 674.6 / 674.6
     - 540.2 / 540.2
   * - ``u_clk_mux.u_select_sync_a``
     - 695.6 / 695.6
     - 700.5 / 700.5
     - 560.0 / 560.0
   * - ``u_clk_mux.u_interlock_sync_b``
     - 902.0 / 902.0
     - 905.9 / 905.9
     - 902.0 / 902.0
   * - ``u_clk_mux.u_reset_sync_b``
     - 882.7 / 882.7
     - 883.0 / 883.0
     - 882.7 / 882.7
   * - ``u_clk_mux.u_select_sync_b``
     - 899.7 / 899.7
     - 905.0 / 905.0
     - 899.7 / 899.7
   * - ``u_apb_reset_sync_core``
     - 675.9 / 879.3
     - 677.2 / 880.6
     - 540.3 / 879.3
   * - ``u_config_cdc.u_capture_sync``
     - 668.1 / 871.6
     - 664.6 / 868.1
     - 532.5 / 871.6
   * - ``u_config_cdc.u_update_sync``
     - 669.2 / 872.7
     - 665.8 / 869.3
     - 533.6 / 872.7
   * - ``u_core_access.u_request_sync``
     - 666.2 / 869.7
     - 666.1 / 869.5
     - 530.6 / 869.7
   * - ``u_core_reset_sync``
     - 674.4 / 877.8
     - 674.9 / 878.4
     - 538.8 / 877.8
   * - ``u_status_cdc.u_ack_sync``
     - 665.1 / 868.5
     - 663.1 / 866.5
     - 529.5 / 868.5
   * - ``u_active_a_sync``
     - 9827.4 / 9827.4
     - 9851.1 / 9851.1
     - 9827.4 / 9827.4
   * - ``u_active_b_sync``
     - 9836.5 / 9836.5
     - 9862.8 / 9862.8
     - 9836.5 / 9836.5
   * - ``u_apb_reset_sync``
     - 9861.7 / 9861.7
     - 9862.6 / 9862.6
     - 9861.7 / 9861.7
   * - ``u_config_cdc.u_capture_ack_sync``
     - 9856.2 / 9856.2
     - 9871.8 / 9871.8
     - 9856.2 / 9856.2
   * - ``u_config_cdc.u_update_ack_sync``
     - 9855.7 / 9855.7
     - 9902.4 / 9902.4
     - 9855.7 / 9855.7
   * - ``u_core_access.u_ack_sync``
     - 9857.8 / 9857.8
     - 9879.1 / 9879.1
     - 9857.8 / 9857.8
   * - ``u_core_reset_sync_pclk``
     - 9862.2 / 9862.2
     - 9862.2 / 9862.2
     - 9862.2 / 9862.2
   * - ``u_status_cdc.u_send_sync``
     - 9854.9 / 9854.9
     - 9894.0 / 9894.0
     - 9854.9 / 9854.9
   * - ``u_switch_reset_sync_pclk``
     - 9864.6 / 9864.6
     - 9865.3 / 9865.3
     - 9864.6 / 9864.6

On ``clk_a``, ``clk_b`` and ``clk_core`` the routed figures lie within -3.5
and +5.3 ps of the placed ones. With the propagated clock's slew the setup of
the clock switch's DFFHQNx1 pairs fell from about 29 to 17 ps and their
clock-to-Q rose by about 7 ps. The repair after routing upsized six of the
pclk pairs (three of them with LVT flops), whose figures rose by up to 46.7
ps. At 678.2 ps the ``clk_a`` rows, and the ``clk_core`` rows in func_A, lose
exactly 135.6 ps, since no delay of the pair depends on the period. The
shortest time is ``u_status_cdc.u_ack_sync`` on ``clk_core`` (663.1 ps routed
at 813.8 ps, 529.5 ps placed at 678.2 ps). Its two flops hang on different
leaves in the routed tree, 6.7 ps apart against the capture, which the setup
slack (631.4 ps) carries and the resolution time does not. The other 20 pairs
are within 0.5 ps.

The negative (``make sync-resolution-negative``, same settings, placed
stage) renamed ``u_clk_mux.u_select_sync_a`` in a copy of the placed DEF and
linked the placed DEF as a routed stage without its SPEF. Both runs failed,
each for its own reason::

  sync resolution: not in the netlist: u_clk_mux.u_select_sync_a (im2c_sync): 0 cells for stage, 0 for data_out, 1 each expected
  Error: sync_resolution.tcl, 140 sync resolution: 1 of 21 synchronizers of the RTL not found in .../negative/renamed/place/im2c.def
  Error: sync_resolution.tcl, 26 sync resolution: .../negative/no_spef/final/im2c.spef not found, the routed layout is timed on its extracted wires only

Not run
-------

No MTBF was worked out. It needs each flop type's resolution time constant
and metastability window, and neither the kit's Liberty, its design rule
manual nor the specification states them. A circuit simulation of the kit's
flop netlists could give them and has not been run. The grade's own
placement, its routed layout and its own constraints have not been run, and
shift mode, where the synchronizers shift on ``scan_clk``, is not reported.
Only the SS corner was timed.

The grade's own placement
-------------------------

Once the grade's constraints set ``::clk_a_period`` ahead of the shared
files, the same script ran on the grade's first placement (run ``fast-01``)
with ``constraints/im2c_fast.sdc`` as the prelude, and on release 2.1's
routed layout with the project's own constraints::

  make fast-sync-resolution          # build/fast/place
  make compact-lp-sync-resolution    # build/compact_lp/final, 813.8 ps

Release 2.1's figures were those above (663.1 ps at worst on
``clk_core``). The grade's first placement at 678.2 ps gave::

  FIGURE func_A SS resolution_min_ps.clk_core 395.6
  FIGURE func_A SS resolution_min_ps.clk_a 542.7
  FIGURE func_A SS resolution_min_ps.pclk 9734.7

Its worst pair was ``u_config_cdc.u_update_sync``, whose two flops the
placer had put 51 um apart (first flop at y = 121.2 um beside the APB
registers, second at 69.9 um among its loads)::

  u_config_cdc.u_update_sync  data  clk_core  678.20  142.7  11.2  66.8  61.9  +0.0  395.6  370.6

Its acknowledge (``u_update_ack_sync``) was split alike. Once the grade's
period was set to 678.1 ps (run ``fast-01``, the period), the placement of
the new synthesis gave::

  FIGURE func_A SS resolution_min_ps.clk_core 516.2
  FIGURE func_A SS resolution_min_ps.clk_a 542.2
  FIGURE func_A SS resolution_min_ps.pclk 9754.0

with no pair split on ``clk_core``, and 13 ps of wire in ``u_active_b_sync``
on ``pclk``. The physical design document (release 3.0, synchronizers)
gives the table at both grades.
