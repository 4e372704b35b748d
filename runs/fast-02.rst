Run fast-02: release 3.0 closed at 678.1 ps
============================================

``make fast`` (8 threads) into ``build/fast`` at commit fd32fb3: release
2.1's sources and synthesis at the grade's flow constraints, release 2.1's
flow with the settings of ``flow/fast.tcl``, through the last repair and the
final stage. A fresh clone of fd32fb3 with an empty build folder gave the
same routed DEF (sha256 37cd049e…). No RTL was changed. Release 2.1
(``compact-lp-01``, 813.8 ps) and the grade's first layout (``fast-01``) are
the comparisons.

Clock tree
----------

The first tree read 390.6 ps of insertion at the SRAM clock pin of
``u_capture.banks[2]``. Stage by stage at SS on that placed tree::

  clk_a (in)                       31.7   the pin's driver into 73 um of wire and a BUFx16f
  clkbuf_0_clk_a                   26.4   root buffer of clk_a at the switch, 3 fF of load
  switch (gate, merge, test mux)   54.6
  trim (NOR2x1, INVx8)             44.5   168.6 ps at the trim's output
  trunk clkbuf_0, 2_0, 4_3         79.9   BUFx6f with one load at level 4
  leaf_37, 6_0                     67.4   BUFx4 loaded with two SRAM gates and 71 um of wire
  SRAM gate ICGx8DC, pin           45.9   390.6 ps

Two causes are in the flow, not in the targets:

* The tree stage hangs each SRAM gate on the net that feeds the register
  leaf nearest to the macro. The tree builder had sized that net's driver, a
  BUFx4, for one leaf, and the two gates with their wires slowed it to 47.6
  ps with a 69 ps slew. The registers on the same buffer were as late (374.7
  to 390.6 ps). The setting ``sram_gate_parent_cell`` now sizes such a
  parent up to BUFx12f once the gates hang on it.
* The tree builder puts a root buffer on ``clk_a`` and on ``clk_b`` at the
  switch. It drives only the switch's gate and the source's synchronizers,
  while its 17 fF input adds to the load of the pin's long wire. With
  ``remove_switch_root_buffers`` the pins drive these loads themselves: on
  the tree of the second trial the SRAM pin of ``u_coarse_delay.banks[7]``
  moved from 374.9 to 355.0 ps at SS, and every ``clk_core`` sink with it.

The first tree also kept the placement's clock latencies (0 ps on every
register clock pin, -32 ps on the gates) through the tree stage's own
repair, which therefore ran on ideal clocks (warning CTS-0940). The tree
stage now removes those latencies before it reads the constraints again.

.. list-table:: ``clk_core`` tree (``make fast-clock-report``)
   :header-rows: 1

   * - Figure
     - Release 2.1 routed
     - ``fast-01`` first tree, placed
     - ``fast-02`` routed
   * - insertion, func_A SS / FF (ps)
     - 354.6 / 222.1
     - 390.6 / -
     - 323.1 / 204.2
   * - insertion, func_B SS / FF (ps)
     - -
     - -
     - 320.6 / 202.4
   * - skew, SS / FF (ps)
     - 40.0 / 25.1
     - 50.1 / -
     - 30.3 / 24.9
   * - port registers from their mean, SS / FF (ps)
     - 24.9 / 13.3
     - 23.8 / -
     - 13.1 / 10.3
   * - SRAM clock pins behind their own gate
     - 16 of 16
     - 16 of 16
     - 16 of 16

The margin to the 380 ps limit is 56.9 ps at SS in func_A. The figures are
the same in func_A and func_B but for the switch's branch.

Trim stage
----------

The trim's inverter was swapped in copies of the routed DEF, with the
routed SPEF, and ``scripts/clock_stages.py`` read the switch simulation's
SDF of each at SS and FF with the grade's 339 ps halves (``--half 339``):

.. list-table:: Distortion of the 7,722 judged sinks (ps)
   :header-rows: 1

   * - Inverter
     - SS
     - FF
     - Worst pin
   * - INVx3
     - -3.64 to +1.13
     - +0.48 to +4.95
     - 4.95
   * - INVx4
     - -3.24 to +1.52
     - +0.23 to +4.70
     - 4.70
   * - INVx5
     - -2.97 to +1.79
     - +0.06 to +4.53
     - 4.53
   * - INVx6
     - -2.56 to +2.20
     - -0.20 to +4.27
     - 4.27
   * - INVx8 (as laid out)
     - -2.50 to +2.26
     - -0.60 to +3.87
     - 3.87

INVx8 again gives the smallest worst pin at both corners, so
``trim_inverter`` stays. With it the shortest phase at a sink in the SDF is
336.50 ps high and 336.74 ps low at SS (335 ps in whole ps) and 338.40 ps
high and 335.13 ps low at FF, against the 339 ps floor.

Synchronizers
-------------

With ``sync_pairs_together`` the placement stage moves each pair's two flops
and the inverter between them to the pair's midpoint after global
placement (21 pairs, 0.27 to 1.13 um apart once legal). In a trial layout
the tree builder still hung the flops of ``u_apb_reset_sync_core`` on two
leaves, 25.5 ps apart, and the repair put two hold buffers between them:
486.5 ps of resolution time against 538.7 to 541.2 ps for the other reset
pairs. The tree stage now moves a pair's second flop onto the first flop's
leaf when both hang on tree buffers (three pairs here). On the routed layout
every pair's wire costs at most 0.3 ps, its skew is within 0.5 ps, and no
pair holds a buffer (``make fast-sync-resolution FAST_SYNC_STAGE=final``)::

  FIGURE func_A SS resolution_min_ps.clk_core 526.3
  FIGURE func_A SS resolution_min_ps.clk_a 538.1
  FIGURE func_B SS resolution_min_ps.clk_core 865.4
  FIGURE func_B SS resolution_min_ps.clk_b 878.8

Flow bound on ``scan_en``
-------------------------

No sign-off mode times ``scan_en``: every mode holds it by case analysis.
The flow's constraints gave it 200 ps of input delay on ``clk_core`` and so
bounded it into the registers on ``pclk`` and ``scan_clk`` by the one-period
crossing bound, which read -124.9 ps after the global-route repair of
``fast-01``. The setting ``scan_en_core_only`` drops that bound. The
comparison is the same flow with the bound kept (``build/fast-scanen``):

.. list-table:: The route stage, with and without the bound
   :header-rows: 1

   * - Figure
     - Bound kept (``build/fast-scanen``)
     - Bound dropped (``fast-02``)
   * - cells without fillers and taps
     - 54,903
     - 55,615
   * - buffers on the ``scan_en`` network
     - 823 (96.2 um2)
     - 1,800 (130.9 um2)
   * - setup, func_A at SS
     - -5.9 ps
     - +14.5 ps

Dropping the bound did not lower the repair's cell count. The two runs
place differently from global placement on, since the timing-driven placer
reads the bound, and almost every buffer on the network is the repair's
rebuffering (815 and 1,787 cells named ``rebuffer``). The bound that remains,
200 ps of input delay on ``clk_core`` into the core's scan enables,
sets that network, and no sign-off mode needs it either; it was left as it
stands in this release.

Routing and the last repair
---------------------------

The first global route of the route stage ended with no overflow. After
detailed routing the check found no DRC marker. In the flow's extraction:

.. list-table:: Worst slack after the route stage and after the last repair (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup, route
     - Hold, route
     - Setup, last repair
     - Hold, last repair
   * - func_A SS
     - +14.5
     - +32.6
     - +0.3
     - +34.1
   * - func_A FF
     - +130.5
     - +12.5
     - +123.0
     - +14.5
   * - func_B SS
     - +186.9
     - +32.6
     - +186.9
     - +34.1
   * - func_B FF
     - +385.7
     - +12.5
     - +385.7
     - +14.5
   * - shift SS
     - +186.9
     - +29.6
     - +186.9
     - +34.1
   * - shift FF
     - +385.7
     - +3.8
     - +385.7
     - +14.5

The last repair fixes hold in the shift constraints alone. Its 886 hold
buffers took two scan input paths (``scan_in[9]`` and ``scan_in[7]`` into
the configuration shadow registers) from over +16 ps to +0.3 and +9.7 ps in
func_A, which times them with 400 ps of input delay behind the buffers that
shift hold needs. The worst register path keeps +15.8 ps.

.. list-table:: Shift repair beside release 2.1 (``make fast-shift-balance``, FF)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 3.0
   * - APB tree mean minus core tree mean (ps)
     - 5.6 apart
     - -7.6
   * - shift hold before the last repair (ps)
     - -0.5
     - +3.8
   * - hold buffers added by the last repair
     - 634
     - 886

Of the 886 buffers, 493 end at scan inputs and 231 at D pins of the
crossing units (``u_config_cdc``, ``u_core_access``, ``u_status_cdc``). The
chains are stitched by location through both trees, and the flow's
constraints leave hold between the trees to this repair. The repair run
with the fast corner alone added 884, so the two corners in one session are
not the cause. The plan's 12 ps and 100 buffers are missed, as in release
2.1 (pending row ``shift_hold_repair``).

Area
----

57,056 cells without fillers and taps, 8,415.3 um2 (taps 143.3 um2), SLVT
17.6% of those instances.
