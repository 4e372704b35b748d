final-01: clock tree, routing and final views on the current RTL
================================================================

The first run of the whole flow from synthesis to the final DEF, GDS,
netlist and picture, on the RTL with the shortened tap multiplier and
timing-loop paths (``NLMS_TAPS`` = 12). Synthesis gave 57,163 cells with 193
clock gates; the floorplan derived a core of 214.87 x 153.36 um (53.0%). The
whole flow took about five minutes on 8 threads.

.. code-block:: text

   [INFO CTS-0901]  Latency 249.9 - 264.9 ps, skew 15.0 ps, largest slew at a register 36.7 ps
   [INFO RSZ-0046] Found 2156 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4232 hold buffers.
   [INFO GRT-9038] Overflow of the first routes: 4907 tracks on 2857 gcell edges
   [INFO GRT-9011] Tightest area (185.8, 74.1) (188.1, 76.4) um: 96% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 0.
   [INFO RCX-0911] Round 1 kept: setup slack 4.116, total 0.000, hold slack 12.558, pins at or over limits 0.

.. list-table:: Timing by stage, worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Tree: setup
     - Tree: hold
     - Routed: setup
     - Routed: hold
   * - func_A, SS
     - +15.9
     - +29.2
     - +4.6
     - +28.9
   * - func_A, FF
     - +174.1
     - +14.0
     - +180.3
     - +14.2
   * - func_B, SS
     - +17.7
     - +29.2
     - +6.0
     - +28.9
   * - func_B, FF
     - +176.0
     - +14.0
     - +181.7
     - +14.2
   * - shift, SS
     - +406.8
     - +23.5
     - +408.3
     - +28.9
   * - shift, FF
     - +570.1
     - +4.6
     - +570.9
     - +7.3

TNS is 0 in every mode at both stages. The worst routed setup path is
``scan_in[15]`` into the SI pin of ``u_core_access.rdata[24]``, the first flop
of the APB chain, which is bounded as a crossing and whose 400 ps input budget
counts from the mean clock arrival; the worst ``clk_core`` path has 30.0 ps.
The worst hold is the same path in ``shift`` at FF. The flow repairs hold
with ``scan_en`` and ``test_mode`` free, where the APB registers and
``clk_core`` are different clocks, so the pclk-to-core shift paths that the
review found are seen only by the shift report: they meet with +7.3 ps here,
but the flow does not aim at them.

.. list-table:: Clock figures, routed and extracted (scripts/clock_report.tcl, ps)
   :header-rows: 1

   * - Mode, corner
     - Insertion max
     - Skew
     - Port registers from their mean
   * - func_A, SS
     - 279.4
     - 35.7
     - 4.7
   * - func_A, FF
     - 175.8
     - 22.1
     - 3.1
   * - func_B, SS
     - 277.9
     - 35.7
     - 4.7
   * - func_B, FF
     - 174.4
     - 22.1
     - 3.1

The script was seen to fail with a lowered limit
(``make clock_report INSERTION_LIMIT=250``):

.. code-block:: text

   Error: clock_report.tcl, 161 clock report: func_A SS misses: insertion 279.4 ps over 250 ps

.. list-table:: Layout
   :header-rows: 1

   * - Figure
     - Value
   * - instances (cells and SRAMs)
     - 65,855, with 6,312 taps and 442,703 fillers besides
   * - hold buffers / clock buffers
     - 5,103 / 459
   * - utilization
     - 55.6%
   * - SLVT share of the instances
     - 7.2%
   * - global route overflow / router violations
     - 0 / 0
   * - GDS
     - 263 cells, the SRAMs as LEF abstracts

Not checked: sign-off (its own extraction, DRC and LVS on the GDS, the drop
analysis), the equivalence of the routed netlist, and a simulation of it.
