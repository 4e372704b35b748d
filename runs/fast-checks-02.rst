Run fast-checks-02: the grade's own checks on the release layout
================================================================

A fresh clone of b1fdde3 took the grade's build folder of the ``signoff-14``
clone (every stage's key matched, so ``make fast-final`` rebuilt nothing and
the DEF is ``fast-02``'s, sha256 37cd049e…) and ran ``make fast-views`` and
``make -k fast-checks``, with release 2.0's and 2.1's routed layouts from
the fresh clone of a893b4f that rebuilt them byte for byte
(``FAST_UNGATED_FLOW``, ``FAST_REFERENCE_FLOW``). The checks took 3,170 s
beside the release sign-off. ``make fast-power-table`` was run again with
``FAST_SIGNOFF_DIR`` on ``signoff-14``'s report, since the clone held no
sign-off of its own. Release 2.1's figures are from ``signoff-13`` and its
own checks.

``fast-checks`` ended in error on two targets: the switch simulation, which
misses the floor (below), and the power table, for want of a sign-off report
in that clone. Every other check and negative passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 3.0
     - Release 2.1
   * - clock report, func_A and func_B at SS and FF
     - insertion 323.1 / 204.2 ps (func_A), 320.6 / 202.4 ps (func_B), skew
       30.3 / 24.9 ps, port registers within 13.1 / 10.3 ps; 16 of 16 SRAM
       clock pins behind their own gate, at most 8.8 ps from their sibling
       registers; the 1 ps limits, the bypassed gate and release 2.0's
       sixteen ungated pins failed as they must
     - 354.6 / 222.1 ps, 40.0 / 25.1 ps, 24.9 / 13.3 ps; 12.0 ps
   * - clock gate report
     - 563 gates in both modes at SS and FF; worst enable setup 30.7 ps
       (``u_capture.banks[0]``'s SRAM gate, func_A at SS), worst hold 40.1 ps
     - 126.3 ps setup
   * - register bits behind a gate (``fast-gated-registers``)
     - 6,640 of 8,294 (80.1%) behind 545 gates
     - the same
   * - switch simulation at 0.6781 ns, 339 ps floor, 4 seeds at SS and FF
     - **0 of 8 runs passed**, each on the floor alone: a register clock pin
       low for 336 ps at SS and 338 ps at FF (the switch output 339/339 ps);
       no sequence line and no timing-check violation off the synchronizer
       first stages; the cut interlock failed 3 of 3 runs, 18 phases cut
       short; first correct output 5 to 13 cycles after a switch
     - 404 ps against 407 ps
   * - NLMS latency on the grade's sources at 0.6781 ns, with its negative
     - at most 9 cycles over the twelve runs; 17 edges fired the assertion
       and the checker, 16 did not
     - at most 9
   * - equivalence of the routed netlist with the patched RTL, with
       negatives
     - equivalent (layout, RTL, and routed against RTL, exit 0); the gate
       mutant ``_066704_`` gave NOT-EQUIVALENT against the synthesized
       netlist and no proof (exit 2) against the RTL
     - the same
   * - timing models against flat timing, every mode at SS and FF; LEF pins
     - 14 judged group checks each, within 2.2 ps (``rx_out`` setup, func_A
       at FF); pins and shapes equal; the wrong models and abstracts failed
     - within 2.6 ps
   * - hand-off constraints and the period in every session
     - each mode's SDC sets ``clk_a`` to 678.1 ps; twelve sessions read
       678.1 ps; release 2.1's file, a slower clock and a missing log
       failed
     - -
   * - floorplan, scan and SLVT, with self-tests
     - 28 and 3 passed; SLVT 9,871 of 56,501 instances (17.47%), all 1,024
       clock path cells SLVT; 35 and 3 self-test cases as expected
     - 8.79%
   * - X check, scan shift, stitch negatives
     - no X; 16 of 16 chains (8,265 scan flops); the cut chain 7 failed alone
     - the same
   * - pin coordinates on all four edges, with moved pins
     - 7 passed; ``tx_i[9]``, ``apb_paddr[3]`` and ``clk_b`` each failed
       alone
     - the same

The timing models' comparison reads ``scan_in[9]`` setup in func_A at SS
as -1.6 ps in flat timing on the layout's own SPEF (-0.3 ps through the
model), where the sign-off's extraction reads +11.3 ps on the same path. It
is a scan input that only func_A's port budget times, behind the hold
buffers that shift needs.

``make fast-power-table FAST_SIGNOFF_DIR=...``::

  figure                                      release 3.0  release 2.1
  workload power, func_A (mW)                       56.76        45.62
    SRAMs (mW)                                      34.13        28.85
    clock network (mW)                               6.49         4.39
    registers (mW)                                   6.94         5.31
    logic (mW)                                       9.20         7.06
    leakage, within the above (mW)                   3.33         2.79
  SRAM share, func_A (%)                             60.1         63.2
  power, func_B, estimate (mW)                      38.95        37.05
    SRAMs, func_B, estimate (mW)                    22.75        23.08
  SRAM share, func_B, estimate (%)                   58.4         62.3
  worst static drop, func_A (%)                      0.79 not recorded
  worst static drop, func_B, estimate (%)            0.54 not recorded

The func_B figures are estimates: the sign-off measures power and drop in
func_A alone, the mode of the locked power table, on a workload that runs
on ``clk_a``. The table scales every part but leakage with the
``clk_core`` rate. Release 2.1's drop is 0.70% and 0.57% (VDD, VSS), from
its integration notes.
