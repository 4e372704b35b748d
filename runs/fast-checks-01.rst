Run fast-checks-01: the grade's own checks on a development layout
==================================================================

``make THREADS=4 fast-final`` at commit 6e0f84a built a routed layout of the
grade in a working copy's own build folder (DEF ``e0a06fcb...``; the flow's
extraction in func_A at SS read -2.7 ps of setup, and +7.3 ps of hold at FF).
It is a development layout: the tree, placement and flow constraints of the
grade were still being closed, so its figures show what the checks read and
are not the release's. ``make fast-views``, the targets of ``make
fast-checks`` and ``make fast-trim-sizes`` then ran on it at commits 0372a8c
to 3ecec3d, and the sign-off once with its own output folder::

  signoff run signoff/im2c_fast.toml -D flow=build/fast -j 4 --out build/fast/signoff-dev

Release 2.1's routed layout (run ``compact-lp-01``) is the comparison.

Period
------

The clock report, the timing models' comparison and the switch
simulation's SDF read the mode constraints without the flow's settings, so
they read ``constraints/im2c_fast.sdc`` first (``PRELUDE_SDC``), and each
session prints the period it read. ``make fast-period-check`` found it in
all twelve sessions::

  clock report: constraints/im2c_fast.sdc read first, clk_a at 678.1 ps
  fast-period-check: 12 sessions read clk_a at 678.1 ps

The views stage writes the hand-off constraints from the shared mode files,
which alone give 813.8 ps. ``make fast-views`` writes them again from the
grade's mode files, each with ``set ::clk_a_period 678.1`` at line 7, ahead
of the clocks. Release 2.1's file and a copy at 678.11 ps failed that check,
and a clock report log with 813.8 ps and a missing log failed the period
check, as they must.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 3.0, development layout
     - Release 2.1
   * - clock report, func_A and func_B at SS and FF (``fast-clock-report-routed``)
     - passed: insertion 356.8 ps (SS) and 222.6 ps (FF) in func_A, 355.1
       and 221.2 ps in func_B, skew 52.0 and 29.6 ps, port registers
       within 20.9 and 11.8 ps of their mean; 16 of 16 SRAM pins behind
       their own gates, at most 13.4 ps from their sibling registers; the
       1 ps limits, the bypassed gate and release 2.0's ungated pins failed
       as they must
     - 354.6, 222.1, 40.0, 25.1, 24.9 and 13.3 ps; 12.0 ps
   * - clock gate report
     - passed, 563 gates at SS and FF in both modes; worst enable setup
       33.7 ps (``u_coarse_delay.banks[7]``'s SRAM gate, func_A at SS),
       hold 52.3 ps at FF
     - 126.3 and 50.6 ps
   * - register bits behind a gate (``fast-gated-registers``)
     - 6,640 of 8,294 (80.1%), 545 gates
     - 6,640 of 8,294 (80.1%), 545 gates
   * - switch simulation at 0.6781 ns, 339 ps floor
     - **failed** on the floor alone: 0 of 8 runs passed, register clock pin
       low for 337 ps at SS (341/337 ps high and low); no sequence line and
       no timing-check violation off the synchronizer first stages; the cut
       interlock failed 3 of 3 runs with 17 phases cut short
     - 404 ps against 407 ps (pending)
   * - clock stages, 339 ps phases
     - distortion -1.93 to +3.04 ps at SS and -0.19 to +2.14 ps at FF;
       shortest sink phase 335.96 ps (SS) and 336.86 ps (FF)
     - -3.2 to +1.9 and -1.4 to +3.7 ps
   * - NLMS latency (RTL of the grade at 0.6781 ns) and its negative
     - passed: at most 9 edges over the twelve runs; 17 edges fired the
       assertion and the checker, 16 did not
     - at most 9 edges
   * - equivalence, routed netlist and patched RTL, with negatives
     - equivalent (layout, RTL and routed-against-RTL proofs exit 0); the
       mutant gave a difference against the synthesized netlist and no
       answer naming the changed gate ``_066704_`` against the RTL
     - the same, gate ``_070116_``
   * - timing models against flat timing, every mode at SS and FF; LEF pins
     - passed: 14 judged group checks each, 2.3 ps at worst (``rx_out``
       and ``scan_out`` setup); 233 pins and 368 shapes equal; the wrong
       models and abstracts failed
     - 2.6 ps at worst
   * - floorplan and scan check, SLVT, self-tests
     - 28 and 3 passed; 10,346 of 58,367 instances SLVT (17.73%), all 940
       clock path cells SLVT; 35 and 3 self-test cases as expected
     - 8.79%, 862 cells
   * - X check, scan shift, stitch negatives
     - 492 cycles without X; 16 of 16 chains; the cut chain 7, the longer
       chain 6 and the missing chain 15 failed as they must
     - the same
   * - pin coordinates, all four edges, with the three moved pins
     - 7 passed; ``tx_i[9]``, ``apb_paddr[3]`` and ``clk_b`` each failed
       alone
     - the same

The switch simulation ends as for releases 1.0 to 2.1, a few ps under the
floor at a register clock pin; it stays a listed miss, not a pass::

  SWITCH FIGURE seed 1: 6 switches, 872 outputs matched; switch output min high 339 ps (at 109939 ps), min low 339 ps (at 110278 ps), outside the switches 339/339 ps; register clock pin min high 341 ps (at 110160 ps), min low 337 ps (at 110497 ps), outside the switches 341/337 ps; 4722 phases under 339 ps
  switch_sim: 0 of 8 runs passed

Trim
----

``make fast-trim-sizes`` swapped the trim inverter
(``u_clk_mux.u_core_trim.u_cell``, INVx8 in this layout) in copies of the
routed DEF, timed each with the routed SPEF, and read the distortion of the
7,722 sinks for each, with 339 ps phases:

.. list-table:: Distortion and shortest sink phase on the development layout (ps)
   :header-rows: 1

   * - Inverter
     - SS
     - FF
     - Worst pin
     - Shortest phase, SS / FF
   * - INVx3
     - -3.59 to +1.37
     - +0.73 to +3.05
     - 3.6
     - 335.41 / 335.95
   * - INVx4
     - -2.91 to +2.05
     - +0.53 to +2.86
     - 2.9
     - 336.09 / 336.14
   * - INVx5
     - -2.48 to +2.49
     - +0.45 to +2.77
     - 2.8
     - 336.51 / 336.23
   * - INVx6
     - -2.04 to +2.93
     - +0.23 to +2.55
     - 2.9
     - 336.07 / 336.45
   * - INVx8 (in the layout)
     - -1.93 to +3.04
     - -0.19 to +2.14
     - 3.0
     - 335.96 / 336.86

INVx5 gives the smallest worst pin and the longest shortest phase on this
tree, by 0.2 to 0.3 ps, and no size brings every sink to 339 ps. The
INVx8 copy gives exactly the figures of the layout's own SDF, which shows
that the copies are timed alike. The table is to be read again on the
closed tree before ``trim_inverter`` is chosen.

Sign-off
--------

The sign-off of the development layout (``--out build/fast/signoff-dev``,
four jobs, on a machine shared with other runs) had printed these items
when this record was written::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  placement    4 of 4 items passed, 80 s
  PASS  size         2 of 2 items passed, 90 s
  PASS  structure    7 of 7 items passed, 99 s
  PASS  design       14 of 14 items passed, 109 s
  PASS  grid         7 of 7 items passed, 128 s
  ERROR power        0 of 1 items passed, 317 s
        error run: power.workload is plusargs, or one of the bench's runs: test=workload,period_ns=0.6781, ...
  ERROR ir           0 of 1 items passed, 317 s
  PASS  lvs          7 of 7 items passed, 439 s
  PASS  crossings    7 of 7 items passed, 1266 s
  PASS  equiv        6 of 6 items passed, 2042 s
  PASS  routing      5 of 5 items passed, 3665 s
  PASS  macros       11 of 11 items passed, 3665 s

The grade's bench runs carry ``+period_ns=0.6781``, so the configuration's
``workload = "test=workload"`` named no run and the power and drop checks
could not start. Commit 4a3cb25 names the run as the design description
lists it, and ``signoff run signoff/im2c_fast.toml -D flow=build/fast
--only power,ir -j 1 --out build/fast/signoff-dev-power`` ran on the same
layout (below). Slack, electrical, rtl, bench, gatesim, mutants, coverage, drc and
goals had not ended when this record was written.

Power and drop
--------------

The sign-off measures power and drop in func_A only: the locked limits set
``[power] mode = "func_A"``, and the workload runs ``clk_core`` on
``clk_a``. The run with the corrected workload name passed both (29 min 35 s
for power, one job)::

  PASS  power        6 of 6 items passed, 1774 s
  PASS  ir           2 of 2 items passed, 2008 s
  figures: power_mw=56.454

``make fast-power-table FAST_SIGNOFF_DIR=build/fast/signoff-dev-power``
puts the grade beside release 2.1's recorded parts (run ``signoff-13``).
func_B is an estimate: every part but leakage scaled by the ratio of the
clk_core periods, and the drop by the total current.

.. list-table:: Workload power and static drop, SS
   :header-rows: 1

   * - Figure
     - Release 3.0, development layout
     - Release 2.1
   * - power, func_A
     - 56.45 mW (goal 63.0 mW)
     - 45.62 mW
   * - SRAMs, clock network, registers, logic
     - 34.13, 6.11, 6.57, 9.65 mW
     - 28.85, 4.39, 5.31, 7.06 mW
   * - leakage, within the above
     - 3.30 mW
     - 2.79 mW
   * - SRAM share, func_A
     - 60.5%
     - 63.2%
   * - power and SRAM share, func_B (estimate)
     - 38.73 mW, 58.7%
     - 37.05 mW, 62.3%
   * - worst drop, func_A: VDD, VSS
     - 0.83% (5.26 mV), 0.72% (4.55 mV)
     - passed, figure not recorded
   * - worst drop, func_B (estimate)
     - 0.57%
     - not recorded

Not run or not judged
---------------------

- The NLMS latency check binds its checker into ``im2c_nlms``, which the
  flat routed netlist does not have, so it runs on the grade's RTL as
  release 2.1's does; the routed netlist is tied to that RTL by the
  equivalence proofs.
- func_B power and drop are estimates, not measurements.
- ``make fast-sdc-unchanged`` passed (``same, 20 pairs``) on the DEFs of
  release 2.0 (rebuilt here for the ungated negative, byte-identical to
  ``12ea2afa...``) and release 2.1; release 1.0's DEF was not built in this
  working copy.
- ``fast-gated-registers`` reads release 2.1's routed DEF from
  ``FAST_REFERENCE_FLOW``; here it was given the kept copy of run
  ``compact-lp-01``, and it fails where none is built.
