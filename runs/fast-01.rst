Run fast-01: the first placement of release 3.0 at 678.1 ps
=============================================================

``make fast`` (8 threads) into ``build/fast``: release 2.1's twice-patched
sources synthesized with ``constraints/im2c_fast_flow.sdc``, then release
2.1's floorplan, scan, placement and placement repair with
``flow/fast.tcl``. ``make fast-endpoint-report`` sorted the setup endpoints
in func_A at SS (``flow/endpoint_report.tcl``). The first tree, its global
routes and one route followed (``make fast-global-route``, ``make
fast-route``), with ``make fast-clock-report`` on the tree, ``make
fast-sync-resolution`` on the placement and an early sign-off on the placed
DEF. Release 2.1's placement (run ``compact-lp-01``, at 813.8 ps) is the
comparison. No RTL was changed.

The period
----------

The run was first made with the constraints at 678.2 ps. The early
sign-off of that placement failed the specification's period::

  FAIL  sdc          28 of 32 items passed, 488 s
        fail period/func_A: clk_a: 0.6782 ns (at most 0.6781, [[timing.clock]] period_ns); ...

1474.56 MHz is 678.17 ps, so 678.2 ps is a slower clock than the grade's.
The constraints now set 678.1 ps, and every figure below is from the run
at 678.1 ps, except where a figure of the 678.2 ps run is named as such.
The early sign-off of the new placement (``signoff run
signoff/im2c_fast.toml --early build/fast/place/im2c.def``, 6 min 45 s)::

  PASS  sdc          32 of 32 items passed, 404 s
  SIGNOFF PARTIAL im2c_fast (not signed off): 5 passed; not run: design, bench, ...

Synthesis and placement
-----------------------

Synthesis took under a minute and gave 48,898 cells (47,651 for release
2.1), 8,294 registers and 539 clock gates; its own layout estimate missed
678 ps by 26 ps (at 678.2 ps it had met it with 2 ps). The floorplan stage
put utilization at 66.4%.

In the 678.2 ps run the first placement launched the registers behind each
clock gate at -32 ps, because the latency that the constraints put on a
gate's clock pin also reached the registers behind it::

  FIGURE worst_path rank 1 slack_ps 4.4 arrival_ps 576.8 launch_ps -32.0 ... start u_coarse_delay.ref_q[7]$_DFFE_PP_/QN end u_envelope.square_q_high[22]$_DFFE_PP_/D

The constraints now hold every register clock pin at the ideal arrival
before they set the gates' latency. The placement at 678.1 ps::

  worst slack max -2.0
  tns max -2.0
  worst slack min 6.8
  Design area 16435 um^2 67% utilization.

.. list-table:: Placement in func_A at SS, ideal clocks, estimated wires
   :header-rows: 1

   * - Figure
     - Release 2.1 at 813.8 ps
     - Release 3.0 at 678.1 ps
   * - Worst setup slack
     - +8.3 ps
     - -2.0 ps (one endpoint)
   * - Endpoints under 0 ps
     - 0 (1,319 under 135.6 ps)
     - 1 (381 under 33.9 ps, 5% of the period)
   * - Worst gate enable
     - +196.3 ps, no lead
     - +70.5 ps, with 32 ps of lead
   * - Worst port path
     - +131.7 ps
     - +41.2 ps
   * - Worst path from an SRAM
     - not read
     - +91.3 ps
   * - SLVT share of instances
     - 10.0%
     - 14.4%
   * - Cell area
     - 7,721.2 um2
     - 7,864.6 um2
   * - Utilization
     - 66.8%
     - 67.4%

The placed layout is ``doc/im2c_fast_placed.png`` (``make fast-picture``),
with release 2.1's SRAM rows and the logic around them. The endpoints by
unit and kind, and the plan that follows from them, are in the physical
design document (release 3.0, first placement). The 678.2 ps placement had
+1.9 ps, with the timing loop's multiplier worst, so the ranking of the
units moves from one synthesis to the next by a few ps.

The worst path runs in the decimator, from ``pair_sum[0][13]`` to
``partial_high[0][24]``: 17 cells (1 RVT, 8 LVT, 8 SLVT), 613.0 ps with
22.9 ps of it in wire.

First tree and global routes
----------------------------

After the tree func_A at SS holds +7.1 ps, its worst endpoints behind
``rx_in_valid``, with a worst hold of -5.3 ps at SS and -9.1 ps at FF before
the route stage's repair. The clock report on the tree failed the
insertion limit::

  FIGURE func_A SS insertion_max_ps 390.6
  FIGURE func_A SS skew_ps 50.1
  FIGURE func_A SS port_spread_ps 23.8
  FIGURE func_A SS sram_gate_offset_max_ps 13.4
  Error: clock_report.tcl, 344 clock report: func_A SS misses: insertion 390.6 ps over 380 ps

The latest sink is an SRAM clock pin. The tree of the 678.2 ps run had
364.0 ps, 32.7 ps of skew and 12.5 ps of port spread, so the tree's margin
to the limit is not held by the settings of release 2.1; the closure takes
it up first.

Global routing left one M4 gcell one track over::

  M4              487479        125958           25.84%             1 /  0 /  1

The 678.2 ps run had none. The stage's timing report first read the global
routes with ideal clocks, because it counted the global-route stage as one
before the tree. It now propagates the clocks and reads the routes kept in
the database: +1.5 ps at SS in func_A, on ``scan_in[5]`` and RX in.

In the flow's constraints, where ``scan_en`` is free, the repair at global
route was led by paths from ``scan_en`` into the APB-side registers and
gates, at -124.9 ps after it. In the 678.2 ps run::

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

With one gcell over and +1.5 ps on the global routes, the route stage was
run once as it stands (``make fast-route``, about a minute from the tree).
On the extracted routes the flow's reports read, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, SS
     - Setup WNS, FF
     - Hold WNS, SS
     - Hold WNS, FF
   * - func_A
     - +4.4
     - +122.2
     - +31.3
     - +7.3
   * - func_B
     - +226.6
     - +407.7
     - +31.3
     - +7.3
   * - shift
     - +226.6
     - +407.7
     - +27.0
     - +3.4

The router reported no DRC violation. The stage's repair on the global
routes inserted 107 buffers, removed 124, resized 2,029 cells (1,004 of them
to another flavour) and added 818 hold buffers; SLVT rose to 17.9% of the
logic cells and the design area to 17,055 um2 (about 8,628 um2 of cells,
against the goal of 8,906 um2). Shift hold at FF is before the last repair
in shift, which this run did not reach. The 678.2 ps run's route read
+3.4 ps of setup and +1.7 ps of shift hold.

Synchronizers
-------------

``make fast-sync-resolution`` on the placement gave 516.2 ps at worst on
``clk_core`` in func_A (``u_config_cdc.u_update_sync``) and 542.2 ps on
``clk_a``. On the 678.2 ps placement the same pair had been split 51 um,
its first flop beside the APB registers and its second among its loads in
the core, and read 395.6 ps (run ``sync-01``). The physical design document
gives the table at both grades.

Rebuilt
-------

In a fresh clone of c463f1d, after its CI run, ``make fast-route`` (4 min
56 s at eight threads) gave the working build's placed and routed DEFs byte
for byte (sha256 b186a765... and 9524a610...).

Not run
-------

The last repair on the routed database, the final stage, the sign-off and
the own checks of the grade's layout were not run; they belong to the
closure. The clock report stopped at the first miss (func_A at SS), so
func_B and FF were not reported on this tree. The flow's timing reports of
the tree stage in the other modes were read only for their worst slacks.
