Run final-06: RX out level with RX in, M7 straps every 5.4 um
=============================================================

Two findings on ``final-04`` led to this run. The floorplan check failed
``rx_in_out_level``: every RX out pin sat 23.76 um above the RX in pin of its
bit, because ``flow/pins.tcl`` centred the east group on the middle of the
whole west group instead of its RX in half. The sign-off drop analysis, fed
only where the assumed chip M8 straps cross the M7 pins, read::

  FAIL  ir           1 of 2 items passed, 605 s
          fail drop/VSS: 2.0492 % (at most 2), 12.9 mV at clkbuf_leaf_2__009046_ (27.324, 52.92)

Under the feed rows themselves the VSS drop was already 7.5 to 8.6 mV, so
most of it lies in the path down from M7, not along the straps between
feed rows. The M7 straps, which are also the block's supply pins, were
doubled from every 10.8 um to every 5.4 um, which doubles both the straps
and the feed points. ``final-05`` before it carried only the timing-loop
fix of commit 96a2d8e.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-05``
     - ``final-06``
   * - setup, func_A at SS (ps)
     - +33.2
     - +30.8
   * - hold, worst mode at FF (ps)
     - +7.7 (shift)
     - +10.6 (shift)
   * - global route overflow (tracks)
     - 0
     - 1 after repair, 0 router violations
   * - instances with the SRAMs
     - 53,279
     - 53,455
   * - SLVT share
     - 8.5%
     - 8.1%
   * - utilization, routed
     - 54.4%
     - 54.4%

The slacks are the flow's own reports on extracted wires. The drop figure of
``final-06`` comes from the sign-off run on it (``signoff-03``).
