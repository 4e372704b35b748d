final-04: hold buffers from clocks that never meet
==================================================

``final-03`` met every mode at both corners but carried 5,868 hold buffers,
a tenth of its instances. Before hold repair after the tree, 1,906 endpoints
missed hold at FF, by up to 105 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 1906 endpoints with hold violations.
           0 |  0 |  0 |  0 | +0.0% | -104.950 | -54669.578 | u_core_access.request_address[10]$_DFFE_PP_/D
   [INFO RSZ-0032] Inserted 5014 hold buffers.

Of the endpoints that the hold buffers fed, 415 were the scan inputs of the
APB chain (566 flops), against 325 in the whole NLMS engine. The flow's
constraints leave ``test_mode`` free, so the APB registers are clocked by both
``pclk`` and ``scan_clk`` through the pclk test multiplexer, and the two clocks
were related: every APB path launched by ``pclk`` was also checked for hold
against ``scan_clk``, which reaches the same registers about 60 ps later
through the ``scan_clk`` tree. No mode has such a path, since the multiplexer
passes one clock or the other.

Fix: the flow's constraints make ``pclk`` and ``scan_clk`` logically exclusive
(``set_clock_groups -logically_exclusive``), which is what the multiplexer
does. The relation of ``scan_clk`` to ``clk_core``, which stands for the
shift-mode crossings, stays as it was. The sign-off modes do not change.
Synthesis reads the same constraints, so the netlist moved a little (49,210
cells against 48,112) and the outline with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-03
     - final-04
   * - endpoints missing hold before repair, after the tree
     - 1,906 (worst -105.0 ps)
     - 1,000 (worst -36.6 ps)
   * - hold buffers in the routed netlist
     - 5,868
     - 2,083
   * - instances (cells and SRAMs)
     - 57,425
     - 54,664
   * - core
     - 206.71 x 147.69 um
     - 207.25 x 147.96 um
   * - utilization, routed
     - 55.7%
     - 54.9%
   * - SLVT share
     - 13.6%
     - 8.1%
   * - setup WNS, func_A, SS, routed
     - +29.2 ps
     - +20.3 ps
   * - hold WNS, worst mode at FF, routed
     - +6.0 ps (shift)
     - +9.6 ps (shift)

The same change was first tried in a scratch build of the flow with the same
result. In ``final-04`` the worst setup path is the timing loop's multiplier
(``u_timing_loop.operand_operation[1]`` to ``partial_sum[19]``, +20.3 ps),
and the worst hold is ``apb_paddr[11]`` into
``u_core_access.request_address[11]`` in ``shift`` at FF (+9.6 ps).

.. list-table:: Clock figures, routed and extracted (scripts/clock_report.tcl, ps)
   :header-rows: 1

   * - Mode, corner
     - Insertion max
     - Skew
     - Port registers from their mean
   * - func_A, SS
     - 282.2
     - 37.0
     - 5.2
   * - func_A, FF
     - 178.5
     - 22.8
     - 4.8
   * - func_B, SS
     - 282.3
     - 37.0
     - 5.2
   * - func_B, FF
     - 177.9
     - 22.8
     - 4.8

The GDS merge's own check was seen to fail on a bad input: with the SLVT
cell library's GDS replaced by the RVT one, it stopped on the SLVT cells
(``stream: cells without layout: AND2x2_ASAP7_75t_SL, ...``, exit 1). That
test also showed that KLayout ends with 0 and drops the message when a script
calls ``sys.exit`` with a text, so the script now prints the failure and
exits with 1.

Sign-off on ``final-04`` (``--only constrained,slack,clocks,electrical,routing``)
passed all five checks:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        69 of 69 items passed
   PASS  routing      5 of 5 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   figures: setup_slack_ns=0.028339 hold_slack_ns=0.007853 clock_skew_ns=0.014268
            port_skew_ns=0.006737 clock_slew_ps=24.699 router_violations=0

Not run: the other sign-off checks, among them DRC and LVS on the GDS, the
grid, power and IR drop, equivalence and the netlist simulation.
