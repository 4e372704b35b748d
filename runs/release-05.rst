release-05: release 2.1 from a clean checkout, and releases 1.0 to 2.0 rebuilt
================================================================================

Three fresh clones, each with an empty build folder, ran the release
targets:

- a clone of 7c7d696: ``make compact-lp`` and then ``make compact-lp-signoff
  THREADS=8 SIGNOFF_FLAGS=--record`` (sign-off run ``signoff-13``), whose
  make runs the views, the sign-off and ``make compact-lp-checks``;
- a second clone of 7c7d696, side by side with the first: ``make final``,
  ``make eco`` and ``make compact`` at four threads;
- a clone of 27131d9, the commit that adds ``signoff-13``'s recorded figures
  to ``runs/signoff.csv`` and changes nothing that the layout reads: ``make
  compact-lp``, ``make compact-lp-views`` and ``signoff run
  signoff/im2c_compact_lp.toml --release -j 8`` (``release-05``). It ran
  while the first clone's own checks were still running.

Layouts
-------

Release 2.1's DEF came out byte-identical to that of run ``compact-lp-01``
in both of its clones, and the three earlier releases' DEFs byte-identical
to those of ``final-07``, ``eco-02`` and ``compact-03``::

  2ffa677ac60214769bad6b949f48ce782aeaf65107736b5a0a2d0053c8a41585  build/compact_lp/final/im2c.def
  1beb2376e8c47f2fbabbf06fa762ad5d2e68fca18963a42902931e6417708eea  build/flow/final/im2c.def
  7c94d6ad93670a283382fbe7a5a4b445fff39b92a5ef7213fff8ba9ec9001d1a  build/eco/flow/final/im2c.def
  12ea2afaf27674cacfeac79c9001862ca0ef282f789dcf6469aed271fd19b053  build/compact/final/im2c.def

Release 2.1's layout took about 6 minutes from synthesis to the final stage
at eight threads.

Sign-off
--------

``signoff-13`` (``--record``)::

  PASS  slack        69 of 69 items passed, 790 s
  PASS  equiv        6 of 6 items passed, 2646 s
  PASS  rtl          7 of 7 items passed, 3717 s
  PASS  power        6 of 6 items passed, 3864 s
  PASS  ir           2 of 2 items passed, 4069 s
  PASS  bench        18 of 18 items passed, 4139 s
  PASS  drc          3 of 3 items passed, 4169 s
  PASS  gatesim      24 of 24 items passed, 4237 s
  PASS  mutants      2 of 2 items passed, 4379 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: ... synth_cells=47635 die_area_um2=25771 core_area_um2=24383 cell_area_um2=8096.4 wire_length_um=3.2024e+05 power_mw=45.616 period_ns=0.8138 setup_slack_ns=0.036455 hold_slack_ns=0.013639 ...
  SIGNOFF PASS im2c_compact_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals held: die area 25,771 um2 (at most 25,775), power 45.616 mW (at
most 55), cell area 8,096.4 um2 (at most 8,141.7). The mutant check caught
29 of 30 mutants (one proved equivalent, two set aside) and 19 of 20 in
control logic. Its survivors are number 99, the known one in the timing
loop, and number 22 in the core's test multiplexer, which only test mode
reaches and which the lockstep bench of release 2.1 catches (``make
compact-lp-mutants``).

``release-05`` (``--release``, clone of 27131d9)::

  PASS  slack        69 of 69 items passed, 1040 s
  PASS  bench        18 of 18 items passed, 3531 s
  PASS  mutants      2 of 2 items passed, 4776 s
  PASS  power        6 of 6 items passed, 4891 s
  PASS  rtl          7 of 7 items passed, 5008 s
  PASS  ir           2 of 2 items passed, 5072 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... cell_area_um2=8096.4 wire_length_um=3.2024e+05 power_mw=45.616 period_ns=0.8138 setup_slack_ns=0.036455 hold_slack_ns=0.013639 ...
  SIGNOFF PASS im2c_compact_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal ``signoff-13``'s. The ``rtl`` check passed in 5,008 s
against 3,717 s in ``signoff-13``; the run shared the machine with the own
checks of the first clone, and the release 2.0 build of the ungated
negative, for about its first hour.

Own checks
----------

``make compact-lp-checks`` ran in the same make as ``signoff-13``, so its
figures carry that run's name. Every check passed except two:

.. list-table::
   :header-rows: 1

   * - Check
     - Result in the clean clone
   * - clock report, func_A and func_B at SS and FF, with the SRAM gate item
     - insertion 354.6 ps (SS) and 222.1 ps (FF) in func_A, skew 40.0 and
       25.1 ps, port registers 24.9 and 13.3 ps from their mean; 16 of 16
       SRAM pins behind their own gates, at most 12.0 ps from their sibling
       registers; the 1 ps limits and the bypassed gate failed as they must
   * - clock gate report, with the SRAM gates
     - 563 gates met at SS and FF in func_A and func_B; the sixteen SRAM
       gates listed, enable setup 126.3 ps and hold 50.6 ps at worst
   * - floorplan and scan check, SLVT, self-tests
     - 28 and 3 passed; 4,686 of 53,287 instances SLVT (8.79%), all 862
       clock path cells SLVT; every self-test case failed as it must
   * - pin coordinates, all four edges against release 2.0's table
     - 7 passed; the pins moved on the west, north and clock edges each
       failed on that pin alone
   * - scan shift, 16 chains; stitch negatives
     - 16 of 16 chains passed; the cut chain, the longer chain 6 and the
       missing chain 15 failed as they must
   * - X check, NLMS latency
     - 492 cycles without X; at most 9 edges over the 12 runs; both
       negatives failed as they must
   * - timing models against flat timing; LEF pins
     - every judged group of the three modes at SS and FF within 5 ps
       (2.6 ps at worst); 233 pins and 368 shapes equal; the wrong models
       and abstracts failed
   * - equivalence of the routed netlist with the twice-patched RTL
     - equivalent; the negatives named or failed on the changed gate
       ``_070116_``
   * - switch simulation and clock stages
     - **failed** on the phase floor alone: 404 ps low at a register clock
       pin at SS, 405 ps at FF, no timing-check violation off the
       synchronizer first stages (pending, ``switch_sim_phase_floor``)
   * - release 2.0's ungated layout failing the SRAM gate items
     - **failed to run**: the clone had no release 2.0 layout
       (``build/compact/final holds no key``). Commit a962217 makes the
       check build release 2.0 first; run again in the same clone at that
       commit: release 2.0's layout was built (its DEF again 12ea2afa...), and its
       sixteen ungated SRAM clock pins failed both reports, as they must
