Run fast31-checks-01: release 3.1's own checks
===============================================

``make fast31-views`` and ``make -k fast31-checks`` (``THREADS=4``,
``FAST_CHECK_JOBS=2``) in the working tree, on the layout of run
``fast31-03`` (DEF sha256 f880b14e…, which fresh clones of c9f617d and
1fb43a2 rebuilt byte for byte for ``signoff-15`` and ``signoff-16``). The
tree's flow and check files were those of c9f617d, and its testbench patch
had the three cases of ``reset_handshake`` but not yet ``+then``. The two
checks that read the testbench's runs, the NLMS latency and the X check,
were run again on the sources of f405285 (``+then``, twelve runs). The power
table read ``signoff-15``'s report, after the table took its headings from
the release (b65a87c). Release 3.0 (``fast-checks-02``) is the comparison.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 3.1
     - Release 3.0
   * - equivalence of the routed netlist with release 3.1's RTL, and the
       synthesized and placed netlists, with negatives
     - EQUIVALENT at each step; the negatives failed
     - the same, with release 3.0's RTL
   * - timing models against flat timing, 3 modes at SS and FF
     - 14 judged group checks each, within 2.6 ps (``rx_out`` and
       ``scan_out`` setup, func_A, SS)
     - within 2.2 ps
   * - ``clk_core`` insertion, func_A and func_B, SS / FF
     - 316.8 / 200.3 ps and 313.8 ps at SS; skew 27.3 / 20.6 ps; port
       registers within 8.4 / 5.5 ps of their mean
     - 323.1 / 204.2 ps; 30.3 / 24.9 ps; 13.1 / 10.3 ps
   * - SRAM clock pins behind their own gate
     - 16 of 16, at most 9.3 ps from the registers at SS
     - 16 of 16, at most 8.8 ps
   * - register bits behind a gate (``fast31-gated-registers``)
     - 6,640 of 8,294 (80.1%) behind 545 gates
     - the same
   * - switch simulation at 0.6781 ns, 339 ps floor, 4 seeds at SS and FF
     - **0 of 8 runs passed**, each on the floor alone: 338 ps at SS (the
       switch output high, a register clock pin low) and at FF (the switch
       output low); no sequence line and no timing-check violation off the
       synchronizer first stages; the cut interlock failed 3 of 3 runs;
       first correct output 5 to 13 cycles after a switch
     - 336 ps at SS, 338 ps at FF
   * - ``clock_stages`` on the routed tree
     - distortion -2.03 to +3.52 ps at SS, -0.32 to +2.22 ps at FF
     - -2.50 to +2.26 ps, -0.60 to +3.87 ps
   * - NLMS latency on release 3.1's sources, twelve runs, with its negative
     - at most 9 cycles; 17 edges fired the assertion and the checker, 16
       did not
     - at most 9
   * - X check, with its negative
     - 492 ``clk_core`` cycles, pass; fails without a reset
     - pass
   * - scan shift through every chain, with its negatives
     - 16 of 16 chains passed; chain 7 failed alone on the cut chain, and
       the longer chain 6 and the missing chain 15 failed
     - pass
   * - floorplan, pin coordinates against release 2.0's table, LEF pins,
       SLVT, with their negatives and self-tests
     - pass (28 floorplan and 7 pin-coordinate items; 233 LEF pins); SLVT
       16.89% of instances, every clock path cell SLVT; the self-tests and
       the five bad abstracts failed as they must
     - pass; 17.47%
   * - pin edges, SRAM gates and ungated negatives of release 2.1
     - each failed on its bad input
     - the same
   * - hand-off constraints set ``clk_a`` to 678.1 ps, and every session
       read it (``fast31-handoff-sdc``, ``fast31-period-check``, with
       negatives)
     - pass
     - pass
   * - power table (``fast31-power-table``)
     - 56.69 mW in func_A, the SRAMs 60.2% of it; func_B estimated at
       38.89 mW; drop 0.84% (func_B estimated at 0.58%)
     - 56.76 mW, 60.1%

``make fast31-checks`` ended with an error for two reasons, as it must: the
switch simulation misses the floor, and the power table had no sign-off
report in the working tree's build folder at that time. The table was made
afterwards from ``signoff-15``'s report, as above.
