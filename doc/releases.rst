Releases
========

The block ``im2c`` is one flat hardened level on ASAP7. Release 1.0 is its
first layout, release 1.1 an ECO on that layout, release 2.0 the same
function as 1.1 laid out anew on a smaller outline, release 2.1 release
2.0 with its SRAM clocks and more registers gated, release 3.0 release 2.1
at 1474.56 MHz, and release 3.1 release 3.0 with the handshakes' reset
mended. Each release is built by
its own make target from one checkout and judged by its own sign-off
configuration.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Build target
     - Sign-off configuration
     - Clean-checkout runs
   * - 1.0
     - 2e5ef36
     - ``final-07``, 211.572 x 152.28 um die
     - ``make final``, ``make signoff``
     - ``signoff/im2c.toml``
     - ``signoff-06``, ``release-01``
   * - 1.1
     - 85374f8
     - ECO on ``final-07`` (``eco-02``, ``eco-03``)
     - ``make eco``, ``make eco-signoff``
     - ``signoff/im2c_eco.toml``
     - ``signoff-08``, ``eco-03``, ``release-02``
   * - 2.0 (``im2c_compact``)
     - b832070
     - ``compact-03``, 189.756 x 135.81 um die
     - ``make compact``, ``make compact-signoff``
     - ``signoff/im2c_compact.toml``
     - ``signoff-12``, ``release-04``
   * - 2.1 (``im2c_compact_lp``)
     - 7c7d696
     - ``compact-lp-01`` on release 2.0's die
     - ``make compact-lp``, ``make compact-lp-signoff``
     - ``signoff/im2c_compact_lp.toml``
     - ``signoff-13``, ``release-05``
   * - 3.0 (``im2c_fast``)
     - e90d20c
     - ``fast-02`` on release 2.1's die
     - ``make fast``, ``make fast-signoff``
     - ``signoff/im2c_fast.toml``
     - ``signoff-14``, ``release-06``
   * - 3.1
     - cf71d99
     - ``fast31-03`` on release 2.1's die
     - ``make fast31``, ``make fast31-signoff``
     - ``signoff/im2c_fast31.toml``
     - ``signoff-16``, ``release-07``

No release is signed off. The sign-off command passed every release, and
each misses at least one of the project's own checks (see Open items).

Release 1.0
-----------

Release 1.0 is commit 2e5ef36. ``make final`` builds it from synthesis to
the routed DEF, GDS, netlist and SPEF in ``build/flow/final/``, and ``make
signoff`` runs ``signoff/im2c.toml`` and the project's own checks on it.

RTL and outline were frozen at commit 13ab339 (die 211.572 x 152.28 um, core
207.252 x 147.96 um, 53% at the floorplan). RTL changes followed: commit
96a2d8e, because the timing loop applied the next frame's ``TLL_HOLD`` at
8-cycle RX spacing, against the canceller specification; and, for the
closure review of the gating coverage and of the phase floor, the mirrored
clock switch (a9d8165), the data reset and the gated data banks (9c69801)
and the NLMS latency assertions (38549f2).

A fresh clone of commit 2e5ef36 with an empty build folder ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` (sign-off run ``signoff-06``),
which rebuilt the layout of run ``final-07`` exactly, and then ``signoff run
signoff/im2c.toml --release`` in the same checkout (``release-01``). The
sign-off command gave SIGNOFF PASS on both: ``signoff-06`` with 28 checks
passed and five with nothing to judge, ``release-01`` with 29 passed, and
``runs/signoff.csv`` came out unchanged. ``make signoff`` exited 1 on the
two open items of this release, so it is not signed off: the netlist
simulation of clock switches misses the 407 ps phase floor (405 ps), and
the timing models read RX in hold at SS 5.3 ps better than flat timing,
against a 5 ps tolerance. Later commits change the records, the documents
and the model comparison of ``views-02`` (``tools/views.mk``,
``scripts/compare_views.tcl``), none of which the layout or the sign-off
reads.

.. figure:: im2c_units.png

   Floorplan of run ``final-07``, drawn by ``make unit_picture`` from the
   routed DEF. Placed cells are coloured by unit (delay line,
   front end, canceller, capture, APB and crossings, clock switch, clock
   tree). The delay-line and capture SRAMs are outlined boxes, and the pin
   groups are ticks along the edges. Cells whose names carry no unit take
   the unit of most of their neighbours on short signal nets; 703 could not
   be traced and are grey. The clock switch is framed because its cells are
   too small to see.

The figures below are those of ``signoff-06`` unless the source names
another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup, every mode, SS and FF, extracted, 5% OCV
     - slack >= 0
     - +28.2 ps worst (func_A, SS); func_B +231.7 ps, shift +366.2 ps
     - sign-off ``slack``
   * - Hold, every mode, SS and FF
     - slack >= 0 (8 ps uncertainty in)
     - +4.4 ps worst (shift, FF); func_A and func_B +13.8 ps at FF
     - sign-off ``slack``
   * - clk_core insertion, pin through the switch to every flop and SRAM
     - <= 380 ps
     - 317.8 ps func_A, 316.7 ps func_B (SS); 197.4 and 196.7 ps (FF)
     - ``make clock_report``
   * - Clock skew
     - <= 80 ps
     - 35.0 ps (SS), 22.5 ps (FF), both modes
     - ``make clock_report``
   * - Port registers about their own mean
     - <= 30 ps
     - 8.2 ps (SS), 3.8 ps (FF)
     - ``make clock_report``
   * - SLVT share of instances
     - <= 32%
     - 8.4% routed; 7.14% placed (all 552 clock-path cells SLVT)
     - final report, ``make check-slvt``
   * - Static IR drop per rail, fed under the assumed M8 straps
     - <= 2%
     - 1.26% VDD (8.0 mV), 1.79% VSS (11.3 mV)
     - sign-off ``ir``
   * - Clock gating throughout
     - every bank that loads in at most half the cycles
     - 6,109 of 8,289 register bits behind 539 gates (73.7%); 541 gates with
       the switch, every enable timed
     - synthesis report, ``make clock_gate_report``, run ``gating-01``
   * - Cycles per reference sample
     - <= 4
     - 4
     - sign-off ``bench``, workload run
   * - Cycles per RX sample
     - <= 8
     - 8
     - sign-off ``bench``, workload run
   * - RX in to RX out
     - <= 4 cycles
     - 2 edges
     - sign-off ``bench``, workload run
   * - Error to last tap update
     - <= 16 cycles
     - 9 edges, largest over 99,932 weight writes in the 11 bench runs;
       assertions hold every run to 16
     - ``make nlms-latency``
   * - clk_core phase after A-to-B-to-A switches
     - >= 407 ps
     - **405 ps**: high at a register clock pin (SS), low at the switch output
       and a register pin (FF); 401 ps in whole ps over all 7,719 pins (open)
     - ``make switch_sim``, ``make clock_stages``
   * - Output valid after a switch
     - <= 64 cycles
     - 5 to 12 cycles after the CLK_SEL write
     - ``make switch_sim``
   * - Workload power, func_A
     - none
     - 98.65 mW (80.60 mW of it the SRAM estimate)
     - sign-off ``power``
   * - Starting utilization
     - 53%
     - 53.0% at the floorplan, 54.9% routed
     - floorplan and final reports
   * - Outline
     - about 1.4:1
     - core 207.252 x 147.96 um (1.40:1), die 211.572 x 152.28 um
     - frozen at RTL freeze
   * - Instances
     - about 50,000 plus 16 SRAMs
     - 54,731 with the SRAMs, routed
     - final report
   * - DRC and LVS
     - no class beyond a stock block's
     - pass (27,962 markers in the 14 rules that stock blocks also break, not
       judged)
     - sign-off ``drc``, ``lvs``

What is closed: setup and hold in all three modes at SS and FF, insertion,
skew, port-register spread, SLVT share, IR drop, throughput, the RX and NLMS
latencies, output valid after a switch, DRC, LVS, equivalence, the scan
chains, the X check and the hand-off views. What is open is the phase floor
and the models' RX in hold (see Open items).

Release 1.1
-----------

Release 1.1 is commit 85374f8: release 1.0 with an ECO on its routed
database, a firmware clear of the ``OVERRUN`` counts and every signal
port's buffer beside its pin (the ECO 1.1 document in ``eco/``, run
``eco-01``). ``make eco`` builds it from the patches in ``eco/`` into
``build/eco/flow/final``, ``make eco-views`` writes its hand-off views into
``build/eco/flow/views``, and ``make eco-signoff`` runs
``signoff/im2c_eco.toml`` and ``make eco-checks`` on it. The own checks of
``make eco-checks`` run on the ECO layout and the patched sources, each with
its negative: the clock and clock-gate reports, the X check, the floorplan
and scan check, SLVT, scan shift at the new chain lengths, NLMS latency, LEF
pins, the timing models, the switch simulation, equivalence with the
patched RTL and the pin order. The integration notes (section "Release
1.1") give what the chip sees change.

A fresh clone of 85374f8 with an empty build folder ran, one after the
other, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (release 1.0, run
``signoff-08``), ``make eco-signoff THREADS=8 SIGNOFF_FLAGS=--record``
(``eco-03``) and ``signoff run signoff/im2c_eco.toml --release -j 8``
(``release-02``), all recorded with run ``eco-01``. The ECO layout was the
same, file for file, as that of run ``eco-02``, whose own checks give the
figures marked so. The sign-off command passed all three. ``eco-03`` gave
SIGNOFF PASS on ``signoff/im2c_eco.toml`` with ``--record`` (29 passed,
``frozen`` and the ECO's goals among them), and ``runs/signoff.csv`` came
out as committed. ``release-02`` gave ``SIGNOFF PASS im2c_eco: 30 passed``,
the record among them.

The project's own checks of the ECO layout all passed except two, so
release 1.1 is not signed off either: the switch simulation stays at the
pending 405 ps phase, and the negative of the new proof of the routed
netlist against the RTL failed, since the checker ended with no answer and
named no suspect on its mutant (fixed after the release, see Open items).
The models' RX in hold, open in release 1.0, passes.

.. figure:: im2c_eco_routed.png

   The routed layout of release 1.1 (run ``eco-03``), as the ECO stage
   draws it from its DEF with ``flow/picture.tcl``: the eight capture SRAMs
   (256x64) in the north row, the eight delay-line SRAMs (256x32) in the
   block below it at the west, and the pins on all four edges.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup, every mode, SS and FF, extracted, 5% OCV
     - slack >= 0
     - +28.2 ps worst (func_A, SS); func_B +209.1 ps, shift +366.2 ps
       (``release-02``)
     - sign-off ``slack``
   * - Hold, every mode, SS and FF
     - slack >= 0 (8 ps uncertainty in)
     - +5.3 ps worst (shift, FF); func_A and func_B +13.8 ps at FF
       (``release-02``)
     - sign-off ``slack``
   * - clk_core insertion, pin through the switch to every flop and SRAM
     - <= 380 ps
     - 317.7 ps func_A, 316.6 ps func_B (SS); 197.5 and 196.7 ps (FF)
     - ``make eco-checks``, run ``eco-02``
   * - Clock skew
     - <= 80 ps
     - 33.7 ps (SS), 22.6 ps (FF), both modes
     - ``make eco-checks``, run ``eco-02``
   * - Port registers about their own mean
     - <= 30 ps
     - 7.9 ps (SS), 3.7 ps (FF)
     - ``make eco-checks``, run ``eco-02``
   * - SLVT share of instances
     - <= 32%
     - 8.44% (4,633 of 54,904), all 859 clock-path cells SLVT
     - ``make eco-checks``, run ``eco-02``
   * - Static IR drop per rail, fed under the assumed M8 straps
     - <= 2%
     - 1.26% (8.0 mV) VDD, 1.79% (11.3 mV) VSS (``release-02``)
     - sign-off ``ir``
   * - Clock gating throughout
     - every bank that loads in at most half the cycles
     - 6,110 bits behind 539 gates; the one new gated bit joins a released
       gate; the four ungated new bits are single bits or stay with their
       ungated released banks (the ECO 1.1 document in ``eco/``)
     - synthesis of the patched copy, ``make eco-checks`` (541 gates, every
       enable timed)
   * - Cycles per reference sample, per RX sample; RX in to RX out
     - <= 4, <= 8; <= 4 cycles
     - 4, 8; 2 edges
     - sign-off ``bench`` (12 runs)
   * - Error to last tap update
     - <= 16 cycles
     - 9 edges over the 12 bench runs
     - ``make eco-checks``, run ``eco-02``
   * - clk_core phase after A-to-B-to-A switches
     - >= 407 ps
     - **405 ps** (low at the switch output and a register pin, FF); 401 ps in
       whole ps over all 7,722 sinks (open, as in release 1.0)
     - ``make eco-checks``, run ``eco-02``
   * - Output valid after a switch
     - <= 64 cycles
     - 5 to 12 cycles after the CLK_SEL write
     - ``make eco-checks``, run ``eco-02``
   * - Timing models against flat timing
     - within 5 ps
     - every judged group within 2.0 ps; RX in hold -1.2 ps (SS), -1.5 ps (FF)
     - ``make eco-checks``, runs ``eco-02``, ``eco-03``
   * - Workload power, func_A
     - none
     - 98.68 mW (80.60 mW of it the SRAM estimate) (``release-02``)
     - sign-off ``power``
   * - ECO size (goals of ``signoff/im2c_eco.toml``)
     - added <= 800, removed <= 600, resized <= 400, moved <= 400 cells;
       rerouted <= 3,000 nets
     - 358 added, 185 removed, 65 resized, 160 moved; 1,253 nets rerouted
       (``release-02``)
     - sign-off ``goals``
   * - Frozen: ports, pins, pin order, outline, placement and clock tree of
       release 1.0
     - every change listed
     - pass; the pin order table is unchanged
     - sign-off ``frozen``, ``make eco-pin-table``
   * - Equivalence with the patched RTL
     - proved
     - routed netlist against the patched RTL, and through the patched
       synthesis
     - sign-off ``equiv``, ``rtl``; ``make eco-checks``
   * - Instances
     - about 50,000 plus 16 SRAMs
     - 54,904 with the SRAMs, routed, 55.0% utilization
     - ECO report
   * - DRC and LVS
     - no class beyond a stock block's
     - pass
     - sign-off ``drc``, ``lvs``

Release 2.0 (``im2c_compact``)
------------------------------

Release 2.0 is commit b832070: the derivative ``im2c_compact``, release
1.1's function laid out anew in 80% of release 1.0's die (the physical
design document, section "Derivative 2.0"). ``make compact`` builds it from
release 1.1's patched sources into ``build/compact`` with the settings of
``flow/compact.tcl``, ``make compact-signoff`` runs
``signoff/im2c_compact.toml`` and ``make compact-checks`` on it, and ``make
compact-views`` writes its hand-off views into ``build/compact/views/``.
``make compact-checks`` runs the project's own checks of release 1.1 on the
derivative's layout, with its outline and regions in the floorplan check
and the pin coordinates against release 1.0's, each with its negative. The integration notes (section
"Release 2.0") give what the chip sees change.

A fresh clone of commit b832070 with an empty build folder rebuilt the
layout of run ``compact-03`` byte for byte and ran ``make compact-signoff
THREADS=8 SIGNOFF_FLAGS=--record`` (sign-off run ``signoff-12``) and then
``signoff run signoff/im2c_compact.toml --release`` (``release-04``). The
sign-off command gave SIGNOFF PASS on ``signoff-12`` (28 passed, recorded),
and ``runs/signoff.csv`` came out unchanged. The first ``--release``
attempt, which shared the machine with other runs, failed the ``rtl`` check
alone, and the same command passed when run again (29 passed, the record
among them). Both attempts are kept with run ``release-04``, and run
``rtlcheck-01`` traces the failure to the sign-off command (see Open
items). Every own check passed except the switch simulation on the phase
floor, so release 2.0 is not signed off. Later commits change CI, the
self-test of the floorplan check, the records and the documents, none of
which the layout or the sign-off reads.

.. figure:: im2c_compact_routed.png

   The routed derivative (run ``compact-03``), drawn by ``flow/picture.tcl``
   and reduced to 32 colours by ``make doc-pictures``: the capture SRAMs
   (256x64) in the north row under the north strip, the delay-line SRAMs
   (256x32) in one row below it at the west, and the pins on all four edges.

The figures below come from ``signoff-12`` and ``release-04`` unless a row
names another run, and the last column gives release 1.0's for comparison.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Derivative (``compact-03``)
     - Release 1.0
   * - Die area
     - <= 25,774.6 um2 (goal)
     - 25,770.8 um2 (189.756 x 135.81 um)
     - 32,218.2 um2
   * - Utilization, cells, taps and SRAMs over the core
     - result
     - 65.8% placed, 68.5% routed
     - 53.0% placed, 54.9% routed
   * - Setup, every mode, SS and FF
     - slack >= 0
     - +27.4 ps (func_A, SS)
     - +28.2 ps
   * - Hold, every mode, SS and FF
     - slack >= 0
     - +7.7 ps (shift, FF); +14.0 ps func_A and func_B at FF
     - +4.4 ps
   * - clk_core insertion
     - <= 380 ps
     - 328.4 ps func_A, 327.9 ps func_B (SS); 203.3 and 202.5 ps (FF), ``make
       compact-clock-report``
     - 317.8 ps
   * - Clock skew
     - <= 80 ps
     - 42.6 ps (SS), 24.1 ps (FF)
     - 35.0 ps
   * - Static IR drop per rail
     - <= 2%
     - 0.97% (6.1 mV) VDD, 0.73% (4.6 mV) VSS
     - 1.26%, 1.79% (release 1.1)
   * - Power, func_A workload
     - <= 103.6 mW (goal)
     - 98.23 mW
     - 98.68 mW (release 1.1)
   * - SLVT share of instances
     - <= 32%
     - 10.97%
     - 8.4%
   * - Instances
     - about 50,000
     - 54,261 (54,245 cells, 16 SRAMs)
     - 54,731
   * - West and east pins
     - release 1.0's coordinates
     - equal (``make compact-pin-coordinates``)
     - -
   * - Port registers about their own mean
     - <= 30 ps
     - 7.9 ps (SS), 5.1 ps (FF)
     - 8.2 ps, 3.8 ps
   * - Timing models against flat timing
     - within 5 ps
     - every judged group within 2.6 ps
     - RX in hold 5.3 ps at SS (pending)
   * - Cycles per reference sample, per RX sample; RX in to RX out
     - <= 4, <= 8; <= 4 cycles
     - 4, 8; 2 edges (sign-off ``bench``, ``release-04``)
     - 4, 8; 2 edges
   * - Error to last tap update
     - <= 16 cycles
     - 9 edges over the 12 bench runs
     - 9 edges
   * - Output valid after a switch
     - <= 64 cycles
     - 5 to 12 cycles after the CLK_SEL write
     - 5 to 12 cycles
   * - Clock phase after a switch
     - >= 407 ps
     - **405 ps** low at the switch output and a register pin at FF, 406 ps
       high at a register pin at SS; 402 ps in whole ps over all 7,722 sinks
       (pending)
     - 405 ps (pending)
   * - Equivalence with the patched RTL
     - proved
     - routed netlist proved (49 s); its negative names the changed gate
     - -
   * - DRC and LVS
     - no class beyond a stock block's
     - pass (sign-off ``drc``, ``lvs``, ``signoff-12`` and ``release-04``)
     - pass

Release 2.1 (``im2c_compact_lp``)
---------------------------------

Release 2.1 is commit 7c7d696: release 1.1's function on release 2.0's
outline, pins, SRAM places and power grid, with every SRAM clock behind a
gate on the SRAM's own enable, six more register gates placed in the RTL,
the clock switch held at the die's centre and the two trees balanced for
shift (the physical design document, section "Release 2.1"; the patch
notes, Release 2.1 sources). ``make compact-lp`` builds it from the
twice-patched sources into ``build/compact_lp`` with the settings of
``flow/compact_lp.tcl``, ``make compact-lp-signoff`` runs
``signoff/im2c_compact_lp.toml`` and ``make compact-lp-checks`` on it, and
``make compact-lp-views`` writes its hand-off views. ``make
compact-lp-checks`` runs every own check of release 2.0 on release 2.1's
layout with the twice-patched sources, holds every pin on all four edges to
release 2.0's pin table, and adds the SRAM gate items of the clock report
and the clock gate report, each with its negative. ``make
compact-lp-source-checks`` runs the X check, the NLMS latency check, the
lockstep bench against release 1.1 and the mutants of the new gate enables
on the patched sources. The integration notes (section "Release 2.1") give
what the chip sees change. Release 2.1's placement is not in CI, which
already takes about 50 minutes.

A fresh clone of commit 7c7d696 with an empty build folder rebuilt the
layout of run ``compact-lp-01`` byte for byte (sha256 2ffa677a...) and ran
``make compact-lp-signoff THREADS=8 SIGNOFF_FLAGS=--record`` (sign-off run
``signoff-13``). The sign-off command gave SIGNOFF PASS (28 passed,
recorded), with 45.62 mW of workload power against the goal of 55.0 mW and
8,096.4 um2 of cell area against 8,141.7 um2. The recorded figures were
committed (27131d9), and a fresh clone of that commit rebuilt the layout and
ran ``signoff run signoff/im2c_compact_lp.toml --release`` (``release-05``)
and gave SIGNOFF PASS with the same figures (29 passed, the record among
them). Every own check passed except the switch simulation on the phase
floor, so release 2.1 is not signed off, and the shift trees miss the plan's
target before the last repair (Open items).

.. figure:: im2c_compact_lp_routed.png

   Release 2.1 routed (run ``compact-lp-01``), drawn by
   ``flow/picture.tcl`` and reduced to 32 colours by ``make
   compact-lp-picture``.

The figures below come from ``signoff-13`` and the own checks of the same
make, unless a row names another run, and the last column gives release
2.0's for comparison.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.1 (``compact-lp-01``)
     - Release 2.0
   * - Die area; cell area
     - <= 25,774.6 um2; <= 8,141.7 um2 (goals)
     - 25,770.8 um2; 8,096.4 um2
     - 25,770.8 um2; 8,141.7 um2
   * - Power, func_A workload at SS
     - <= 55.0 mW (goal)
     - 45.62 mW
     - 98.23 mW
   * - Setup, every mode, SS and FF
     - slack >= 0
     - +36.5 ps (func_A, SS)
     - +27.4 ps
   * - Hold, every mode, SS and FF
     - slack >= 0
     - +13.6 ps (shift, FF); +14.5 ps func_A and func_B at FF
     - +7.7 ps
   * - clk_core insertion
     - <= 380 ps
     - 354.6 ps func_A, 352.0 ps func_B (SS); 222.1 and 220.4 ps (FF)
     - 328.4 ps
   * - Clock skew
     - <= 80 ps
     - 40.0 ps (SS), 25.1 ps (FF)
     - 42.6 ps
   * - Port registers about their own mean
     - <= 30 ps
     - 24.9 ps (SS), 13.3 ps (FF)
     - 7.9 ps, 5.1 ps
   * - SRAM clock pins
     - each behind its own gate, at leaf depth
     - 16 of 16, at most 12.0 ps from their sibling registers (SS)
     - no gates
   * - Clock gates, SRAM gates included
     - enables met at SS and FF
     - every gate's enable met in func_A and func_B at SS and FF, the
       sixteen SRAM gates listed with their enables
     - -
   * - Static IR drop per rail
     - <= 2%
     - 0.70% (4.4 mV) VDD, 0.57% (3.6 mV) VSS
     - 0.97%, 0.73%
   * - SLVT share of instances
     - <= 32%
     - 8.79% (4,686 of 53,287)
     - 10.97%
   * - Instances
     - about 50,000
     - 53,287 (53,271 cells, 16 SRAMs)
     - 54,261
   * - Pins
     - release 2.0's coordinates on all four edges
     - equal (``make compact-lp-pin-coordinates``); a pin moved on the
       west, north or clock edge fails on that pin
     - -
   * - Timing models against flat timing
     - within 5 ps
     - every judged group within 2.6 ps
     - within 2.6 ps
   * - Cycles per reference sample, per RX sample; RX in to RX out
     - <= 4, <= 8; <= 4 cycles
     - 4, 8; 2 edges (sign-off ``bench``)
     - 4, 8; 2 edges
   * - Error to last tap update
     - <= 16 cycles
     - 9 edges over the 12 bench runs
     - 9 edges
   * - Output valid after a switch
     - <= 64 cycles
     - 5 to 12 cycles after the CLK_SEL write
     - 5 to 12 cycles
   * - Clock phase after a switch
     - >= 407 ps
     - **404 ps** low at a register pin at SS, 405 ps low at FF (pending)
     - 405 ps (pending)
   * - Shift hold before the last repair at FF; hold buffers it adds
     - >= 12 ps; <= 100 (plan)
     - **-0.5 ps; 634** (pending)
     - +2.9 ps; 960
   * - Equivalence with the twice-patched RTL
     - proved
     - routed netlist proved; its negative names the changed gate
     - -
   * - DRC and LVS
     - no class beyond a stock block's
     - pass (sign-off ``drc``, ``lvs``)
     - pass

.. list-table:: Power by part, func_A workload at SS (sign-off ``power``, mW)
   :header-rows: 1

   * - Part
     - Release 2.1 (``signoff-13``)
     - Release 2.0 (``signoff-12``)
   * - SRAMs
     - 28.85
     - 80.60
   * - clock network
     - 4.39
     - 5.02
   * - registers
     - 5.31
     - 5.23
   * - logic
     - 7.06
     - 7.38
   * - leakage (in the parts above)
     - 2.79
     - 2.83
   * - total
     - 45.62
     - 98.23

The parts are the sign-off's ``macro_power_mw``, ``clock_power_mw``,
``sequential_power_mw`` and ``combinational_power_mw``, which add up to the
total; leakage is its ``leakage_power_mw``, which each part already holds.
The plan's estimate was about 47 mW: 98.2 mW less 52.9 mW of macro clock
power, plus about 1.7 mW for the delay-line banks' remaining edges and the
gates. The workload starts no capture, so the capture banks' term is not in
either figure.

Release 3.0 (``im2c_fast``)
---------------------------

Release 3.0 is commit e90d20c: release 2.1 with ``clk_a``, and ``clk_core``
in func_A, at 1474.56 MHz (678.1 ps in its constraints), on release 2.1's
outline, pins, SRAM places and power grid, from release 2.1's sources with
the grade's testbench patch and no RTL change. ``make fast`` builds it into
``build/fast`` with the settings of ``flow/fast.tcl``, ``make fast-signoff``
runs ``signoff/im2c_fast.toml`` and ``make fast-checks`` on it, and ``make
fast-views`` writes its hand-off views. The physical design document
(release 3.0) derives the budgets and the closure, and the integration notes
(section "Release 3.0") give what the chip sees change. Its configuration
includes the locked limits of the grade, with its own goals set before the
first layout: die area at most 25,774.6 um2, cell area at most 8,906 um2 and
func_A workload power at most 63.0 mW.

A fresh clone of fd32fb3 with an empty build folder rebuilt the layout of
run ``fast-02`` byte for byte (sha256 37cd049e...) and, after the one-line
correction of the power workload's name (fb1e170), ran ``signoff run
signoff/im2c_fast.toml --record`` (``signoff-14``): SIGNOFF PASS (28
passed), with 56.76 mW of workload power and 8,395.8 um2 of cell area. The
recorded figures were committed (e90d20c), and a fresh clone of that commit
rebuilt the layout and ran the sign-off with ``--release`` (``release-06``).
The own checks ran on the same layout in a third clone (``fast-checks-02``).
Every own check passed except the switch simulation, which finds a register
clock pin low for 336 ps at SS and 338 ps at FF against the grade's 339 ps
floor, so release 3.0 is not signed off, and the shift trees miss the plan's
target before the last repair (Open items). The power and drop of func_B
are estimates scaled from func_A's, since the locked power table measures
func_A alone.

.. figure:: im2c_fast_routed.png

   Release 3.0 routed (run ``fast-02``), each cell coloured by its unit,
   drawn by ``make fast-unit-picture``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.0 (``fast-02``)
     - Release 2.1
   * - Die area; cell area
     - <= 25,774.6 um2; <= 8,906 um2 (goals)
     - 25,770.8 um2; 8,395.8 um2
     - 25,770.8 um2; 8,096.4 um2
   * - Power, func_A workload at SS
     - <= 63.0 mW (goal)
     - 56.76 mW, the SRAMs 34.13 mW of it
     - 45.62 mW
   * - Setup, every mode, SS and FF
     - slack >= 0
     - +11.3 ps (func_A, SS, ``scan_in[9]``); +130.2 ps func_A at FF,
       +191.8 ps func_B at SS
     - +36.5 ps
   * - Hold, every mode, SS and FF
     - slack >= 0
     - +13.5 ps (FF), +32.7 ps (SS)
     - +13.6 ps
   * - clk_core insertion
     - <= 380 ps
     - 323.1 ps func_A, 320.6 ps func_B (SS); 204.2 and 202.4 ps (FF)
     - 354.6 ps
   * - Clock skew; port registers about their mean
     - <= 80 ps; <= 30 ps
     - 30.3 and 24.9 ps; 13.1 and 10.3 ps (SS, FF)
     - 40.0 ps; 24.9 ps
   * - Static IR drop per rail
     - <= 2%
     - 0.79% VDD, 0.74% VSS
     - 0.70%, 0.57%
   * - SLVT share of instances
     - <= 32%
     - 17.47% (9,871 of 56,501)
     - 8.79%
   * - Synchronizers' resolution time at SS
     - reported, no MTBF
     - at least 526.3 ps (``clk_core``, func_A), 538.1 ps (``clk_a``)
     - 663.1 ps
   * - Shift hold before the last repair at FF; buffers it adds
     - plan: >= 12 ps; <= 100
     - +3.8 ps; 886 (pending)
     - -0.5 ps; 634

Release 3.1
-----------

Release 3.1 is release 3.0 with the reset of the three handshakes from
``pclk`` to ``clk_core`` mended. In releases 1.0 to 3.0 a core reset clears
the ``clk_core`` end of the core access, configuration and capture-start
handshakes within three ``clk_core`` edges, and their ``pclk`` end only at
the third ``pclk`` edge. After a request has ended OKAY, ``STATUS`` then
reads ``ABANDONED`` for about one ``pclk`` cycle after ``core_rst_n``
asserts, and a write to a shadowed register in that cycle ends with
PSLVERR and is lost. Releases 1.0 to 3.0 keep this defect, since their
sources stay as released; firmware that writes shadowed registers while it
asserts ``core_rst_n`` must read them back.

The mend is an RTL patch applied after release 3.0's testbench patch, with a
testbench patch that adds ``+test=reset_handshake`` (release 3.1 patch
notes, ``fast31/README.rst``). ``make fast31`` synthesizes and lays it out
anew into ``build/fast31`` with release 3.0's flow and one more setting
(``flow/fast31.tcl``, physical design, release 3.1), ``make fast31-signoff``
runs ``signoff/im2c_fast31.toml``, which includes release 3.0's locked limits
and goals, and then ``make fast31-checks``. No ECO was made, so no ECO
script or metal-change patch belongs to this release.

A fresh clone of c9f617d rebuilt the layout of run ``fast31-03`` byte for
byte (sha256 f880b14e...) and ran the sign-off with ``--record``
(``signoff-15``): 27 checks passed, and the design check failed on 13 bench
runs against its 12. The new test now runs after ``resets`` in one bench
run, and a fresh clone of 1fb43a2 rebuilt the same layout and ran the
sign-off with ``--record`` (``signoff-16``): SIGNOFF PASS (28 passed). The
recorded figures were committed (cf71d99), and a fresh clone of that
commit rebuilt the layout byte for byte and ran the sign-off with
``--release`` (``release-07``): SIGNOFF PASS (29 passed, record 20 of 20).
The own checks ran on the same layout in the working tree
(``fast31-checks-01``) and in a third fresh clone of cf71d99, which also
rebuilt releases 2.0, 2.1 and 3.0 byte for byte (``fast31-checks-02``).
Every own check passed except the switch
simulation, which finds 338 ps at SS and at FF against the grade's 339 ps
floor, so release 3.1 is not signed off either, and the shift trees still
miss the plan's target before the last repair (Open items).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.1 (``fast31-03``)
     - Release 3.0
   * - Die area; cell area
     - <= 25,774.6 um2; <= 8,906 um2 (goals)
     - 25,770.8 um2; 8,356.1 um2
     - 25,770.8 um2; 8,395.8 um2
   * - Power, func_A workload at SS
     - <= 63.0 mW (goal)
     - 56.69 mW, the SRAMs 34.13 mW of it
     - 56.76 mW
   * - Setup, every mode, SS and FF
     - slack >= 0
     - +18.1 ps (func_A, SS, a register path); +139.9 ps func_A at FF,
       +197.2 ps func_B at SS
     - +11.3 ps
   * - Hold, every mode, SS and FF
     - slack >= 0
     - +11.9 ps (shift, FF, ``apb_pwdata[5]``), +14.2 ps in func_A at FF
     - +13.5 ps
   * - clk_core insertion
     - <= 380 ps
     - 316.8 ps func_A, 313.8 ps func_B (SS); 200.3 ps func_A (FF)
     - 323.1 ps
   * - Clock skew; port registers about their mean
     - <= 80 ps; <= 30 ps
     - 27.3 and 20.6 ps; 8.4 and 5.5 ps (SS, FF)
     - 30.3 ps; 13.1 ps
   * - Static IR drop per rail
     - <= 2%
     - 0.84% VDD, 0.80% VSS
     - 0.79%, 0.74%
   * - SLVT share of instances
     - <= 32%
     - 16.89% (9,513 of 56,318)
     - 17.47%
   * - Phase after A-to-B-to-A switches
     - >= 339 ps
     - 338 ps at SS and FF (pending)
     - 336 ps
   * - Shift hold before the last repair at FF; buffers it adds
     - plan: >= 12 ps; <= 100
     - -0.0 ps; 662, with the trees' means 2.0 ps apart (pending)
     - +3.8 ps; 886

Rebuilding the earlier releases
-------------------------------

Release 1.0 is still built and checked by ``make signoff`` from the same
checkout. The released ``rtl/`` and ``tb/`` are never edited, and the ECO
and release 2.1 work on patched copies in ``build/eco`` and
``build/compact_lp``. The layout scripts in ``flow/`` take the later
releases' settings as variables whose defaults are release 1.0's, and the
flow's constraints drop hold between the two trees only when release 2.1's
``shift_balance`` is set. A third fresh clone of 7c7d696, with an empty
build folder, ran ``make final``, ``make eco`` and ``make compact`` at four
threads, and the three DEFs came out byte for byte as released (sha256
1beb2376..., 7c94d6ad... and 12ea2afa...). In a second fresh clone of b832070, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` (``signoff-11``) and ``make eco`` gave release
1.0's and 1.1's DEFs byte for byte (sha256 1beb2376... and 7c94d6...),
SIGNOFF PASS with release 1.0's figures, and the same two open items.
Once ``clk_a``'s period became a setting of the constraints, a fresh clone
of f6dd4c1 ran ``make final``, ``make eco``, ``make compact`` and ``make
compact-lp`` at eight threads, about six minutes each, and the four DEFs
came out byte for byte as released (sha256 1beb2376..., 7c94d6ad...,
12ea2afa... and 2ffa677a...); ``make fast-sdc-unchanged`` compares the
constraints themselves. The grade's flow settings change nothing for them:
a fresh clone of a893b4f, after the closure's flow changes, ran the same
four targets at eight threads (1,394 s in all), the four DEFs came out
byte for byte as released, and ``make fast-sdc-unchanged`` passed with its
negative.

Open items
----------

Each miss of the project's own checks stands in ``signoff/pending`` with
its figure, under the key named here.

Clock phase floor after a switch, every release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Key ``switch_sim_phase_floor``. The floor equals ``clk_a``'s own 407 ps
phase, so it holds only where the clock path passes both edges in exactly
the same time. Three layout runs went after the difference (``clock-01`` to
``clock-03``): a switch of mirrored NAND2 stages, a tree of inverters (not
kept) and a trim stage at the root of the buffer tree. The best,
``clock-03``, is kept. On ``final-07`` the switch output has 407 ps high and
low at SS, and the shortest phase is 405 ps (high at a register clock pin
at SS, low at the switch output and a register pin at FF). Over all 7,719
flop and SRAM pins the shortest is 401 ps in whole ps (``make
clock_stages``), from 391 ps in ``final-06``. What is left is the spread of
the gated tree's edge difference from pin to pin (-4.9 to +1.2 ps at SS,
-1.0 to +2.3 ps at FF), a residue that differs between the corners, and the
simulation's rounding of every delay to 1 ps. No phase in a switch window
was shorter than the steady ones.

Release 1.1 gives the same picture (run ``eco-02``): 405 ps low at the
switch output and a register pin at FF, 406 ps high at a register pin at
SS, and 401 ps in whole ps over the 7,722 sinks.

Release 2.0 is not signed off for the same reason. In a fresh clone of
b832070 the sign-off command passed (``signoff-12``, ``release-04``), and
``make compact-checks`` passed every own check except the switch
simulation: 406 ps high at a register pin at SS and 405 ps low at the
switch output and a register pin at FF, under the 407 ps floor, as in
releases 1.0 and 1.1. Over all 7,722 sinks the edge difference spreads from
-3.9 to +1.4 ps at SS and from -1.3 to +2.8 ps at FF (``release-04``). The
trim was resized on the first compact tree (``compact-02``), and no further
attempt on the floor was made. The ``route_eco`` stage added 960 hold
buffers for 53 shift endpoints, which a shift-aware balance of the core and
APB trees might avoid. It was not tried.

Release 3.0 is not signed off for the same reason, against its own floor
of 339 ps, ``clk_a``'s phase at 1474.56 MHz. In a fresh clone the sign-off
command passed (``signoff-14``, ``release-06``), and ``make fast-checks``
passed every own check except the switch simulation: a register clock pin
low for 336 ps at SS and 338 ps at FF, with the switch output at 339/339 ps
(``fast-checks-02``). On the routed tree the sinks' edge difference spreads
from -2.50 to +2.26 ps at SS and from -0.60 to +3.87 ps at FF; the trim was
sized again on that tree and stays INVx8, the size with the smallest worst
pin (``fast-02``).

The shift trees of releases 2.1 and 3.0 miss the plan's 12 ps and 100
buffers before and in the last repair (key ``shift_hold_repair``): -0.5 ps
and 634 buffers in release 2.1, +3.8 ps and 886 buffers in release 3.0.
In release 3.0, 493 of the buffers end at scan inputs of chains that pass
between the two trees, whose hold the flow's constraints leave to this
repair, and 231 at the crossing units' registers. The same repair with the
fast corner alone added 884, so the two corners in one session are not the
cause (``fast-02``). Chains stitched within one tree would take most of
these paths out; that was not tried.

Release 3.1 is not signed off for the same two reasons. Its switch
simulation finds 338 ps at SS (the switch output high and a register clock
pin low) and at FF (the switch output low) against 339 ps, with the sinks'
edge difference from -2.03 to +3.52 ps at SS and from -0.32 to +2.22 ps at
FF (``fast31-checks-01``). Its shift trees' means lie 2.0 ps apart at FF,
about the plan's 2 ps, but shift hold before the last repair is -0.0 ps
and the repair adds 662 hold buffers (``fast31-03``).

Timing models, RX in hold at SS, release 1.0 only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Key ``compare_views_rx_in_hold``. ``make compare-views`` on ``final-07``
(run ``views-02``) finds every judged port group within 1.9 ps of flat
timing, except RX in hold at SS, which the models read 5.3 ps (func_A,
func_B) and 5.5 ps (shift) better than the routed block, against 5 ps. A
Liberty pin is a lumped capacitance, and the routed net from ``rx_in_i[1]``
to its first buffer has 17 ps of wire. The integration notes ask the chip
for 6 ps of extra hold margin on ``rx_in_*`` at SS. The flat reference is
the layout tool's timer, since OpenROAD's passes no edge through a clock
gate held enabled. OpenROAD's port slacks can read 4 to 8 ps lower, and
which timer is right was not settled. Release 1.1 places each port buffer
beside its pin, and its models come within 2.0 ps of flat timing in every
judged group, RX in hold within 1.5 ps (``make eco-views-checks``, run
``eco-02``).

The sign-off command's rtl check on a loaded machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's ``rtl`` check failed once and passed once on the
same inputs in ``release-04``: 64 registers of
``u_nlms.u_step.square_first`` and ``square_last`` differed through
unpaired registers, after a second reading of the RTL that only the failed
attempt made. Run ``rtlcheck-01`` traced it. The check's reading of the RTL
names the unpacked array ``u_nlms.u_step.square_partial`` bit by bit
(``square_partial[0]`` to ``[319]``) and the final netlist word by word
(``square_partial[0][0]``), so those 320 registers are paired only by the
check's search for partners by behaviour. That search has a fixed budget of
30 minutes of wall-clock time for each pass, which ``patience`` does not
scale, and it drops its guesses without a message when the budget runs
out. The failed attempt ran at ``-j 6`` beside ``make compact-checks`` and a
CI run, and its first reading took 81 minutes to the fallback, against 27
minutes in the passing attempt, which ran alone at ``-j 12``. The failure
lines are those of the first reading: the check reports it when the
fallback finds no full match either.

This is a fault of the command, not of the configurations, which keep
``patience = 2``. No pending row is kept for it, since the check passed
when the release run was made alone, and a row under which nothing fails
is not allowed. The RTL is not changed for it. Release 2.1's release run
(``release-05``) shared the machine with the own checks of ``signoff-13``
for about its first hour and passed the check in 5,008 s, against 3,717 s in
``signoff-13``, so the exposure remains and is not understood beyond the
budget above.

Release 1.1: the negative of the routed netlist's proof against the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fixed after the release. In runs ``eco-02`` and ``eco-03`` the checker
ended with no answer on the mutant (exit 2 after 994 and 1,109 s) and named
no suspect, since it read the routed scan flops (SDFH) in the opposite
polarity to the synthesis flops that it pairs them by name with. The routed
netlist is now written for both the proof and its negative with each SDFH
as a plain flop behind a multiplexer of the same function. The negative
then names the changed gate on release 1.1's routed netlist (995 s) and on
the derivative's (1,082 s), and the proof still passes (run ``equiv-01``,
and the document "Tools of the implementation flow"). The checker still finds no trace to
the mutant, so the negative passes on the diagnosis alone. In a fresh clone
of b832070, release 1.1's ``make eco-checks`` ran whole with the fix and
passed every check except the switch simulation (405 ps). Its routed
negative named ``_066243_`` after 982 s (``release-04``).

Mutant 98 is equivalent
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 98 is numbered 100 in the sign-off's draw since the gated RTL, and
it still counts as a survivor of the mutation check, within its bars:
``cfg_load`` stuck at 1 in the timing loop's delay load. ``make
tll-load-proof`` proves the mutated timing loop equal to the original at
``tll_delay``, by induction with a model of the shadows and the strobe
spacing, and ``make tll-load-proof-negative`` shows two mutants of the same
load that differ. The equivalence check gave no answer on it, and the whole
design was not proved (see "Project checks").

Estimates
~~~~~~~~~

The SRAM views are typical only, so timing paths through the SRAMs, power
and IR drop rest on those views and on the specification's 2.0 and 1.2 mW
per macro. The SRAMs have no GDS in the kit and are black boxes in DRC and
LVS.

Not checked here
~~~~~~~~~~~~~~~~

Flat timing across a hierarchy does not apply, since the block is one
level. The Liberty models of ``make views`` hold only the port arcs (the
integration notes say what the chip must add). The equivalence check holds
``scan_en`` at 0, so scan shift is left to the scan shift simulation.

Weaknesses found
~~~~~~~~~~~~~~~~

On the gated netlist the equivalence check against the RTL finds no trace
to a planted difference and ends with no answer, although it names the
changed gate. A real fault would still fail ``make equiv``, which passes
only on a proof (see "Tools of the implementation flow"). The asynchronous
clear of ``rx_out_valid`` by ``core_rst_n`` (570 ps at SS in release 1.0,
run ``views-02``; 655.5 ps in release 1.1, run ``eco-02``) is left out by
the flow's timer and by the timing models, so the chip must reset the
channel filter with the block (integration notes). Of the register banks
that load in at most half of the cycles, the pclk banks (480 bits), the
overrun counts, the Farrow's ``factor`` and ``frame_update`` stay ungated
(run ``gating-01``). The timing-driven placer puts the APB registers and
the clock switch nearer the middle of the die than the plan (the physical
design document).
