Run eco-01: ECO 1.1 on the routed database of release 1.0
==========================================================

Release 1.1 adds a firmware clear of the ``OVERRUN`` counts and places each
signal port's buffer beside its pin, as an ECO on the routed database that
``make final`` writes for release 1.0. ``make eco`` (commit 6ae31b6 and the
frozen-table fix after it, 8 threads) applied ``eco/rtl.patch`` to a copy,
synthesized it with the released script, and changed the released database
in place. The released ``rtl/``, ``tb/``, ``flow/`` and ``constraints/`` are
untouched, and a fresh clone of ac449ac with an empty build folder rebuilt
release 1.0 with ``make signoff`` at its recorded figures (SIGNOFF PASS, 29
passed; own checks fail only on ``switch_sim`` and ``compare-views``, as in
``signoff-06``).

What changed
------------

The changed endpoints were found by simulating both synthesis netlists from
the same random words at the registers and ports, and proving by SAT every
endpoint of the three changed modules. Random words alone missed 51
endpoints that differ only on a write to ``OVERRUN`` (``pready``, the APB
state, the request bank, ``wait_count``); the proof found them. Every
released net reused in a copied cone was proved equal too, and the edit was
rebuilt until none failed (seven rounds)::

  eco_cones: 132 changed endpoints, 5 added registers, 0 added gates, 251 copied cells, 149 reused cells
  eco edit: 256 cells added, 185 removed, 5 flops and 0 clock gates new
  eco ports: 213 port buffers moved beside their pins, 13 unread inputs without one, 1 with other loads than one buffer left in place (test_mode)
  eco ports: largest buffer distance from its pin 3.67 um (rx_in_q[0]), median 2.41 um
  eco repair: 41 design, 58 setup and 3 hold cells added
  eco cells: 358 added, 185 removed, 65 resized, 160 moved; 1094 nets routed again

The five new flops are SDFH scan flops on existing clock leaves, each
stitched in front of its nearest neighbour's successor on a chain of its own
clock (``stitch.txt``: chain 6 of ``clk_core`` one flop longer, chain 7 of
``clk_core`` and chain 15 of ``pclk`` two, at 516, 516 and 568; this record
first named chains 12 to 14 as well, whose lengths are those of release
1.0). The one
new bit behind a clock gate, ``hold_clear_sequence``, joins the released
gate of the snapshot bank, so no gate is added. Repair held every unchanged
cell and net, so only new cells and port buffers were sized; one scan-enable
buffer (``rebuffer4662``) moved by 0.16 um and is listed in the frozen table.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release 1.0 (``signoff-06``)
     - release 1.1 (``eco-01``)
   * - setup, worst (func_A at SS)
     - +28.2 ps
     - +28.2 ps
   * - setup func_B SS, shift SS
     - as recorded
     - +209.1 ps, +366.2 ps
   * - hold, worst (shift at FF)
     - +4.4 ps
     - +5.3 ps
   * - hold func_A/func_B at FF
     - +13.8 ps
     - +13.8 ps
   * - power on the workload (func_A, SS)
     - 98.65 mW
     - 98.68 mW
   * - static drop, worst rail
     - 1.79%
     - 1.79%
   * - clock skew, port-register skew
     - as recorded
     - 18.8 ps, 8.9 ps
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 358, 185, 65, 160; 1,253 (goals 800, 600, 400, 400, 3,000)
   * - models' RX in hold against flat timing, SS
     - +5.3 ps (func_A), +5.5 ps (shift): miss
     - -1.2 ps: pass, every group of every mode and corner within 5 ps
   * - ``rx_out_valid`` asynchronous clear from ``core_rst_n``
     - 569.5 ps SS, 284.3 ps FF (``views-02``)
     - 655.5 ps SS, 323.4 ps FF

Sign-off of ``signoff/im2c_eco.toml`` on this database
(``signoff run --record``): 28 passed, among them equivalence with the
patched synthesis, rtl, gatesim, bench (12 runs), mutants, slack in every
mode at SS, TT and FF, electrical, clocks, crossings, drc, lvs, power, ir and
the goals; ``frozen`` failed because the hand-kept except list named cells
that the run did not change, which the table written by
``scripts/eco_frozen.py`` replaces (``make eco-frozen``; checked alone with
``--only frozen`` afterwards: PASS, 7 of 7 items). ``runs/signoff.csv``
holds the recorded rows of ``im2c_eco``. No single whole run with the
corrected table has been made yet, so release 1.1 has no SIGNOFF PASS.

Own checks on the ECO database: views written from it, ``compare-views``
passed in all six runs with its negative, and ``check-lef-pins`` with its
negative (``make eco-views eco-views-checks``). The test ``overrun_clear``
and the 19 mutants of the new logic are in ``eco/README.rst``.

What failed or went unchecked
-----------------------------

- ``make eco-checks`` was run on an earlier ECO database (before the SAT
  proof of the changed endpoints, whose netlist failed gatesim, equiv and
  rtl in a sign-off of its own), not on this one. There the floorplan and
  scan check, SLVT (8.45%), X check, scan shift through all 16 chains at the
  lengths of ``stitch.txt``, NLMS latency (9 cycles), clock report (func_A
  insertion 317.7 ps SS and 197.5 ps FF, skew 33.7 and 22.6 ps), clock gate
  report and compare-views passed, the switch simulation stayed at the
  pending 405 ps, and the layout proof of eqcheck stopped on the clock of
  ``u_status_cdc.hold_rx_count[9]``, which the ECO keeps on its released
  gate while the new synthesis puts it behind another gate with the same
  enable. None of these has been run on this database; the sign-off's equiv,
  rtl and gatesim checks passed on it.
- The ECO's sign-off was not run from a clean checkout, and
  ``signoff run --release`` on ``signoff/im2c_eco.toml`` was not run. Release
  1.1 is therefore not released.
- The phase floor stays pending at 405 ps; the switch simulation was not run
  on the ECO netlist.
- E1 is met by ordering (the answer waits for the first snapshot with the
  expected bit) rather than by filtering the copy's load, which the plan
  asks for; the copy's 32 bits keep their released gates. The zero-delay
  simulation cannot show the original fault with both clocks running.

From a clean checkout: runs signoff-08, eco-03 and release-02
--------------------------------------------------------------

A fresh clone of commit 85374f8 with an empty build folder ran, one after
the other:

- ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (``signoff-08``,
  04:07 to 06:10): release 1.0 rebuilt, ``SIGNOFF PASS im2c: 28 passed``,
  the figures of ``signoff-06``; the own checks failed only on
  ``switch_sim`` and ``compare-views``, the two pending items of release
  1.0.
- ``make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record`` (``eco-03``, from
  05:11): ``make eco`` gave a DEF equal byte for byte to that of ``eco-02``,
  and the sign-off gave ``SIGNOFF PASS im2c_eco: 29 passed; not
  applicable: antenna, rebuilt, levels, faults, record``, with ``frozen``
  (7 of 7, 345 placement and 5 clock-tree changes allowed by the generated
  table) and ``goals`` (9 of 9) among the passes. Then ``make eco-checks``, four checks side by side, ran to 07:25.
  Every check and negative passed except two: the switch simulation, at
  the pending phase floor (0 of 8 runs, 401 ps in whole ps over the 7,722
  sinks), and ``equiv-layout-rtl-negative``, which ended with no answer
  after 1,109 s and named no suspect (a listed miss, see
  ``tools/README.rst``). The routed ECO netlist was proved equal to the
  patched RTL (exit 0 in 40 s), and the chained proofs through the patched
  synthesis passed (6 s and 38 s) with their negatives; ``compare-views``
  passed in all six runs; scan shift passed on all 16 chains at the lengths
  of ``stitch.txt``; the clock and clock gate reports, the X check, the
  floorplan, scan and SLVT checks, NLMS latency, the abstract's pins and the
  pin order table passed, each negative failing as it must. ``make
  eco-signoff`` therefore exited with an error.
- ``signoff run signoff/im2c_eco.toml --release -j 8`` (``release-02``,
  06:45 to 08:13, started again once the recording run had left its
  folder): ``SIGNOFF PASS im2c_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults``, the record's 20 items within their bars and
  the goals at 358 cells added, 185 removed, 65 resized, 160 moved and
  1,253 nets rerouted.

``--record`` left ``runs/signoff.csv`` as committed in both sign-offs, so
the ECO's figures equal those of ``eco-01``.

.. list-table:: Before and after: release 1.0 (``signoff-08``) and release 1.1 (``release-02``), from the sign-off reports
   :header-rows: 1

   * - Figure (sign-off)
     - release 1.0
     - release 1.1
   * - setup, func_A at SS
     - +28.2 ps
     - +28.2 ps
   * - setup, func_A at TT
     - +226.2 ps
     - +222.7 ps
   * - setup, func_A at FF
     - +264.8 ps
     - +265.4 ps
   * - setup, func_B at SS
     - +231.7 ps
     - +209.1 ps
   * - setup, func_B at TT
     - +429.7 ps
     - +417.0 ps
   * - setup, func_B at FF
     - +468.2 ps
     - +468.9 ps
   * - setup, shift at SS
     - +366.2 ps
     - +366.2 ps
   * - setup, shift at TT
     - +481.3 ps
     - +481.3 ps
   * - setup, shift at FF
     - +543.5 ps
     - +543.5 ps
   * - hold, func_A at SS
     - +32.8 ps
     - +32.8 ps
   * - hold, func_A at TT
     - +21.0 ps
     - +21.0 ps
   * - hold, func_A at FF
     - +13.8 ps
     - +13.8 ps
   * - hold, func_B at SS
     - +32.8 ps
     - +32.8 ps
   * - hold, func_B at TT
     - +21.0 ps
     - +21.0 ps
   * - hold, func_B at FF
     - +13.8 ps
     - +13.8 ps
   * - hold, shift at SS
     - +26.1 ps
     - +27.4 ps
   * - hold, shift at TT
     - +11.9 ps
     - +13.0 ps
   * - hold, shift at FF
     - +4.4 ps
     - +5.3 ps
   * - power on the workload (func_A, SS)
     - 98.65 mW
     - 98.68 mW
   * - static drop, worst rail
     - 1.79% (11.3 mV)
     - 1.79% (11.3 mV)
   * - clock skew, port skew (sign-off clocks)
     - 18.4 ps, 9.0 ps
     - 18.8 ps, 8.9 ps
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 358, 185, 65, 160; 1,253 (goals 800, 600, 400, 400, 3,000)

The models' RX in hold against flat timing at SS went from +5.3 ps (func_A,
``views-02``, a miss) to -1.2 ps (``eco-02``, ``eco-03``), and every judged
group of every model is within 2.0 ps. Insertion and skew are given in
``eco-02.rst``.
