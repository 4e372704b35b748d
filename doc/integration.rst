Integration notes
=================

The block is one hardened partition, ``im2c``, placed eight times on the chip,
once for each receive chain. It has a fixed outline, pins on all four edges
and its supply pins on M7. This document gives what the chip needs to place
and connect it. The outline and the budgets behind it are derived in the
physical design document.

Outline and supply
------------------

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
     - vertical M7 straps ``VDD`` and ``VSS``, 0.544 um wide, a pair every
       5.4 um over the whole height of the core
   * - supply feed
     - from the chip's M8 straps where they cross the M7 pins; the drop
       analysis counts only those crossings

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
edges, so their pin order matches this one bit for bit. Each edge is listed
from north to south. Every word runs from its top bit down, and the valid
strobe comes first.

.. list-table::
   :header-rows: 1

   * - Edge
     - Positions from the north
     - Ports
   * - west
     - 1
     - ``tx_valid``
   * - west
     - 2 to 17
     - ``tx_i[15]`` to ``tx_i[0]``
   * - west
     - 18 to 33
     - ``tx_q[15]`` to ``tx_q[0]``
   * - west
     - 34
     - ``rx_in_valid``
   * - west
     - 35 to 50
     - ``rx_in_i[15]`` to ``rx_in_i[0]``
   * - west
     - 51 to 66
     - ``rx_in_q[15]`` to ``rx_in_q[0]``
   * - east
     - 1
     - ``rx_out_valid``
   * - east
     - 2 to 17
     - ``rx_out_i[15]`` to ``rx_out_i[0]``
   * - east
     - 18 to 33
     - ``rx_out_q[15]`` to ``rx_out_q[0]``

The north edge runs from west to east: ``scan_in[0]``, ``scan_out[0]`` and so
on to chain 7, then ``test_mode``, ``scan_en``, ``presetn``, ``core_rst_n``,
``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``,
``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``,
``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, and the ports of chains 8
to 15. The exact pin centres are in the placed DEF.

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
     - ``clk_core``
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

Scan
----

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``. The APB registers,
which shift on ``scan_clk`` through the ``pclk`` test multiplexer, get chains
of their own at the top indices, as many as their share of the scan flops
calls for: in run ``place-03`` that is chain 15 (566 flops), and chains 0 to
14 hold the ``clk_core`` flops (591 to 595 each). Every scan flop is an SDFH,
whose output QN inverts, so the data at ``scan_out[k]`` is the data shifted in
at ``scan_in[k]``, inverted once for each flop of the chain. The chain lengths
are in the placement log of the run that made the database. The reset
synchronizers and the flops of the clock switch are on no chain.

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
   * - timing model, SS and FF
     - ``im2c_SS.lib``, ``im2c_FF.lib``
     - ``write_timing_model`` on the final database with its SPEF, clocks
       propagated, under the ``func_A`` constraints less their
       ``set_driving_cell`` lines, one corner in each session. The model
       writer counts the clock ports' driving cell into every arc, and with
       a second corner loaded it gives every model the slow corner's
       clock-to-output, so the constraints carry no driving cell and each
       session loads one corner.
     - The model is an abstract of the routed timing in ``func_A`` only.
       ``func_B`` has no model of its own, because it is the same netlist,
       tree and port budgets at the slower ``clk_b``, reached through the
       other branch of the clock switch. Shift has none, since ``scan_en``
       and ``test_mode`` are held at 0. Exceptions that name ``-to`` or
       ``-through`` (the crossing bounds and the hold false paths between
       clocks) are left out, so the model can be tighter than the block.
       Paths inside the block are not in it. The chip's own drivers set the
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
