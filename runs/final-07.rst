Run final-07: the gated RTL with the mirrored clock switch
==========================================================

This layout joins the two closure changes to the RTL, the data reset and
clock gating of ``gating-01`` and the mirrored clock switch with its trim
stage of ``clock-03``, and the flow change that keeps each signal port's
buffer as its only load. Both had been laid out only apart. The flow of
commit e725318 built it in ``build/flow`` at 8 threads, and a fresh clone of
that commit rebuilt it with the same reports (``signoff-05``).

Nothing broke on joining them. Setup at SS in func_A is 6.8 ps under
``clock-03``, because the gated tree is deeper (541 clock gates where there
were 196) and its insertion grew by 15 ps. Hold at FF is 4.5 ps in func_A
and func_B on the flow's reports, and the sign-off reads +13.8 ps there and
+4.4 ps in shift. The 80 ps skew limit and the 380 ps insertion limit keep
their margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-06``
     - ``clock-03``
     - ``gating-01``
     - ``final-07``
   * - setup, func_A at SS (flow, ps)
     - +30.8
     - +28.6
     - +31.2
     - +21.8
   * - hold, worst mode at FF (flow, ps)
     - +10.6 (shift)
     - +5.5 (shift)
     - +6.7 (shift)
     - +4.5 (func_A, func_B)
   * - global route overflow after repair, router violations
     - 1, 0
     - 0, 0
     - 6, 0
     - 1, 0
   * - instances with the SRAMs
     - 53,455
     - 53,476
     - 52,969
     - 54,731
   * - cell area with taps and SRAMs (um2)
     - 16,682
     - 16,685
     - 16,720
     - 16,844
   * - utilization, routed
     - 54.4%
     - 54.4%
     - 54.5%
     - 54.9%
   * - SLVT share (final report)
     - 8.1%
     - 8.2%
     - 8.6%
     - 8.4%
   * - clock gates, switch gates included
     - 196
     - 196
     - 541
     - 541
   * - insertion, func_A at SS / FF (ps)
     - 281.5 / 177.0
     - 302.4 / 190.7
     - 294.1 / 187.0
     - 317.8 / 197.4
   * - skew, SS / FF (ps)
     - 38.9 / 27.1
     - 35.9 / 24.9
     - 54.4 / 36.9
     - 35.0 / 22.5

``make clock_report`` on ``final-07``::

  FIGURE func_A SS insertion_max_ps 317.8
  FIGURE func_A SS skew_ps 35.0
  FIGURE func_A SS port_spread_ps 8.2
  FIGURE func_A SS pclk_insertion_max_ps 161.2
  FIGURE func_B SS insertion_max_ps 316.7
  FIGURE func_A FF insertion_max_ps 197.4
  FIGURE func_A FF skew_ps 22.5

``make clock_gate_report``: 541 gates with 1,082 enable and test-enable
pins, every one timed; worst enable setup +165.9 ps in func_A at SS
(``clockgate$_135``) and +364.3 ps in func_B, worst enable hold +51.8 ps at
FF (``clockgate$_326``).

The clock switch simulation (``make switch_sim``, 4 seeds at each corner)
still misses the 407 ps floor in every run. At SS the switch output now has
407 ps high and low, and a register clock pin 405 ps high. At FF the switch
output and the register pin have 405 ps low. ``make clock_stages`` gives the
edge difference over the 7,719 sinks as -4.9 to +1.2 ps at SS and -1.0 to
+2.3 ps at FF, so in whole picoseconds the worst pin phase is 401 ps at both
corners. Output valid came back 5 to 12 cycles after each ``CLK_SEL`` write.
