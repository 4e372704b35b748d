Integration notes
=================

The block is one hardened partition, ``im2c``, placed eight times on the chip,
once for each receive chain. Each copy has the TX DFE and the RX decimator
on its west edge and the channel filter on its east edge, the APB fabric and
the test controller to the north, and its clock pins in the middle of the
south edge. This document gives what the chip needs to place,
connect, clock, reset, power and test the copies. The outline and the budgets
behind it are derived in the physical design document. The figures come from
the layout of run ``final-07`` and the sign-off run ``signoff-05``, which
built it again from a clean checkout of commit e725318 and signed it off,
unless a table names another run.

Release 3.0 (``im2c_fast``)
---------------------------

Release 3.0 is release 2.1 closed for the radio's 1474.56 MHz clock: the
same function, die, pins, supply pins and scan ports, so the block drops
into release 2.1's place. Its figures come from the layout of run
``fast-02`` and the sign-off runs ``signoff-14`` and ``release-06``, with
the project's own checks on the same layout (``make fast-checks``, run
``fast-checks-02``).

**Period.** 1474.56 MHz is 678.17 ps. The grade's constraints set
``clk_a`` to 678.1 ps, rounded down so that the block is timed at a clock
never slower than the chip's (``constraints/im2c_fast.sdc``). ``clk_b``
stays at 983.04 MHz, ``pclk`` and ``scan_clk`` at 100 MHz. The grade's
constraints are ``constraints/im2c_fast_func_A.sdc``,
``im2c_fast_func_B.sdc`` and ``im2c_fast_shift.sdc``. They read the period
first and then release 2.1's files, so every bound below follows it.

.. list-table:: What release 3.0 changes for the chip
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 3.0
   * - crossing and reset bounds
     - 678.1 ps of data path delay with the clock latency left out, one
       ``clk_a`` period, in place of 813.8 ps. The reason is release 1.0's:
       every bit of a held bundle settles within one cycle of the fastest
       receiving clock. ``core_rst_n`` and ``presetn`` must reach every reset
       synchronizer within 678.1 ps.
   * - port budgets inside the block
     - the same input and output delays as release 2.1 (TX reference in
       370 ps, RX in 360 ps, RX out 410 ps, scan data 400 ps), which leave
       283, 293 and 243 ps inside the block for TX in, RX in and RX out
       after 25 ps of setup uncertainty, less each port register's offset
       from the mean arrival (at most 13.1 ps at SS)
   * - insertion that the DFE neighbours balance against
     - mean arrival at the port registers 273.9 ps at SS and 173.5 ps at FF
       in func_A, 271.1 and 171.6 ps in func_B; latest ``clk_core`` sink
       323.1 ps (SS) and 204.2 ps (FF) in func_A, 320.6 and 202.4 ps in
       func_B, skew 30.3 and 24.9 ps (``make fast-clock-report
       FAST_CLOCK_STAGE=final``)
   * - synchronizers
     - shortest resolution time 526.3 ps on ``clk_core`` in func_A and
       538.1 ps on ``clk_a`` at SS, against 663.1 ps in release 2.1; no MTBF
       is given (physical design, section "Synchronizers" of release 3.0)
   * - clock phase after a switch
     - the floor is ``clk_a``'s own phase at 1474.56 MHz, 339 ps; a
       register clock pin is low for 336 ps at SS and 338 ps at FF in the
       switch simulation (run ``fast-checks-02``), under the floor as in
       every release
   * - timing models
     - written from release 3.0's own layout with the grade's constraints
       (``make fast-views``), every judged group within 2.2 ps of flat
       timing; the chip must read them in place of release 2.1's, since the
       port timing follows the grade's tree. On the layout's own SPEF the
       func_A setup of ``scan_in[9]`` reads -1.6 ps flat and -0.3 ps in the
       model (+11.3 ps in sign-off); that port feeds only scan inputs, which
       ``scan_en`` deselects in func_A

Release 2.1 (``im2c_compact_lp``)
---------------------------------

Release 2.1 is release 1.1's function on release 2.0's layout plan, with the
SRAM clocks gated by the SRAMs' own enables and more register banks gated
(the physical design document, section "Release 2.1"). The die, every pin's
coordinates, the supply pins and the scan ports are release 2.0's, so the
block drops into release 2.0's place unchanged. Its figures come from the
layout of run ``compact-lp-01``, rebuilt in a fresh clone of the release
commit, and from the sign-off run ``signoff-13`` and the project's own checks
in that clone (``make compact-lp-signoff``).

.. list-table:: What release 2.1 changes for the chip
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 2.1
   * - outline, pins, supply pins
     - release 2.0's; every pin at release 2.0's coordinates on all four
       edges (``make compact-lp-pin-coordinates``)
   * - power in the func_A workload at SS
     - 45.62 mW against release 2.0's 98.23 mW (sign-off ``power``, run
       ``signoff-13``); by part, the SRAMs 28.85 mW (80.60), the clock
       network 4.39 mW (5.02), the registers 5.31 mW (5.23), the logic
       7.06 mW (7.38) and leakage 2.79 mW (2.83). The workload starts no
       capture, so a capture adds the capture banks' clock edges while it
       runs (at most 1 in 64 cycles per bank, about 3.3 mW for each bank
       whose clock ran in every cycle).
   * - SRAM clocks
     - each SRAM's clock runs only in the cycles that access it: a
       delay-line bank in about 2 of 32 cycles while reference samples
       arrive, a capture bank only while a capture or a firmware read of the
       capture memory runs. In shift (``scan_en`` high) every SRAM clock
       runs. An SRAM's read data holds between accesses where release 2.0's
       model gave an unknown word; no reader uses it.
   * - scan chains
     - 8,265 scan flops in 16 chains, as in release 2.0, from release 2.1's
       own placement (``make compact-lp-scan-shift``)
   * - clock insertion and skew
     - ``clk_core`` 354.6 ps latest at SS and 222.1 ps at FF in func_A, skew
       40.0 and 25.1 ps, port registers within 24.9 ps (SS) and 13.3 ps
       (FF) of their mean, against release 2.0's 328.4, 203.3, 42.6, 24.1,
       7.9 and 5.1 ps (``make compact-lp-clock-report``)
   * - timing models
     - every judged group of every mode within 2.6 ps of flat timing at SS
       and FF (``make compact-lp-views-checks``); the models are written from
       release 2.1's own layout, so its port timing follows its tree, and
       the chip's timing must read them in place of release 2.0's
   * - clock phase after a switch
     - 404 ps low at a register clock pin at SS and 405 ps low at FF
       (``make compact-lp-switch-sim``), under the 407 ps floor as in every
       release
   * - hand-off views
     - ``make compact-lp-views`` into ``build/compact_lp/views``: abstract
       LEF, Liberty of each mode at SS and FF, netlist and the SDC of each
       mode; the GDS, netlist and SPEF of the routed layout are in
       ``build/compact_lp/final``

Release 2.0 (derivative ``im2c_compact``)
-----------------------------------------

The derivative is release 1.1's function on a smaller die, laid out anew
(the physical design document, section "Derivative 2.0"). Its figures come
from the layout of run ``compact-03``, rebuilt in a fresh clone of the
release commit, and from the sign-off run ``signoff-12`` and the project's
own checks in that clone (``make compact-signoff``).

.. list-table:: What the derivative changes for the chip
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Derivative 2.0
   * - outline
     - die 189.756 x 135.81 um (25,770.8 um2), core 185.436 x 131.49 um
       with the same 2.16 um margin
   * - west and east pins
     - release 1.0's coordinates: west y = 1.26 to 94.86 um, east y = 1.26
       to 47.34 um, at 1.44 um, the east pins on the new east edge. The
       DFE neighbours abut as before.
   * - north and clock pins
     - the same order and 1.44 um pitch, centred on the 189.756 um north
       edge; clock pins at x = 88.38 to 101.34 um on the south edge
       (``doc/pin_order_compact.rst``)
   * - supply pins
     - M7 straps every 2.7 um for each supply, in place of 5.4 um; fed where
       the chip's M8 straps cross them (204 VDD and 207 VSS points under the
       assumed pattern)
   * - scan chains
     - 8,265 scan flops; chains 0 to 2, 4 to 11, 13 and 14 hold 513 flops
       each (``scan_out`` inverted), chain 3 holds 512, chain 12 holds 516
       and chain 15 (APB registers) 568 (``scan_out`` true), from the
       derivative's own placement
   * - clock insertion and skew
     - ``clk_core`` 328.4 ps latest at SS and 203.3 ps at FF in func_A,
       skew 42.6 and 24.1 ps, port registers within 7.9 ps (SS) and 5.1 ps
       (FF) of their mean (``make compact-clock-report``, run ``signoff-12``)
   * - clear of ``rx_out_valid`` by ``core_rst_n``
     - 580.5 ps after the pin at SS and 286.3 ps at FF, against release
       1.1's 655.5 and 323.4 ps (``make compact-views-checks``, run
       ``signoff-12``); as in release 1.1 the model has no such arc
   * - clock phase after a switch
     - 405 ps low at the switch output and a register pin at FF, 406 ps
       high at a register pin at SS (``make compact-switch-sim``, run
       ``signoff-12``), under the 407 ps floor as in releases 1.0 and 1.1
   * - hand-off views
     - ``make compact-views`` into ``build/compact/views``, with the same
       files and methods as under Hand-off views

Release 1.1
-----------

Release 1.1 is an ECO on the routed layout of release 1.0: a firmware clear
of the ``OVERRUN`` counts (Interface, section "Overrun clear"), and every
signal port's buffer placed beside its pin. The rest of this document holds
for both releases, with the figures of release 1.0, except where this
section gives others. The figures of this section come from the ECO layout of
run ``eco-02`` (``make eco``) and the project's own checks on it (``make
eco-views``, ``make eco-checks``), unless a line names another run.

.. list-table:: What release 1.1 changes for the chip
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Release 1.1
   * - outline, pins, pin order, supply pins
     - unchanged. The pin order tables below, written again from the ECO's
       routed DEF, equal those of ``final-07`` (``make eco-pin-table``).
   * - ``OVERRUN`` (0x0018)
     - read as before, and a write with bit 0 or bit 16 set clears the TX or
       RX count. The write waits for the core like a core access, and ends
       with PSLVERR under the same rules. Firmware that never writes the
       register sees release 1.0.
   * - port timing with the models
     - Every judged port group of every model is within 2.0 ps of flat
       timing of the ECO layout, RX in hold within 1.5 ps at both corners
       (``make eco-views-checks``). The 6 ps of extra hold margin on
       ``rx_in_*`` at SS that release 1.0 asks for (see Hand-off views) is
       not needed with these views. The port budgets are unchanged.
   * - clear of ``rx_out_valid`` by ``core_rst_n``
     - 655.5 ps after the pin at SS and 323.4 ps at FF, against 570 and
       284 ps in release 1.0 (run ``views-02``): the output buffer now
       stands at the pin, 3 to 4 um further from the register. The rule
       under Timing with the models is unchanged.
   * - clock insertion and skew
     - ``clk_core`` 317.7 ps latest at SS and 197.5 ps at FF in func_A
       (316.6 and 196.7 ps in func_B), skew 33.7 and 22.6 ps, port
       registers within 7.9 ps (SS) and 3.7 ps (FF) of their mean, to
       7,738 sinks; ``pclk`` 162.8 and 103.3 ps latest to 574 registers
       (``make eco-checks``, clock report)
   * - scan chains
     - 8,265 scan flops; chains 6 and 7 hold 516 flops each and chain 15
       holds 568, and the other chains are as in release 1.0 (table
       below). Each scan flop inverts, so the three longer chains now end
       true.
   * - clock phase after a switch
     - 405 ps at the switch output and a register clock pin at FF, 406 ps
       at a register clock pin at SS, in the netlist simulation of switches
       on the ECO netlist: still under the 407 ps floor, as in release 1.0

.. list-table:: Chains of release 1.1 (``stitch.txt`` of ``make eco``)
   :header-rows: 1

   * - Chains
     - Flops
     - Flops of
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 5, 9, 12, 14
     - 513 each
     - ``clk_core``
     - inverted
   * - 1, 3, 8, 11, 13
     - 512 each
     - ``clk_core``
     - true
   * - 6, 7
     - 516 each
     - ``clk_core``
     - true
   * - 10
     - 514
     - ``clk_core``
     - true
   * - 15
     - 568
     - APB registers
     - true

The five new flops are the three ``clk_core`` flops
``u_core_access.clear_req``, ``u_status_cdc.clear_sequence`` and
``u_status_cdc.hold_clear_sequence`` (one on chain 6, two on chain 7) and
the two ``pclk`` flops ``u_core_access.request_clear`` and
``u_status_cdc.expected_clear_sequence`` (chain 15), each stitched next to
its nearest neighbour of the same clock; ``stitch.txt`` names each one's
neighbour.
The hand-off views of release 1.1 are written by ``make eco-views`` into
``build/eco/flow/views``, with the same files and methods as under Hand-off
views.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 211.572 x 152.28 um, long side horizontal, fixed at RTL freeze
   * - core
     - 207.252 x 147.96 um, 2.16 um inside the die on every side
   * - signal layers
     - M1 to M7; nothing of the block's own above M7
   * - supply pins
     - ``VDD`` and ``VSS`` on M7 (see Power)

Edges
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch
   * - west
     - TX reference (``tx_*``) above RX in (``rx_in_*``)
     - M4
     - 1.44 um, centred on the delay-line SRAMs
   * - east
     - RX out (``rx_out_*``)
     - M4
     - 1.44 um, level with RX in
   * - north
     - scan chain ports at both ends, test controls, resets and APB in the
       middle
     - M5
     - 1.44 um, centred
   * - south
     - ``clk_a``, ``clk_b``, ``pclk``, ``scan_clk``
     - M5
     - 4.32 um, centred

DFE-facing pin order
--------------------

The TX DFE, the RX decimator and the channel filter abut the west and east
edges, so their pin order must match this one bit for bit. On the west and
east edges every group starts with its valid strobe, followed by each word
from its top bit down. ``scripts/pin_table.py`` writes the tables below from
the routed DEF (``make pin_table RUN_NAME=run``), and it stops if a west,
east or clock port is missing, lies on another edge, or breaks that order.

.. include:: pin_order.rst

Clocks
------

``clk_a`` (1228.8 MHz, func_A) and ``clk_b`` (983.04 MHz, func_B) enter at
the south pins and pass through the clock switch, whose output is the root of
``clk_core``. One tree from there reaches every flop and all 16 SRAMs. ``pclk``
(100 MHz) has its own test multiplexer and tree to the APB registers. The DFE
neighbours are synchronous with ``clk_core``, so the chip balances their clock
against the insertion delay below. The port budgets count from the mean clock
arrival at the block's registers (see Timing at the ports).

.. list-table:: Insertion delay from the clock pin, run ``final-07`` routed and extracted (``make clock_report`` in ``signoff-05``, ps)
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Latest arrival
     - Earliest arrival
     - Mean arrival
     - Skew
     - Port registers, mean
   * - ``clk_core``
     - func_A
     - SS
     - 317.8
     - 224.0
     - 293.2
     - 35.0
     - 263.6
   * - ``clk_core``
     - func_A
     - FF
     - 197.4
     - 140.0
     - 182.7
     - 22.5
     - 165.3
   * - ``clk_core``
     - func_B
     - SS
     - 316.7
     - 222.4
     - 292.1
     - 35.0
     - 262.2
   * - ``clk_core``
     - func_B
     - FF
     - 196.7
     - 138.7
     - 181.9
     - 22.5
     - 164.3
   * - ``pclk``
     - func_A, func_B
     - SS
     - 161.2
     - 125.4
     - 159.8
     - 6.1
     -
   * - ``pclk``
     - func_A, func_B
     - FF
     - 102.9
     - 78.8
     - 100.5
     - 6.6
     -

``clk_core`` is measured from the ``clk_a`` or ``clk_b`` pin through the
switch to 7,735 sinks (every rising-edge register and the 16 SRAM clock pins),
and ``pclk`` from its pin through its test multiplexer to 572 registers. The
latest and the mean arrival are late arrivals with the 5% derate, the earliest
is an early one, and the skew is the spread of the late arrivals. The port
registers are the 104 first registers behind ``tx_*`` and ``rx_in_*`` and last
registers ahead of ``rx_out_*``, each taken at the midpoint of its early and
late arrival. The port registers lie within 8.2 ps of their mean at SS and
3.8 ps at FF. Each clock pin is driven through a BUFx4 (SLVT) in these
figures. The specification limits ``clk_core`` insertion to 380 ps and its
skew to 80 ps, and sets no limit on ``pclk``.

Clock switch
~~~~~~~~~~~~

The rate mode is changed by firmware, in this order (the specification,
section "Clock switch", and the interface document, section "Register map"):

#. Write ``NCO_FREQ`` with the new mode's frequency word. It is shadowed, so
   it does not act yet.
#. Write ``CLK_SEL`` (0x000C): 0 selects ``clk_a``, 1 selects ``clk_b``. The
   old branch turns off after 3 edges of its own clock and the new one turns
   on after 3 edges of the new clock. ``clk_core`` is stopped in between, and
   every phase of it is a whole phase of one source.
#. Read ``CLK_STATUS`` (0x0010) until it shows the new branch alone (bit 0
   for ``clk_a``, bit 1 for ``clk_b``). While neither branch is active, core
   accesses, ``CONFIG_UPDATE`` and ``CAPTURE_START`` end with PSLVERR.
#. Write ``CONFIG_UPDATE`` to commit ``NCO_FREQ``.

Output is valid again within 64 ``clk_core`` cycles of the switch. In the
netlist simulation of run ``final-07`` (``make switch_sim`` in ``signoff-05``,
48 switches at SS and FF) the new branch gave its first edge 4.8 to 6.5 ns
after the ``CLK_SEL`` write was taken, ``CLK_STATUS`` showed the new branch
alone 51 ns after the write, and the first correct output followed 5 to 12
``clk_core`` cycles after the write. The same runs show phases of
``clk_core`` of 405 ps, under the specification's floor of 407 ps, high at a
register clock pin at SS and low at the switch output and at a register clock
pin at FF. Depending on the sink, the falling edge arrives 4.9 ps earlier to
1.2 ps later than the rising edge at SS, and 1.0 ps earlier to 2.3 ps later
at FF (``make clock_stages``), so with the delays rounded to whole
picoseconds the shortest phase at a sink is 401 ps at both corners. This is
an open item of the block.

Writes of ``CLK_SEL`` must be further apart than one switch. A branch whose
clock stops while it is active cannot turn off, because its gate needs its
own clock, so ``clk_core`` stays stopped until that clock runs again.
Asserting both resets does not recover it if the clock stopped high, and
``CLK_STATUS`` then shows branch A alone while ``clk_core`` is stopped. A
request for a branch whose clock is not running turns the old branch off and
leaves ``clk_core`` stopped until ``CLK_SEL`` is written back.
``clk_a``, ``clk_b`` and ``pclk`` must run while both resets are asserted.

Timing at the ports
-------------------

All figures count from the mean clock arrival at the block's registers, in
both rate modes, so the neighbours see the same budgets in ``func_A`` and
``func_B``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget inside the block
     - Environment assumed
   * - TX reference in
     - ``clk_core``
     - input delay 370 ps
     - driven by a BUFx4 (RVT)
   * - RX in
     - ``clk_core``
     - input delay 360 ps
     - driven by a BUFx4 (RVT)
   * - RX out
     - ``clk_core``
     - output delay 410 ps
     - 3 fF load
   * - APB4
     - ``pclk``
     - input and output delay 4.5 ns
     - BUFx4 drivers, 3 fF loads
   * - scan data
     - ``clk_core``, chain 15 on the APB clock
     - input and output delay 400 ps
     - BUFx4 drivers, 3 fF loads
   * - ``core_rst_n``, ``presetn``
     - asynchronous
     - reach every reset synchronizer within 813.8 ps
     - BUFx4 drivers
   * - clocks
     -
     -
     - driven by a BUFx4 (SLVT)

``scan_en`` and ``test_mode`` are static in each mode. The sign-off constraints
hold them by case analysis, and the layout's own constraints give ``scan_en``
200 ps after the clock so that repair builds its buffer tree.

Timing exceptions
-----------------

The constraints of each mode are ``constraints/im2c_func_A.sdc``,
``im2c_func_B.sdc`` and ``im2c_shift.sdc``, which source the clock, port and
crossing pieces of the same folder. The table lists every exception that they
set. They contain no multicycle path, no ``set_disable_timing`` and no clock
groups. Every crossing bound is 813.8 ps (one ``clk_a`` period) of data path
delay with the clock latency left out, so every bit of a held bundle settles
within one cycle of the receiving clock, and its hold check is removed because
hold has no meaning between unrelated clocks. The endpoint counts are those
that sign-off found under each exception in run ``signoff-05``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 30 30

   * - Exception
     - Modes
     - Endpoints
     - Reason
     - Proof or check behind it
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - func_A, func_B
     -
     - The test multiplexers pass ``clk_a`` or ``clk_b`` and ``pclk``, the
       reset synchronizers act, and every scan flop takes D.
     - None: the values are a condition on the chip's test controller. Every
       testbench run holds both at 0, and the equivalence check compares the
       netlist with ``scan_en`` at 0.
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - shift
     -
     - Both trees run on ``scan_clk``, the reset synchronizers are held
       inactive, and every scan flop takes SI.
     - None: a condition on the test controller. The scan shift simulation
       (``make scan_shift``) shifts every chain with both at 1, and passed on
       all 16 chains of ``final-07``.
   * - ``create_generated_clock clk_core`` at the switch output, from the
       source that the mode selects
     - all
     -
     - The switch passes one source at a time, so one clock per mode is
       defined on its output and the other sources are not carried through
       it.
     - No proof. The testbench run ``clock_switch`` checks that
       ``CLK_STATUS`` never shows both branches and, with ``clk_b``
       stopped, that the interlock keeps branch A off. The netlist
       simulation (``make switch_sim``) follows every phase at the switch
       output through A-to-B-to-A switches.
   * - ``set_max_delay`` and ``set_false_path -hold``, ``pclk`` to
       ``clk_core``
     - func_A, func_B
     - 422
     - Configuration bundles, loaded into the shadows on a synchronized
       toggle, and tap and capture requests, whose address and data are held
       while the request is open.
     - The sign-off crossings check proves the structure of the
       ``synchroniser`` entry (toggles, 14 crossings) and the ``qualified``
       entry (held bundles, 503 crossings) of ``signoff/im2c.toml`` in both
       modes. The stability of the held data is left to the testbench:
       ``reset_sweep`` cuts tap writes, tap reads, capture reads and
       ``CONFIG_UPDATE`` in each of their first 12 ``pclk`` cycles and
       checks the outcome. No assertion checks it.
   * - ``set_max_delay`` and ``set_false_path -hold``, ``clk_core`` to
       ``pclk``
     - func_A, func_B
     - 95
     - Status bundles and access answers, held and qualified by a
       synchronized toggle.
     - As above (the same two entries).
   * - ``set_max_delay`` and ``set_false_path -hold``, ``pclk`` to ``clk_a``
       and to ``clk_b``
     - func_A, func_B
     - 3 and 3
     - ``CLK_SEL`` into the request synchronizer of each branch.
     - ``synchroniser`` entry (``u_apb_regs.clk_sel``), proved by the
       crossings check. Testbench run ``clock_switch``.
   * - the same from ``scan_clk``, which is the APB clock in shift
     - shift
     - 3 and 3
     - As above, with the APB registers on ``scan_clk``.
     - None in this mode: the crossings check does not search shift. The
       structure is the one proved in the functional modes.
   * - ``set_max_delay`` and ``set_false_path -hold``, ``clk_a`` and
       ``clk_b`` to the APB clock
     - all
     - 1 and 1
     - Branch enables into the ``CLK_STATUS`` synchronizers.
     - ``synchroniser`` entry (``u_clk_mux.enable_a``, ``enable_b``), proved
       in the functional modes. Testbench run ``clock_switch``.
   * - ``set_max_delay`` and ``set_false_path -hold``, ``clk_a`` to
       ``clk_b`` and ``clk_b`` to ``clk_a``
     - all
     - 1 and 1
     - Each branch enable into the interlock synchronizer of the other
       branch.
     - ``synchroniser`` entry, proved in the functional modes. Testbench run
       ``clock_switch`` (interlock with ``clk_b`` stopped) and
       ``make switch_sim``.
   * - ``set_max_delay`` and ``set_false_path -hold`` from ``core_rst_n``
       and ``presetn``
     - all
     - 18 (func_A, func_B), 14 (shift)
     - Both resets assert asynchronously and reach only the reset
       synchronizers, the clock switch and the ``rx_out_valid`` clear. The
       bound makes the assertion reach every synchronizer within one
       ``clk_a`` period.
     - ``reset`` entry of ``signoff/im2c.toml``, proved by the crossings
       check in the functional modes (28 crossings), not searched in shift.
       Testbench runs ``resets`` and ``reset_sweep`` (each reset alone and
       both, at the minimum length of 80 ns).

In ``shift`` the APB registers shift on ``scan_clk``, the master of
``clk_core`` in that mode, so their paths to and from the core are timed as
one clock with hold, and the ``pclk`` crossing exceptions above are not set.

The layout's own constraints (``constraints/im2c_flow.sdc``) serve placement,
the clock tree and routing only, and are not handed off. They leave
``scan_en`` and ``test_mode`` free, so repair sees shift and functional paths
together. They add three kinds of exception to those above:

* ``pclk`` and ``scan_clk`` are logically exclusive clock groups, because the
  ``pclk`` test multiplexer passes one of them.
* Setup between ``scan_clk`` and ``clk_core`` is bounded at 813.8 ps and hold
  is kept, because in shift ``scan_clk`` is the master of ``clk_core`` and
  only hold is real.
* ``scan_clk`` to and from ``clk_a`` and ``clk_b`` is bounded like the
  crossings above.

No proof stands behind them. The sign-off command reads only the three mode
files.

Resets
------

Both resets are active low and asserted asynchronously at any time. Each is
released through a reset synchronizer in every clock domain that it reaches,
and no port accepts a transfer while the logic behind it is in reset (the
specification, section "Resets"). Each must be held for at least 8 ``pclk``
cycles (80 ns), which covers the longest chain that it clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it keeps
   * - ``core_rst_n`` alone
     - 80 ns
     - data path state, taps, ``OVERRUN``, capture state and both ends of
       every handshake. The shadows return to their reset values until the
       next ``CONFIG_UPDATE``.
     - the APB registers, ``CLK_SEL`` and the running clock
   * - ``presetn`` alone
     - 80 ns
     - the APB registers and both ends of every handshake
     - the shadows, so the core runs on as configured, ``CLK_SEL`` and the
       running clock
   * - both
     - 80 ns, with ``clk_a``, ``clk_b`` and ``pclk`` running
     - all of the above, ``CLK_SEL`` and the clock switch, so ``clk_core``
       stops and restarts on ``clk_a`` after the release
     -

A core access in flight when either reset asserts ends with PSLVERR. While the
core, or the ``pclk`` end of its handshake, is in reset,
``STATUS.CORE_RESET`` reads 1 and every core access,
``CONFIG_UPDATE`` and ``CAPTURE_START`` ends with PSLVERR. ``rx_out_valid`` is
low for the whole of a core reset, even while ``clk_core`` is stopped.

Power
-----

The supply pins are vertical M7 straps over the whole core height (y = 2.15
to 150.13 um), 0.544 um wide: 38 ``VDD`` straps at x = 4.524 + 5.4k um and 39
``VSS`` straps at x = 3.66 + 5.4k um. The block has no supply pin below M7 and
no second supply.

The drop analysis assumes the chip's M8 straps, since the chip is not drawn
yet: horizontal, each supply every 40 um, ``VDD`` at y = 16 + 40k um and
``VSS`` at y = 36 + 40k um from the block's lower edge. That gives four
``VDD`` rows and three ``VSS`` rows, and the block is fed only where they cross
its M7 pins (152 ``VDD`` and 117 ``VSS`` points, which
``scripts/power_sources.py`` writes into the sign-off configuration from the
routed DEF). Each copy must be placed so that the chip's straps cross at
these heights. Another pattern needs the points written again and the drop
analysis run again.

.. list-table:: Static drop, run ``signoff-05``, ideal supplies at the feed points
   :header-rows: 1

   * - Rail
     - Drop
     - Worst place
     - Limit
   * - ``VDD``
     - 1.26% (7.97 mV)
     - clock leaf buffer of ten clock gates at (52.70, 51.03) um
     - 2%
   * - ``VSS``
     - 1.79% (11.3 mV)
     - the same buffer, at (52.70, 51.30) um
     - 2%

The 2% per rail is the block's share of the chip's drop budget, counted from
the M8 crossings down. The chip's own grid, from its supply to those
crossings, must be budgeted on top of it, because the two drops add. The block
leaves 0.74 points of its share unused on ``VDD`` and 0.21 on ``VSS``.

Sign-off measures power in one mode and corner, ``func_A`` at SS, on the
testbench's workload (both streams at full rate with the canceller adapting),
with the activity of the routed netlist and its extracted parasitics. The
SRAM figures rest on typical-only views and the specification's 2.0 mW per
256x64 and 1.2 mW per 256x32, so every figure below is an estimate.

.. list-table:: Power on the workload, ``func_A`` at SS, run ``signoff-05`` (mW)
   :header-rows: 1

   * - Part
     - Power
   * - SRAMs (their Liberty power and the specification's per-macro figures)
     - 80.6
   * - registers
     - 5.2
   * - logic
     - 7.2
   * - clock network
     - 5.6
   * - total, of which leakage 2.8
     - 98.7

Glitch power is left out, because the activity comes from a run without cell
delays. ``func_B`` was not measured, because the sign-off command measures the
one mode that the specification's limits name. It runs the same cycle schedule
at 0.8 of the clock, so scaling the dynamic power by 0.8 and keeping the
leakage and the per-macro figures (25.6 mW for the 16 SRAMs) gives about
85 mW. This is an estimate by arithmetic on the ``func_A`` figures of
``signoff-05``, not a run. Eight copies in ``func_A`` draw about 790 mW, or
1.25 A at 0.63 V.

Test
----

Every flop except the reset synchronizers and the flops of the clock switch is
a scan flop, on one of 16 chains from ``scan_in[k]`` to ``scan_out[k]``. The
chains shift at 100 MHz on ``scan_clk``, which reaches the ``clk_core`` flops
through the core test multiplexer and the APB registers through the ``pclk``
test multiplexer. Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the
APB registers alone. Every scan flop is an SDFH, whose output QN inverts, so
a chain's output is its input inverted once for each inversion along it.

.. list-table:: Chains of run ``final-07`` (``make scan_shift`` in ``signoff-05``)
   :header-rows: 1

   * - Chains
     - Flops
     - Flops of
     - ``scan_out`` against ``scan_in``
   * - 0, 2, 4, 5, 9, 12, 14
     - 513 each
     - ``clk_core``
     - inverted
   * - 1, 3, 8, 11, 13
     - 512 each
     - ``clk_core``
     - true
   * - 6
     - 515
     - ``clk_core``
     - inverted
   * - 7, 10
     - 514 each
     - ``clk_core``
     - true
   * - 15
     - 566
     - APB registers
     - true

The 8,260 scan flops all lie on a chain, and the scan shift simulation shifted
every chain and passed. The chain lengths follow from placement, so they
change with each layout.

.. list-table:: Static test inputs by mode
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - func_A, func_B
     - 0
     - 0
   * - shift
     - 1
     - 1

Scan capture (``test_mode`` at 1, ``scan_en`` at 0) is not one of the three
sign-off modes, so its timing is not checked.

Hand-off views
--------------

``make views`` writes the views that the chip reads into
``build/flow/views``, from the files of the final stage. It reads that stage
and never reruns it, and it fails while the stage has not finished. The
Liberty models and the abstract are written by the layout tool from the final
database, and the other views are copies.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - What it leaves out
   * - abstract
     - ``im2c.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database.
       It has the outline, every signal pin with its shape, and ``VDD`` and
       ``VSS`` as the M7 straps.
     - Each of M1 to M7 is one obstruction over the whole outline, so the
       chip routes over the block on M8 and above and meets the signal pins at
       the edges. No antenna figures are given.
   * - timing models, each mode at SS and FF
     - ``im2c_func_A_SS.lib``, ``im2c_func_A_FF.lib``,
       ``im2c_func_B_SS.lib``, ``im2c_func_B_FF.lib``,
       ``im2c_shift_SS.lib``, ``im2c_shift_FF.lib`` (cell ``im2c`` in each)
     - ``write_timing_model`` on the final database with its SPEF, clocks
       propagated, under the mode's constraints less their
       ``set_driving_cell`` lines, one mode and one corner in each session.
       The model writer counts the clock ports' driving cell into every
       arc, and with a second corner loaded it gives every model the slow
       corner's clock-to-output, so the constraints carry no driving cell
       and each session loads one corner.
     - Paths inside the block, the crossing exceptions and the reset bound
       (see Timing with the models below). The chip's own drivers set the
       input slews.
   * - routed netlist
     - ``im2c.v``
     - copy of the final stage's netlist
     - filler and tap cells, and the supply connections
   * - parasitics
     - ``im2c.spef``
     - copy of the final stage's extraction
     - The kit has one set of extraction rules, so one SPEF serves both
       corners.
   * - layout
     - ``im2c.gds``
     - copy of the final stage's GDS, merged from the final DEF with the
       kit's cell layouts
     - The SRAMs have no layout in the kit and stay as their LEF outlines.
   * - constraints by mode
     - ``im2c_func_A.sdc``, ``im2c_func_B.sdc``, ``im2c_shift.sdc``
     - copies of the sign-off constraints of each mode, with the pieces that
       each one sources from ``constraints/`` written in their place
     - They still source the sign-off command's ``sdc.tcl`` for
       ``at_mean_arrival``, which needs the routed parasitics to find the
       register nearest the mean clock arrival. The driving cells and loads
       are the environment assumed in the port timing table above.

``make compare-views`` compares every model with flat timing of the routed
database under the same port budgets, and ``make check-lef-pins`` compares
the abstract's pins with the routed DEF. Both ran on the views of
``final-07`` in run ``views-02``. The abstract's pins pass. Every judged port
group of every model came within 1.9 ps of flat timing, except RX in hold at
SS, where the models read 5.3 ps (``func_A``, ``func_B``) and 5.5 ps (shift)
more slack than the routed block. A model's pin is a lumped capacitance,
and the net from ``rx_in_i[1]`` to its first buffer has 17 ps of wire at SS,
so a driver at the chip reaches that pin 7.5 ps later than on the routed
block. The chip must keep 6 ps of hold margin on the ``rx_in_*`` pins at SS.

Timing with the models
----------------------

Each model holds the block's port timing in one mode: the setup and hold
requirement of every input against the clock pin of its registers, the
clock-to-output delay of every output, and the insertion delay from each
clock pin. The chip times each mode with that mode's model, at the corner
that it times. The ``func_A`` models have their port arcs on ``clk_a``, the
``func_B`` models on ``clk_b`` and the shift models on ``scan_clk``, so a model
of another mode leaves the data ports unconstrained. Run ``views-02`` gives
their agreement with flat timing of the routed database.

The models leave out the following, and the chip's timing treats each as
stated.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Left out
     - In the block
     - At the chip
   * - paths between registers inside the block, the SRAMs included
     - signed off with the block in the three modes at SS and FF
     - not timed again
   * - the crossing exceptions (``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``pclk`` and ``clk_core``, between
       ``pclk`` and ``clk_a`` or ``clk_b``, and between ``clk_a`` and
       ``clk_b``)
     - Every crossing lies between two registers of the block, so the model
       has no arc for it. The model writer leaves out every exception that
       names ``-to`` or ``-through``, and no port arc depends on one.
     - No exception of the block is repeated at the chip. ``clk_a``,
       ``clk_b`` and ``pclk`` are unrelated at the block's pins, and no path
       of the chip may be timed from one of them to another through the
       block.
   * - the clock switch's internal paths (the ``CLK_SEL`` synchronizer of
       each branch, the interlock between the branches, the branch enables
       into ``CLK_STATUS``, the branch clock gates)
     - timed in the block's sign-off and held by the netlist simulation of
       switches (``make switch_sim``)
     - Each mode is timed as static, with the insertion of that mode's
       model. A switch stops ``clk_core`` for a few cycles, which no model
       shows, so the DFE neighbours must follow the sequence under Clock
       switch.
   * - the reset bound (``set_max_delay -ignore_clock_latency`` of 813.8 ps
       from ``core_rst_n`` and ``presetn``, no hold)
     - The assertion reaches every reset synchronizer within 296 ps of the
       pin at SS (run ``views-02``, ``func_A``).
     - The model writes these paths as plain setup arcs against ``clk_a``,
       ``clk_b``, ``pclk`` or ``scan_clk``, with the clock insertion counted
       in, and has no hold arc. They read 116 to 244 ps more slack than
       the bound (run ``views-02``), so they prove nothing about it. The
       chip times its reset nets to the pins with a bound of its own and no
       hold check (``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold`` from its reset sources, which also cover the
       model's arcs).
   * - the clear of ``rx_out_valid`` by ``core_rst_n``
     - The assertion of ``core_rst_n`` clears ``rx_out_valid`` through the
       asynchronous clears of the core reset synchronizer and of the strobe's
       register, 570 ps after the pin at SS and 284 ps at FF (run
       ``views-02``). The timer leaves out the arcs of asynchronous clears
       unless asked, and the comparison asks for them to show this path.
     - The model has no arc from ``core_rst_n`` to ``rx_out_valid``. The
       fall of ``rx_out_valid`` in a core reset is asynchronous to
       ``clk_core``, so the channel filter must be held in reset with the
       block or must not act on ``rx_out_valid`` while ``core_rst_n`` is
       asserted.
   * - the clock path shared with the reference register
     - The port budgets count from a register near the mean clock arrival,
       and the block's timer credits the clock path that this register
       shares with the input registers of ``clk_core`` (the pin, the
       switch, the trim stage and the top of the tree), 12 to 21 ps in the
       functional modes and 4 to 16 ps in shift (run ``views-02``).
     - The neighbours do not share the block's tree, so the chip gets no
       such credit. Its port slacks with the model are that much below the
       block's sign-off, and the comparison is made without the credit.
   * - the derate of delays
     - The setup and hold requirements carry the block's 5% derates. The
       clock-to-output delays do not.
     - The chip derates the block's instance like any cell (0.95 early,
       1.05 late). Without that, the outputs read up to 26 ps too much
       slack at SS in run ``views-02``.
   * - scan capture (``test_mode`` at 1, ``scan_en`` at 0)
     - not a sign-off mode, not timed
     - not timed with the models
   * - slews beyond the tables
     - The models' tables end at 250 ps of input slew, the block's
       transition limit.
     - The chip drives the block's inputs within 250 ps.

The functional models also carry arcs from ``scan_in`` and to ``scan_out``,
because the timer keeps the scan flops' SI checks with ``scan_en`` at 0.
They hold the same 400 ps budget as in shift and need no exception.
