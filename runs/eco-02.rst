Run eco-02: the project's own checks on the ECO layout of release 1.1
=====================================================================

A fresh checkout of commit 266c2cc with an empty build folder ran
``make final`` and then ``make eco`` (8 threads), from the same ECO inputs
as ``eco-01``. The stage gave the same lines as ``eco-01``::

  eco edit: 256 cells added, 185 removed, 5 flops and 0 clock gates new
  eco ports: 213 port buffers moved beside their pins, 13 unread inputs without one, 1 with other loads than one buffer left in place (test_mode)
  eco ports: largest buffer distance from its pin 3.67 um (rx_in_q[0]), median 2.41 um
  eco repair: 41 design, 58 setup and 3 hold cells added
  eco cells: 358 added, 185 removed, 65 resized, 160 moved; 1094 nets routed again
  instances 54904 (54888 cells, 16 SRAMs), 6133 taps, 414393 fillers

Then ``make eco-views`` and every check of ``make eco-checks`` ran on that
layout. A first pass, one check after the other, gave the clock and clock
gate reports, the X check, the floorplan and SLVT checks, and was stopped
during the floorplan self-test to save time; the rest ran in five groups
side by side, the self-test again in full. The equivalence targets
of ``tools/equiv.mk`` and the pin order check were changed during the run,
as the table says, and the final forms are those of commit 85374f8.

.. list-table:: Own checks on the ECO layout
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - clock report
     - pass: ``clk_core`` 317.7 ps latest at SS and 197.5 ps at FF in
       func_A (316.6 and 196.7 ps in func_B), skew 33.7 and 22.6 ps, port
       registers within 7.9 and 3.7 ps of their mean, 7,738 sinks; ``pclk``
       162.8 and 103.3 ps latest, skew 7.6 and 7.0 ps, 574 registers
   * - clock gate report
     - pass: 541 gates, 1,082 enable pins; worst enable setup 165.9 ps
       (func_A, SS), worst hold 51.7 ps (FF)
   * - X check and its negative
     - pass: 492 ``clk_core`` cycles on the patched RTL; the bench without a
       reset failed, as it must
   * - floorplan and scan check, SLVT, their self-test
     - pass: every floorplan, pin and scan item; 8,265 scan flops on 16
       chains, the 568 ``pclk`` flops on chain 15 alone, no chain ending on
       a synchronizer's first stage; SLVT 8.44% of instances, all 859 clock
       path cells SLVT; every faulty copy failed
   * - scan shift at the new lengths, its negative, the stitch record's
       negative
     - pass: all 16 chains shifted, chains 6 and 7 at 516 and chain 15 at
       568 flops with their outputs true, each length equal to
       ``stitch.txt``; the cut chain 7 failed alone; a record with chain 6
       one flop longer and a record with an unread line failed
   * - NLMS latency and its negative
     - pass: 9 cycles at most over the 12 bench runs of the patched bench
       (``overrun_clear`` makes no update); updates 8 and 7 edges late
       fired the assertion and the checker
   * - timing models against flat timing, abstract pins, their negatives
     - pass: every judged group of all six models within 2.0 ps of flat
       timing, RX in hold -1.2 ps at SS and -1.5 ps at FF; the two wrong
       models failed; 233 pins and 308 shapes of the abstract equal the
       routed DEF, and the five bad abstracts failed
   * - ``rx_out_valid`` clear by ``core_rst_n``
     - 655.5 ps at SS, 323.4 ps at FF (570 and 284 ps in ``views-02``)
   * - switch simulation, its negative, clock stages
     - **fail**, the pending phase floor: 0 of 8 runs pass, each on phases
       under 407 ps only. Shortest 405 ps (low at the switch output and a
       register clock pin, FF) and 406 ps (high at a register clock pin,
       SS); in whole ps over the 7,722 sinks 401 ps at both corners, edge
       difference -4.8 to +1.2 ps (SS) and -1.0 to +2.3 ps (FF). The
       broken interlock failed its three runs, as it must.
   * - equivalence with the patched RTL
     - pass: the routed ECO netlist against the patched RTL, exit 0 in 44 s;
       the patched synthesis against the patched RTL, exit 0 in 39 s; the
       routed netlist against the patched synthesis with clock gates taken
       as enables, exit 0 in 9 s
   * - equivalence negatives
     - the mutant in the routed netlist against the patched RTL: exit 2
       after 994 s with no suspect named; the rule of that time passed it,
       and the corrected rule of commit 1304655 fails it (run ``eco-03``,
       listed miss). Against the patched synthesis: exit 2 in 11 s, the
       verdict naming the data of ``u_polyphase_decim.odd_i[0][0]`` as
       differing (accepted under the rule of commit 1304655). The mutant of
       the patched synthesis against the RTL was stopped before its end;
       it ran whole in ``eco-03``.
   * - pin order and its negative
     - pass: the table from the ECO's DEF equals ``doc/pin_order.rst``; the
       DEF with ``rx_in_i[1]`` moved by 36 nm failed on that pin

Changes made on what this run showed
------------------------------------

- The released layout proof, which pairs each register's clock net, gave
  exit 1 on ``u_status_cdc.hold_rx_count[9]``. Synthesis splits the
  snapshot bank over five gates of one enable, and the new bit moves
  ``hold_rx_count[9]`` from the fifth to the fourth, while the ECO keeps it
  on its released gate. The ECO's layout proof now takes clock gates as
  enables, and a proof of the routed netlist straight against the patched
  RTL was added (commit a307209). ``eco/README.rst`` had named
  ``hold_tx_count[15]`` as the register that moves; both synthesis netlists
  read gate by gate show ``hold_rx_count[9]``.
- A self-test of the negatives' rule on copies of the checker's output
  showed that the rule for exit 2 passed whatever the diagnosis named,
  since the ``grep`` was piped through ``cut``. Both rules now test the
  ``grep`` (commit 1304655).
- The pin order table of release 1.1 had no check; ``make eco-pin-table``
  and its negative were added.
- The checks took over an hour one after the other; ``make eco-checks`` now
  runs four side by side (commit 85374f8). That form was first run in
  ``eco-03`` (``runs/eco-01.rst``).

What was not checked here
-------------------------

- The mutant of the patched synthesis against the RTL (stopped, see above).
- Scan capture, as in release 1.0.
