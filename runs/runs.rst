Runs
====

Each row is one run of the flow, rebuilt from the stage whose inputs had
changed, at the RTL of its day (``NLMS_TAPS`` = 12 up to ``final-01``, 8 from
``final-02``). Setup (WNS, TNS) is the worst in ``func_A`` at the slow corner
(SS); hold is the worst over the three modes at the fast corner (FF) once the
tree is built, and in ``func_A`` at SS with ideal clocks before it. After routing the parasitics are extracted.
Area is the cell area with the SRAMs (taps included, fillers not). A dash
marks a figure that the stage does not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - ``synth-01``
     - synthesis
     - -31 (estimate)
     - -
     - -
     - -
     - -
     - 16,605 (Liberty)
     - ``synth-01.rst``
   * - ``place-01``
     - detailed placement
     - -34.7
     - -193.8
     - -8.3
     - -
     - -
     - 17,905
     - ``place-01.rst``
   * - ``place-02``
     - detailed placement
     - -2.7
     - -3.0
     - -5.1
     - -
     - -
     - 17,997
     - ``place-01.rst``
   * - ``place-03``
     - detailed placement
     - -28.0
     - -115.8
     - -4.2
     - -
     - -
     - 18,134
     - ``place-03.rst``

   * - ``place-04``
     - detailed placement
     - -95.9
     - -2,492.7
     - -6.0
     - -
     - -
     - 18,121
     - ``synth-02.rst``
   * - ``cts-01``
     - clock tree
     - +9.1
     - 0
     - +25.4 (SS)
     - -
     - -
     - 18,275
     - ``cts-01.rst``
   * - ``cts-02``
     - clock tree
     - +16.8
     - 0
     - +7.4 (FF)
     - -
     - -
     - 18,268
     - ``cts-01.rst``
   * - ``route-01``
     - fill (stopped)
     - +7.8 (flow)
     - 0
     - +12.9 (flow)
     - 0
     - 0
     - -
     - ``route-01.rst``
   * - ``route-02``
     - routed, filled
     - +17.6
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - not kept
     - ``cts-01.rst``
   * - ``final-01``
     - final DEF, GDS, netlist
     - +4.6
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 18,315
     - ``final-01.rst``
   * - ``final-02``
     - final DEF, GDS, netlist
     - +27.7
     - 0
     - -6.9 (FF)
     - 0
     - 0
     - 16,980
     - ``final-02.rst``
   * - ``final-03``
     - final DEF, GDS, netlist
     - +29.2
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 17,007
     - ``final-02.rst``
   * - ``final-04``
     - final DEF, GDS, netlist
     - +20.3
     - 0
     - +9.6 (FF)
     - 0
     - 0
     - 16,820
     - ``final-04.rst``
   * - ``final-05``
     - final DEF, GDS, netlist
     - +33.2
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 16,668
     - ``final-06.rst``
   * - ``final-06``
     - final DEF, GDS, netlist
     - +30.8
     - 0
     - +10.6 (FF)
     - 1
     - 0
     - 16,682
     - ``final-06.rst``
   * - ``clock-01``
     - final DEF, GDS, netlist
     - +28.4
     - 0
     - +7.7 (FF)
     - not noted
     - not noted
     - 16,672
     - ``clock-01.rst``
   * - ``clock-02``
     - final DEF, GDS, netlist
     - +22.5
     - 0
     - +1.6 (FF)
     - not noted
     - not noted
     - 16,944
     - ``clock-02.rst``
   * - ``clock-03``
     - final DEF, GDS, netlist
     - +28.6
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 16,685
     - ``clock-03.rst``
   * - ``gating-01``
     - final DEF, GDS, netlist
     - +31.2
     - 0
     - +6.7 (FF)
     - 6
     - 0
     - 16,720
     - ``gating-01.rst``
   * - ``final-07``
     - final DEF, GDS, netlist
     - +21.8
     - 0
     - +4.5 (FF)
     - 1
     - 0
     - 16,844
     - ``final-07.rst``

``route-01`` stopped before its timing reports; its figures are the router's
repair summary against the flow's constraints. ``cts-01`` stopped after its
first timing report (``func_A`` at SS), on the unread APB inputs that
``check_setup`` lists once the port delays refer to a register clock pin; the
report now lists those apart. The database of ``route-02`` was replaced by
the next run before its area was noted. The routing figures of ``clock-01``
and ``clock-02`` were not kept before the next run replaced their databases.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Verdict
     - Record
   * - ``signoff-01``
     - ``final-04``
     - all
     - FAIL: structure, crossings, record; 26 passed, setup +28.3 ps, hold
       +7.9 ps
     - ``signoff-01.rst``
   * - ``signoff-02``
     - ``final-04``
     - structure, crossings
     - PARTIAL: both passed once the allowed inputs and the crossings were
       listed
     - ``signoff-01.rst``
   * - ``signoff-03``
     - ``final-06``
     - all, with ``--record``
     - PASS: 28 passed, setup +34.0 ps, hold +10.7 ps, drop 1.63%
     - ``signoff-03.rst``
   * - ``signoff-04``
     - rebuilt ``final-06`` (clean checkout of f68a172)
     - ``make signoff``: all, and the project's own checks
     - PASS from the sign-off command: 29 passed, setup +34.0 ps, hold
       +10.7 ps; own checks fail on ``switch_sim`` and its negative
     - ``signoff-04.rst``
   * - ``signoff-05``
     - ``final-07`` (clean checkout of e725318)
     - ``make signoff`` with ``--record``: all, and the project's own checks
     - PASS from the sign-off command: 28 passed, setup +28.2 ps, hold
       +4.4 ps, drop 1.79%; own checks fail on ``switch_sim`` (pending),
       ``equiv-negative``, ``compare-views`` and its negative
     - ``signoff-05.rst``
   * - ``signoff-06``
     - ``final-07`` (clean checkout of 2e5ef36)
     - ``make signoff`` with ``--record``: all, and the project's own checks
     - PASS from the sign-off command: 28 passed, figures as ``signoff-05``;
       own checks fail on ``switch_sim`` (pending) and ``compare-views``
     - ``signoff-06.rst``
   * - ``release-01``
     - ``final-07`` (same checkout)
     - all, with ``--release``
     - PASS: 29 passed, record within its bars
     - ``signoff-06.rst``

   * - ``signoff-07``
     - ``final-07`` (fresh checkout of 266c2cc)
     - ``make signoff`` with ``--record``: all, and the project's own checks
     - PASS from the sign-off command: 28 passed, figures as ``signoff-05``;
       own checks fail on ``switch_sim`` and ``compare-views`` (both pending)
     - ``signoff-07.rst``
   * - ``signoff-08``
     - ``final-07`` (fresh clone of 85374f8)
     - ``make signoff`` with ``--record``: all, and the project's own checks
     - PASS from the sign-off command: 28 passed, figures as ``signoff-05``;
       own checks fail on ``switch_sim`` and ``compare-views`` (both pending)
     - ``eco-01.rst``
   * - ``eco-03``
     - ECO 1.1 on ``final-07`` (same checkout)
     - ``make eco-signoff`` with ``--record``: all of ``im2c_eco.toml``, and
       the project's own checks of the ECO layout
     - PASS from the sign-off command: 29 passed, ``frozen`` and ``goals``
       among them, setup +28.2 ps, hold +5.3 ps; own checks fail on the
       switch simulation (pending) and ``equiv-layout-rtl-negative`` (listed
       miss)
     - ``eco-01.rst``
   * - ``release-02``
     - ECO 1.1 (same checkout)
     - all of ``im2c_eco.toml``, with ``--release``
     - PASS: 30 passed, record within its bars, goals met
     - ``eco-01.rst``
   * - ``rtlcheck-01``
     - ``compact-03``, the kept folders of both ``release-04`` attempts
     - ``rtl``, read from the kept folders and logs; nothing run
     - the first attempt's FAIL is the written reading's: its search for
       register partners ran out of its fixed time on a loaded machine and
       left the 320 ``square_partial`` bits unpaired; a fault of the
       command, ``patience`` unchanged
     - ``rtlcheck-01.rst``

ECO runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - What ran
     - Result
     - Record
   * - ``eco-01``
     - routed database of ``final-07``
     - ``make eco`` (8 threads), the sign-off of ``im2c_eco.toml`` with
       ``--record``, the views and their checks
     - 358 cells added, 185 removed, 65 resized, 160 moved; 28 passed,
       ``frozen`` failed on a hand-kept list and passed alone with the
       generated table
     - ``eco-01.rst``
   * - ``eco-02``
     - routed database of ``final-07`` (fresh checkout of 266c2cc)
     - ``make eco`` (8 threads) and every own check of the ECO layout
     - the same layout as ``eco-01``; every own check passes except the
       switch simulation (pending phase floor, 405 ps)
     - ``eco-02.rst``
   * - ``equiv-01``
     - routed ECO DEF of ``eco-03``; routed netlist of the compact derivative
     - the routed netlist's proof against the patched RTL and its negative,
       with each scan flop written as a plain flop behind a multiplexer
     - both proofs pass (41 s, 37 s); both negatives name the changed gate
       (995 s, 911 s)
     - ``equiv-01.rst``

View checks
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Checks
     - Result
     - Record
   * - ``views-01``
     - ``final-06``
     - timing models of the three modes at SS and FF against flat timing,
       abstract pins against the routed DEF
     - pass: every judged port group within 2.9 ps (tolerance 5 ps) and 233
       pins equal. The wrong models and the edited abstracts failed.
     - ``views-01.rst``
   * - ``views-02``
     - ``final-07``
     - as ``views-01``, judged in the layout tool's timer
     - fail: RX in hold at SS 5.3 to 5.5 ps over the 5 ps tolerance (listed
       miss); every other group within 1.9 ps, 233 pins equal
     - ``views-02.rst``

Derivative runs
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Result
     - Record
   * - ``compact-01``
     - first placement and global route of ``im2c_compact``
     - placed setup +5.7 ps with the placement's setup repair (-54.8 ps
       without), no global-route overflow; placed drop estimate 1.8 and
       1.45 times release 1.0's, so M5 straps every 2.7 um
     - ``compact-01.rst``
   * - ``compact-02``, ``signoff-09``
     - first routed derivative, M7 straps 0.8 um wide, trim INVx4
     - sign-off failed ``drc`` (M7 maximum width) and read +0.17 ps of hold
       in shift at FF; drop 1.64% and 1.72%; trim resized to INVx8
     - ``compact-02.rst``
   * - ``compact-03``, ``signoff-10``
     - M5 and M7 every 2.7 um, trim INVx8, ``route_eco``
     - SIGNOFF PASS (28 passed, recorded, working build): setup +27.4 ps,
       hold +7.7 ps, drop 0.97% and 0.73%, 98.23 mW; ``release-03`` in a
       fresh clone of 3c15c07: SIGNOFF PASS with ``--release``, 29 passed
     - ``compact-03.rst``
   * - ``signoff-11``, ``signoff-12``, ``release-04``
     - fresh clones of b832070: release 1.0 (``make signoff``, ``make eco``)
       and the derivative (``make compact-signoff``, then ``--release``)
     - the three DEFs byte-identical to ``final-07``, ``eco-02`` and
       ``compact-03``; SIGNOFF PASS on both recorded runs with the figures
       unchanged; every own check of the derivative passed except the switch
       simulation (405 ps); release 1.0's two pending items as before
     - ``release-04.rst``
   * - ``compact-lp-01``
     - release 2.1's first layouts: SRAM gates, clock switch held, shift
       trees balanced four ways
     - SS insertion 422.3 ps with the switch free, 354.6 ps held; shift
       hold before the last repair -1.2 to +11.8 ps, 357 to 783 buffers;
       the release layout +29.9 ps setup (flow), -0.5 ps and 634 buffers,
       16,667 um2
     - ``compact-lp-01.rst``
   * - ``signoff-13``, ``release-05``
     - fresh clones of 7c7d696 (release 2.1, ``make compact-lp-signoff``)
       and of 27131d9 (``--release``); a third of 7c7d696 rebuilt releases
       1.0, 1.1 and 2.0
     - the layout byte-identical to ``compact-lp-01``; SIGNOFF PASS
       (28 passed, recorded): setup +36.5 ps, hold +13.6 ps, 45.62 mW,
       8,096.4 um2 of cells; ``release-05`` SIGNOFF PASS with ``--release`` (29 passed); every own
       check but the switch simulation (404 ps) passed; the three earlier DEFs byte
       for byte
     - ``release-05.rst``
   * - ``fast-01``
     - release 3.0's first placement (first at 678.2 ps, which the early
       sign-off failed against 0.6781 ns, then at 678.1 ps), its first tree,
       global routes and one route
     - placed setup -2.0 ps on one endpoint (release 2.1's placement would
       miss on 1,319); SLVT 14.4%, 7,864.6 um2 of cells; early sign-off
       passed; after the tree +7.1 ps but insertion 390.6 ps over 380 ps;
       one M4 gcell over in global route, +1.5 ps; routed once, +4.4 ps
       setup and +3.4 ps shift hold in the flow's extraction, no DRC
     - ``fast-01.rst``
   * - ``sync-01``
     - synchronizer resolution time at SS: release 2.1 placed and routed at
       813.8 ps, then the grade's first placements
     - shortest 663.1 ps routed at 813.8 ps (``u_status_cdc.u_ack_sync``);
       395.6 ps on the grade's 678.2 ps placement, where the configuration
       update's pair was split 51 um, and 516.2 ps at 678.1 ps; no MTBF
       (no documented time constant)
     - ``sync-01.rst``
   * - ``fast-bench-01``
     - the sign-off's lock, design and bench checks of the grade on release
       2.1's sources at 0.6781 ns, before and with the testbench patch
     - before: bench FAIL on the 407 ps width rule (case F1); with the
       patch: 18 of 18 bench items, 4 and 8 cycles a sample, RX latency 2
     - ``fast-bench-01.rst``
   * - ``sync-02``
     - the synchronizer table's negatives on release 1.0's placement: a
       spare flop pair that no RTL names, and a pair false-pathed by a
       prelude
     - each failed on its own message alone (36 s and 72 s); the first
       negative failed as in ``sync-01``
     - ``sync-02.rst``
   * - ``ci-01``
     - ``.ci/run`` in a fresh clone of e07a9a1 on four cores, with the
       grade's mutants beside release 1.1's bench
     - passed in 6,972 s; the mutants 3,163 s on three jobs beside 1,164 s
       of release 1.1's bench (1.09 cores); about 66 min estimated on eight
       cores, against 58 min before
     - ``ci-01.rst``
   * - ``fast-checks-01``
     - the grade's own checks (``make fast-views``, ``make fast-checks``,
       ``make fast-trim-sizes``) and one sign-off on a development layout
       of the grade at 6e0f84a, func_A setup -2.7 ps in the flow
     - every check read clk_a at 678.1 ps; passed but the switch
       simulation (337 ps against the 339 ps floor); insertion 356.8 ps,
       skew 52.0 ps; equivalent; models within 2.3 ps; trim INVx5 best by
       0.2 ps; sign-off: see the record
     - ``fast-checks-01.rst``
   * - ``fast-02``
     - release 3.0 closed at 678.1 ps: the tree without the switch's root
       buffers and with the SRAM gates' parents sized up, each
       synchronizer together on one leaf, no flow bound on ``scan_en`` into
       the APB-side registers; route and last repair
     - flow: +0.3 ps setup (a scan input) and +14.5 ps hold after the last
       repair, no overflow, no DRC; insertion 323.1 ps (SS), skew 30.3 ps;
       synchronizers at least 526.3 ps; 886 shift hold buffers; trim stays
       INVx8; byte for byte in a fresh clone
     - ``fast-02.rst``
   * - ``signoff-14``
     - sign-off of release 3.0 with ``--record`` in a fresh clone of
       fd32fb3, after the power workload's name was corrected
     - SIGNOFF PASS (28 passed): setup +11.3 ps, hold +13.5 ps, 56.76 mW,
       8,395.8 um2 of cells, drop 0.79% and 0.74%
     - ``signoff-14.rst``
   * - ``fast-checks-02``
     - the grade's own checks on the release layout (``fast-02``) in a fresh
       clone of b1fdde3
     - every check passed but the switch simulation (336 ps at SS and
       338 ps at FF against 339 ps); insertion 323.1 ps, skew 30.3 ps;
       equivalent; models within 2.2 ps; SLVT 17.47%; 56.76 mW in func_A,
       func_B estimated at 38.95 mW
     - ``fast-checks-02.rst``
   * - ``release-06``
     - sign-off of release 3.0 with ``--release`` in a fresh clone of e90d20c
       with an empty build folder
     - the layout byte for byte; SIGNOFF PASS (29 passed, the record among
       them), figures equal to ``signoff-14``'s
     - ``release-06.rst``
   * - ``ci-02``
     - ``.ci/run`` in a fresh clone of d84521b on eight cores, empty ``HOME``
     - passed in 2,987 s; the grade's mutants 1,063 s beside release 1.1's
       bench
     - ``ci-02.rst``
   * - ``fast31-01``
     - release 3.1's first layout: release 3.0's flow on the mended sources
     - routed +13.5 ps; the last repair added hold buffers behind eight scan
       inputs and left -15.0 ps in func_A at SS
     - ``fast31-01.rst``
   * - ``fast31-02``
     - as ``fast31-01`` with every port out of the last repair
     - +12.3 ps after the last repair; the sign-off's timing checks passed
       with +18.1 ps of setup, but shift hold fell to +6.0 ps on an APB
       input
     - ``fast31-01.rst``
   * - ``fast31-03``
     - as ``fast31-02`` with the APB ports kept in the last repair
     - +12.4 ps setup and +14.5 ps hold after the last repair, 662 hold
       buffers; insertion 316.8 ps (SS), skew 27.3 ps; byte for byte in
       fresh clones
     - ``fast31-01.rst``
   * - ``fast31-checks-01``
     - release 3.1's own checks on ``fast31-03``
     - every check passed but the switch simulation (338 ps at SS and FF
       against 339 ps); equivalent to release 3.1's RTL; models within
       2.6 ps; SLVT 16.89%; 56.69 mW in func_A
     - ``fast31-checks-01.rst``
   * - ``signoff-15``, ``signoff-16``
     - sign-off of release 3.1 with ``--record`` in fresh clones of c9f617d
       and 1fb43a2
     - ``signoff-15`` failed ``design`` on 13 bench runs; ``signoff-16``:
       SIGNOFF PASS (28 passed), setup +18.1 ps, hold +11.9 ps, 56.69 mW,
       8,356.1 um2 of cells, drop 0.84% and 0.80%
     - ``signoff-16.rst``
   * - ``ci-03``
     - ``.ci/run`` in a fresh clone of 1fb43a2 on six cores beside a
       sign-off, empty ``HOME``
     - passed in 2,743 s, the handshake reset test and its negatives in
       ``ci-fast``
     - ``ci-03.rst``
   * - ``release-07``
     - sign-off of release 3.1 with ``--release`` in a fresh clone of cf71d99
       with an empty build folder
     - the layout byte for byte; SIGNOFF PASS (29 passed, record 20 of 20),
       figures equal to ``signoff-16``'s
     - ``release-07.rst``
   * - ``fast31-checks-02``
     - release 3.1's own checks in a fresh clone of cf71d99, releases 2.0
       to 3.1 rebuilt there
     - the four DEFs byte for byte; every figure and verdict as in
       ``fast31-checks-01``, the switch simulation at 338 ps against 339 ps
     - ``fast31-checks-02.rst``
