Run fast-01: the first placement of release 3.0 at 678.2 ps
=============================================================

``make fast`` (8 threads) into ``build/fast``: release 2.1's twice-patched
sources synthesized with ``constraints/im2c_fast_flow.sdc`` (``clk_a`` at
678.2 ps), then release 2.1's floorplan, scan, placement and placement
repair with ``flow/fast.tcl``. ``make fast-endpoint-report`` sorted the
setup endpoints in func_A at SS (``flow/endpoint_report.tcl``). The first
tree and its global routes followed (``make fast-global-route``), with
``make fast-clock-report`` on the tree. Release 2.1's placement (run
``compact-lp-01``, at 813.8 ps) is the comparison. No RTL was changed.

Synthesis and placement
-----------------------

Synthesis took under a minute and gave 48,846 cells (47,651 for release
2.1), 8,294 registers and 539 clock gates. Its own layout estimate met
678 ps with 2 ps to spare. The floorplan stage put utilization at 66.3%.

The first placement launched the registers behind each clock gate at
-32 ps, because the latency that the constraints put on a gate's clock pin
also reached the registers behind it::

  FIGURE worst_path rank 1 slack_ps 4.4 arrival_ps 576.8 launch_ps -32.0 ... start u_coarse_delay.ref_q[7]$_DFFE_PP_/QN end u_envelope.square_q_high[22]$_DFFE_PP_/D

The constraints now hold every register clock pin at the ideal arrival
before they set the gates' latency, and the placement was run again. Its
figures are the ones below::

  worst slack max 1.9
  tns max 0.0
  worst slack min 5.6
  Design area 16426 um^2 67% utilization.

.. list-table:: Placement in func_A at SS, ideal clocks, estimated wires
   :header-rows: 1

   * - Figure
     - Release 2.1 at 813.8 ps
     - Release 3.0 at 678.2 ps
   * - Worst setup slack
     - +8.3 ps
     - +1.9 ps
   * - Endpoints under 0 ps
     - 0 (1,319 under 135.6 ps)
     - 0 (662 under 33.9 ps, 5% of the period)
   * - Worst gate enable
     - +196.3 ps, no lead
     - +81.8 ps, with 32 ps of lead
   * - Worst port path
     - +131.7 ps
     - +45.3 ps
   * - SLVT share of instances
     - 10.0%
     - 12.4%
   * - Cell area
     - 7,721.2 um2
     - 7,856.1 um2
   * - Utilization
     - 66.8%
     - 67.4%

The placed layout is ``doc/im2c_fast_placed.png`` (``make fast-picture``),
with release 2.1's SRAM rows and the logic around them.

The endpoints by unit and kind, and the plan that follows from them, are in
the physical design document (release 3.0, first placement). The worst path
runs in the timing loop's multiplier, from ``operand_b[13]`` to
``partial_sum[24]``: 62 ps of clock-to-output, an AO33, a buffer, an AO22
and an XOR, then five full adders with inverters between them and a last
XOR, 619.7 ps with 2.0 ps of wire. Two of its full adders are LVT and one
is RVT (61.6 and 36.6 ps through its two outputs).

First tree and global routes
----------------------------

The tree stage gave -4.7 ps on four endpoints in func_A at SS (TNS
-9.6 ps), three in ``u_nlms.u_step`` and one in ``u_nlms.taps[0]``, and
a worst hold of -16.8 ps (func_A at SS; -12.1 ps at FF) before the route
stage's repair. On the tree at SS
(``make fast-clock-report``)::

  FIGURE func_A SS insertion_max_ps 364.0
  FIGURE func_A SS skew_ps 32.7
  FIGURE func_A SS port_spread_ps 12.5
  FIGURE func_A SS sram_gate_offset_max_ps 10.7

Global routing left no overflow::

  Total          2576217        564529           21.91%             0 /  0 /  0

The stage's timing report first read the global routes with ideal clocks
(+15.6 ps), because it counted the global-route stage as one before the
tree. It now propagates the clocks and reads the routes kept in the
database: -2.4 ps, on ``rx_in_q[13]`` into ``u_rx_path``, and at least
+6.7 ps between registers.

In the flow's constraints, where ``scan_en`` is free, the repair at global
route was led by paths from ``scan_en`` into the APB-side registers and
gates (-169 ps before it, -108 ps after)::

  Startpoint: scan_en (input port clocked by clk_core)
  Endpoint: u_config_cdc.update_toggle$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by pclk)
   200.0  533.3 v input external delay
   678.2  678.2   max_delay
         -124.3   slack (VIOLATED)

The input delay counts from the core's mean arrival (333 ps), and the
core-to-APB crossing bound of one ``clk_a`` period then leaves 145 ps for
the ``scan_en`` tree, against 280 ps at 813.8 ps. In every sign-off mode
``scan_en`` is constant, so the closure gives these paths a bound of their
own in the flow's constraints.

First route
-----------

With no overflow and -2.4 ps on the global routes, the route stage was run
once as it stands (``make fast-route``, about one minute from the tree). On
the extracted routes the flow's reports read, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, SS
     - Setup WNS, FF
     - Hold WNS, SS
     - Hold WNS, FF
   * - func_A
     - +3.4
     - +124.3
     - +34.2
     - +12.5
   * - func_B
     - +183.8
     - +386.7
     - +34.2
     - +12.5
   * - shift
     - +183.8
     - +386.7
     - +31.5
     - +1.7

The router reported no DRC violation. The stage's repair on the global
routes inserted 2,342 buffers, removed 1,953, changed the flavour of 4,979
cells and added 827 hold buffers; SLVT rose to 21.7% of the logic cells and
the design area to 17,060 um2 (about 8,633 um2 of cells, against the goal
of 8,906 um2). Its setup repair ended on the ``scan_en`` paths above
(-96.0 ps in the flow's constraints), so part of that work served paths
that no sign-off mode has. Shift hold at FF (+1.7 ps) is before the last
repair in shift, which this run did not reach.

Not run
-------

The last repair on the routed database, the final stage, the sign-off and
the own checks of the grade's layout were not run; they belong to the
closure. The flow's
timing reports of the tree stage in the other modes were read only for
their worst slacks.
