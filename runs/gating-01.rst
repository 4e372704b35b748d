gating-01: clock gates for the data banks
=========================================

This run is an RTL change after the RTL freeze, made for the closure review
of the clock gating coverage. ``final-06`` gated 2,132 of its 8,287 register
bits behind 194 clock gates (25.7%), in a block whose data moves once in 4 or
8 cycles.

``make register_activity`` ran the workload (``+test=workload``) in the
simulator with a full dump and counted, for every register bank of the
synthesized netlist, the edges of its clock in the workload window
(190 to 6,990 ns, 8,354 ``clk_core`` edges) at which it changed. On the RTL
and netlist of ``final-06``, 444 banks of 6,155 bits were ungated. Those of
four bits or more that load in at most half of the cycles:

.. list-table:: Ungated banks of ``final-06`` that load in at most half of the cycles
   :header-rows: 1

   * - Banks
     - Bits
     - Loads per cycle
     - Why ungated
   * - decimator history (``odd``, ``even``), ``dec_i``, ``dec_q``
     - 1,188
     - 0.084 to 0.086
     - synchronous reset
   * - tap weights and copies (8 taps)
     - 640
     - 0.082 to 0.083
     - synchronous reset
   * - config shadows
     - 372
     - 0.000
     - synchronous reset, reset in the enable
   * - regressors, estimate ``y``
     - 320
     - 0.083 to 0.084
     - synchronous reset
   * - Farrow history, ``x_i``, ``x_q``
     - 248
     - 0.085
     - synchronous reset
   * - step unit pipeline (squares, denominator to step, error products)
     - 750
     - 0.001 to 0.167
     - no enable
   * - step unit ``power``, ``step``, ``scaled_i``, ``scaled_q``
     - 108
     - 0.083 to 0.084
     - synchronous reset
   * - timing loop integrator and delay
     - 52
     - 0.000
     - synchronous reset
   * - RX path ``e``, ``rx_out``; envelope; NCO phase and products; coarse
       delay reference and write pointer; capture read data and pointer;
       tap and core-access read data; overrun counts; update enables
     - 339
     - 0.000 to 0.171
     - synchronous reset
   * - Farrow ``factor``
     - 16
     - 0.171
     - no enable
   * - APB registers, read data, core-access request fields (pclk)
     - 480
     - 0.006 to 0.093 of ``pclk``
     - not found (34 bits late or untimed)

Every bank behind a synchronous reset was ungated for one cause, which a
scratch synthesis of the block isolated. Synthesis does gate an enable that a
synchronous reset overrides, by folding the reset into the gate's enable, but
only where each term of the enable is timed. The core reset comes from the
retiming flops of ``im2c_reset_retime_hold``, which are set asynchronously
while both resets are asserted, and synthesis gates no enable that such a
reset reaches. A scratch build in which those flops had no asynchronous set
gated 5,409 bits behind 482 gates. Writing the reset into the enable by hand
(the enable or the reset) was also tried on the shadows, and left them
ungated for the same reason.

Fix:

- Data registers whose contents a valid qualifies lose their reset.
- Banks that need their reset take ``data_rst``, a copy of the core reset
  from a plain flop beside the retiming flop. It is the same signal as the
  core reset except at the first edge after the clock switch starts, where the
  valid flags are still cleared by the core reset. The shadows load on a copy
  of their load condition that uses the data resets.
- The step unit's pipeline loads each stage at its own frame stage (E2 to
  E9), and the squares at E8 and E9 after the regressor shift. Each stage is
  read one edge after it loads and is written again eight edges later, so the
  step latched at E9 is the one of the free-running pipeline.
- The capture write pointer, which is set at each capture start, loses its
  reset.

Control flags, synchronizers and the clock switch keep the core reset with
its asynchronous set. After the change synthesis reports 539 clock gates for
6,109 bits, none of which keeps its enable multiplexer, 32 bits in sets too
small for a gate and 34 bits with a late or untimed enable.

Of the 2,180 bits still ungated, 1,480 sit in 82 banks that change in more
than half of the cycles (tap and timing-loop multipliers, the adder tree, the
input registers, frame counters), and 164 in banks of one to three bits. The
banks of four bits or more that load in at most half of the cycles and are
still ungated:

.. code-block:: text

   bank                                          bits gated clock      loads  share
   u_apb_regs.prdata                               32     0 pclk          34  0.050
   u_apb_regs.registers                           372     0 pclk          21  0.031
   u_apb_regs.wait_count                            6     0 pclk           4  0.006
   u_core_access.rdata                             32     0 pclk          32  0.047
   u_core_access.request_address                   12     0 pclk          16  0.024
   u_core_access.request_wdata                     20     0 pclk          16  0.024
   u_core_access.wait_count                         6     0 pclk          63  0.093
   u_farrow.factor                                 16     0 clk_core    1431  0.171
   u_nlms.frame_update                              8     0 clk_core       1  0.000
   u_status_cdc.rx_count                           16     0 -              0  0.000
   u_status_cdc.tx_count                           16     0 -              0  0.000

Their reasons, where one was found: the Farrow's multiplier runs without a
break while samples arrive (its ``run`` flag rose once and fell once in the
window), so an enable for ``factor`` would stay open. The two overrun counts
match in number the 32 bits that synthesis reports in sets too small for a
gate, and the 34 late or untimed bits match the pclk request fields of the
core access (``request_address``, ``request_wdata``, ``request_write``,
``request_capture``). For the other pclk banks and ``frame_update`` synthesis
gives no gate and no reason. Three scratch syntheses, one without the
exclusion of ``pclk`` and ``scan_clk``, one with a generated clock at the pclk
test multiplexer and one with a 1 ns APB input delay, gated none of the pclk
banks either. These stay open.

The first layout of this RTL failed sign-off's port check::

  FAIL  electrical   27 of 28 items passed, 559 s
          fail port_buffers: 3 ports meet logic with no buffer or pad between: apb_paddr[15], apb_paddr[8], apb_paddr[9]

Placement had left each of these pins with its port buffer alone, and setup
repair after the tree, which rebuilds logic cones, connected an AND-OR and an
OR gate straight to the pins (``apb_paddr[8]`` to ``_087566_/B1``). The
new netlist moved the cones, and ``final-06`` had not shown it. Placement now
marks every signal port net don't-touch once ``buffer_ports`` has run, and the
layout was run again from placement. That first layout also read 16.4% SLVT
and +14.0 ps of hold. The figures below are from the second one.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-06``
     - ``gating-01``
   * - register bits behind a gate
     - 2,132 of 8,287 (25.7%)
     - 6,109 of 8,289 (73.7%)
   * - clock gates, switch gates excluded
     - 194
     - 539
   * - enables left ungated as late or untimed
     - 34 bits
     - 34 bits
   * - workload power, func_A (sign-off)
     - 102.45 mW
     - 98.57 mW
   * - of which registers (sequential)
     - 9.26 mW
     - 5.54 mW
   * - of which clock network
     - 5.28 mW
     - 5.31 mW
   * - of which combinational
     - 7.29 mW
     - 7.11 mW
   * - of which leakage
     - 2.63 mW
     - 2.79 mW
   * - of which SRAMs (estimate)
     - 80.61 mW
     - 80.60 mW
   * - worst clock-gate enable setup, func_A at SS
     - +268.8 ps
     - +117.3 ps (``clockgate$_128``)
   * - worst clock-gate enable setup, func_B at SS
     - +403.5 ps
     - +320.7 ps
   * - worst clock-gate enable hold, func_A and func_B at FF
     - +54.0 ps
     - +57.4 ps (``clockgate$_396``)
   * - setup WNS, func_A at SS, routed (flow)
     - +30.8 ps
     - +31.2 ps
   * - hold WNS, worst mode at FF, routed (flow)
     - +10.6 ps (shift)
     - +6.7 ps (shift)
   * - synthesized cells
     - 48,176
     - 47,605
   * - instances (cells and SRAMs), routed
     - 53,455
     - 52,969
   * - utilization, routed
     - 54.4%
     - 54.5%
   * - SLVT share of logic cells
     - 8.1%
     - 8.6%
   * - clock path cells
     - 610
     - 807
   * - clock insertion max, func_A SS / FF
     - 281.5 / 177.0 ps
     - 294.1 / 187.0 ps
   * - clock skew, SS / FF
     - 38.9 / 27.1 ps
     - 54.4 / 36.9 ps
   * - port registers from their mean, SS / FF
     - (not noted)
     - 11.1 / 9.8 ps

The outline is the frozen one (core 30,665 um2). The register power falls by
two fifths, and the block's power by 3.8%, since the SRAM estimate is 82% of
it. The clock network's power does not rise, although the tree now has 807
cells on its path. The power of ``final-06`` is the same check run on its kept
copy (``-D flow=``), which gave the 102.45 mW of ``signoff-03`` again.

The enable figures come from the clock gate report
(``flow/clock_gate_report.tcl``) on the routed database. Every one of the
1,082 enable and test-enable pins of the 541 ``ICG`` cells (the two of the
clock switch included) has a setup and a hold slack in func_A and func_B at
SS and FF, so no gate is left untimed.

Checks on the RTL:

- ``make xcheck xcheck-negative``: pass (``XCHECK PASS 492 clk_core cycles
  checked``), and the run without resets failed as it must.
- ``signoff run signoff/im2c.toml --only lock,design,bench``: lock, design
  and bench passed (17 of 17 bench items).
- ``--only mutants``: passed, 30 of 30 over all modules and 19 of 20 in
  control logic caught, one proved equivalent and one set aside by rule and
  redrawn. The one survivor is the known ``cfg_load`` stuck at 1 in the
  timing loop's delay load, now drawn as number 100. No new survivor.
- ``make register_activity-negative``: a record naming a register that the
  run lacks failed the measurement, as it must.

Checks on the second layout:

- ``--only gatesim``: passed, 22 of 22 items (every bench run on the
  synthesized and the final netlist from three random starts and from all
  ones).
- ``make equiv`` on the placed netlist: both proofs exit 0 (layout 2 s, RTL
  34 s).
- ``--only power``: passed, ``power_mw=98.567``.
- ``--only slack,electrical,constrained``: all three passed, setup
  +36.4 ps and hold +8.2 ps (``signoff-03`` on ``final-06``: +34.0 and
  +10.7 ps)::

    PASS  electrical   28 of 28 items passed, 524 s
    PASS  slack        69 of 69 items passed, 524 s
    PASS  constrained  26 of 26 items passed, 1572 s
    figures: period_ns=0.8138 setup_slack_ns=0.036446 hold_slack_ns=0.008194 timed_endpoints=54292
- ``--only rtl,structure,crossings``: all three passed on the synthesized
  netlist, which the port change did not touch (rtl: 926 of 25,893 compare
  points rest on random cycles, as the check notes).
- ``make scan_shift``: ``SCAN PASS``, 16 of 16 chains. ``make check-floorplan``
  (22 passed) and ``make check-slvt`` (3 passed).
- ``make switch_sim``: 0 of 8 runs passed, on the 407 ps phase floor alone
  (no switch phase or sequence line, timing-check violations only on the
  synchronizer first stages), as on ``final-06``. Lowest phases: switch
  output 400 ps and register clock pin 397 ps at SS, 403 and 398 ps at FF,
  against 396 and 393 ps at SS and 403 and 400 ps at FF on ``final-06``.
- ``make equiv-negative`` (on the first layout): fails. The layout mutant gave
  a difference (exit 1) as it must, but the mutant in the synthesized
  netlist, an AND made an OR in front of ``u_nlms.imag_update[0]``, ended
  without an answer (exit 2) after 1,090 s instead of a difference. On
  ``final-06`` the same rule picked ``u_rx_path.e_q[6]``, whose reset made
  the AND gate and which reaches ``rx_out`` in one cycle. The RX path
  registers lost their reset here, so the rule now falls through to the NLMS
  engine, where the change shows only after a tap update. This is a miss of
  the negative run, which needs a mutant site that the proof can reach, and
  it stays listed.

Not run on this layout: the rest of the sign-off (clocks, coverage, IR drop,
DRC, LVS and the others). The README's insertion and skew figures are still
those of ``final-06``. The bench in the simulator's four-state mode (not a
sign-off run) ends ``reset_sweep +access=read`` and ``clock_switch`` with an
unknown ``apb_prdata`` on capture reads. The RTL of ``final-06`` does the
same, so it is not from this change.
