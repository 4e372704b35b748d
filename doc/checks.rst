Project checks
==============

The sign-off command judges placement, timing, crossings, the power grid,
routing, DRC and LVS. The targets that it does not measure are held by short
scripts of the project's own, described here. Each script prints one line per
item, ``PASS item: detail`` or ``FAIL item: reason``, a ``FIGURE name value``
line for each figure and a closing ``SUMMARY`` line. It exits non-zero on any
failed item. A missing file, an input that cannot be read or an item that
stops with an error is a failed item, never a skipped one.

Floorplan and scan
------------------

``scripts/check_floorplan.tcl`` reads the placed DEF and the floorplan DEF
with the kit's LEF views in OpenROAD, and the flow's scripts as text, on one
thread::

    CHECK_DEF=build/flow/place/im2c.def CHECK_FLOORPLAN_DEF=build/flow/floorplan/im2c.def \
        openroad -threads 1 -exit -no_init scripts/check_floorplan.tcl

The inputs come from the environment, since openroad passes no arguments to
a script. ``CHECK_FLOW_SCRIPTS`` (default ``flow``) names the folder of the
flow's scripts and ``PLATFORM_DIR`` the kit's platform folder. The targets
are those of the physical design document and the integration notes.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``outline_aspect``
     - the die is wider than high, at 1.40:1 within 0.05
   * - ``utilization``
     - the floorplan DEF's instances (standard cells with the scan flops,
       taps and SRAMs, at their LEF footprints) cover 53% of the core, the
       bounding box of the rows, within 3 points. This is the tolerance at
       which the floorplan stage stops. The placed figure, higher after
       repair, is printed and not judged.
   * - ``macro_orientation``
     - the SRAMs form face-to-face pairs of one master, with each pair's
       signal pins facing a shared channel of 8.64 um (capture) or 6.48 um
       (delay line). The capture SRAMs stand in one row above the middle of
       the die with their clock pins at the lower end. The delay-line SRAMs
       stand in two rows with their clock pins at the end facing the gap
       between the rows.
   * - ``keepout``
     - no row and no cell lies within 1.08 um of an SRAM
   * - ``channel_blockages``
     - a soft placement blockage covers each pin channel, less the halos
   * - ``ports_placed``
     - every signal port has a pin shape
   * - ``pin_sides``
     - ``tx_*`` and ``rx_in_*`` lie on the west edge, ``rx_out_*`` on the
       east, ``apb_*``, ``core_rst_n``, ``presetn``, ``scan_*`` and
       ``test_mode`` on the north, and ``clk_a``, ``clk_b``, ``pclk`` and
       ``scan_clk`` on the south. A port on no list fails.
   * - ``pin_layers``
     - west and east pins are on M4, north and south pins on M5
   * - ``pin_order_west``, ``pin_order_east``, ``pin_order_north``,
       ``pin_order_south``
     - each edge holds exactly the ports of the integration notes' order,
       in that order, 1.44 um apart (4.32 um for the clocks), within 1 nm
   * - ``rx_in_out_level``
     - each ``rx_out`` pin lies at the height of the ``rx_in`` pin of the
       same bit, within 1 nm
   * - ``west_pins_centred``
     - the west pins are centred on the delay-line SRAMs within one pitch
   * - ``clock_pins_centred``
     - the clock pins are centred on the south edge within one pitch
   * - ``scan_flops``
     - every flop and latch is a scan flop except those of the clock switch
       (``u_clk_mux``), the reset synchronizers (``*reset_sync*``), the
       asynchronously set reset retimers (``*reset_retime*``) and
       ``rx_out_valid``, which the specification keeps off the chains. No
       flop of the clock switch or of a reset synchronizer is a scan flop.
   * - ``scan_chains``
     - each ``scan_out[k]`` traces back through buffers, inverters and scan
       flops (QN to SI) to ``scan_in[k]``, and every scan flop lies on
       exactly one of the 16 chains. An unstitched design fails here.
   * - ``scan_enable``
     - every scan flop's SE traces back through buffers and an even number
       of inverters to ``scan_en``
   * - ``scan_domains``
     - each chain holds flops of one clock domain, and the ``pclk`` flops
       take the top chains, as many as their share of the scan flops calls
       for (at least one)
   * - ``scan_synchronizers``
     - on its chain, each synchronizer's first stage is followed by its
       second stage, so no chain ends on a first stage
   * - ``routing_layers``
     - every routing layer setting in the flow's scripts
       (``set_routing_layers``, top and bottom routing layer options and
       variables) reaches no higher than M7, and at least one is found. A
       line that names a routing layer setting and cannot be read fails.

``CHECK_MODE=selftest`` runs the negative test. It first checks the good
DEFs, then derives each bad input from them with
``tests/cases/layout_faults.tcl`` (one fault, or a set of faults for
different items), checks it, and looks for the expected item's line with the
expected reason. A fault that is not caught fails the run, and so does one
whose line the good input already gives. The routing case copies the flow's
scripts with M8 as the top layer. The missing-file case points at a DEF that
does not exist. One case is positive: with ``rx_out`` placed level with
``rx_in``, ``rx_in_out_level`` must pass. The run writes its inputs to
``build/checks/selftest``, together with copies of both scripts taken when it
starts, from which every case runs. An edit of either script during the
self-test therefore does not reach its runs. ``CHECK_CASES`` limits it to the
cases named.

.. list-table::
   :header-rows: 1

   * - Case
     - Item that must fail
   * - missing DEF
     - ``read``
   * - ``tx_valid`` moved to the east edge
     - ``pin_sides``
   * - two ``rx_in_i`` bits swapped
     - ``pin_order_west``
   * - a port without a pin shape, ``scan_en`` on M3, two ``rx_out_q`` and
       two APB bits swapped, ``clk_a`` and ``clk_b`` swapped and the clocks
       moved 20 um east, the west pins moved 9.6 um south
     - ``ports_placed``, ``pin_layers``, ``pin_order_east``,
       ``pin_order_north``, ``pin_order_south``, ``clock_pins_centred``,
       ``west_pins_centred``
   * - one ``rx_out`` bit 4.8 um below its ``rx_in`` bit
     - ``rx_in_out_level``
   * - capture SRAM turned from MX to R0 (clock pin at the upper end)
     - ``macro_orientation``
   * - delay-line SRAM turned from R180 to MX (pins facing away)
     - ``macro_orientation``
   * - lower-row delay-line SRAM turned from R0 to MX (clock pin away from
       the gap)
     - ``macro_orientation``
   * - a cell moved into an SRAM's halo
     - ``keepout``
   * - one channel blockage removed
     - ``channel_blockages``
   * - die widened to 1.8:1
     - ``outline_aspect``
   * - every inverter of the floorplan DEF at its largest size
     - ``utilization``
   * - a scan input and a scan enable cut, and a scan enable inverted
     - ``scan_chains``, ``scan_enable``
   * - a scan flop turned back into a plain flop
     - ``scan_flops``
   * - a first stage and its second stage swapped on their chain
     - ``scan_synchronizers``
   * - a chain's ``scan_out`` taken from a first stage
     - ``scan_synchronizers``
   * - a ``pclk`` flop moved to chain 0
     - ``scan_domains``
   * - chains 14 and 15 swapped at their ports
     - ``scan_domains``
   * - the flow's routing layers raised to M8
     - ``routing_layers``

Limits of this check:

- Wires above M7 on the routed database are judged by the sign-off
  command's routing check, whose top layer is M7 in the sign-off
  configuration. This check judges only the flow's settings. Settings given
  through a Tcl variable cannot be read and fail.
- Clock domains come from tracing each flop's clock pin back through
  buffers, inverters, clock gates (clock input only) and the clock switch to
  the clock ports, not from the timer. A flop reached from ``clk_a`` or
  ``clk_b`` is counted in ``clk_core``.
- Synchronizers are found by name: the flop ``stage`` of an instance whose
  name ends in ``_sync``, with its ``data_out`` as the second stage. A
  synchronizer built otherwise is not seen. The reset retimers' first flops
  are not treated as synchronizers.
- The flops kept off the chains are listed by instance name. The chains are
  traced for connection only: the shift itself, the inversion along a chain
  and the scan enable's polarity are left to the scan shift simulation.
- The delay-line clock pins are held to the end facing the gap between the
  two rows, as the physical design document's SRAM table gives it. The upper
  row's clock pins then lie below the die's middle.
- The exact positions of the SRAMs, the strip sizes and the die and core
  sizes of the integration notes are not compared. Only the aspect ratio is
  judged. The derivative's variant below judges its die area, north strip,
  capture row shift and routing gap as well.
- Pins are judged by their first shape.

The derivative
~~~~~~~~~~~~~~

``CHECK_VARIANT=compact`` judges the outline and regions of the derivative
``im2c_compact`` (physical design document, section on the compact outline)
instead of release 1.0's. The variant sets the defaults of the settings
below, and each can also be given alone. Release 1.0's items, their order
and their lines stay as they are without it.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
     - Setting (derivative's default)
   * - ``die_area``
     - the die is at most the cap
     - ``CHECK_DIE_AREA_CAP`` (25,774.6 um2)
   * - ``utilization``
     - not judged: a ``NOTE`` line gives the figures, since the
       derivative's outline is fixed and its utilization is a result
     - ``CHECK_UTILIZATION_TARGET`` (``none``)
   * - ``macro_orientation``
     - as for release 1.0, except that the delay-line SRAMs stand in one
       row, centred west of the die's middle, each with its clock pin at the
       lower end, towards the tree root
     - ``CHECK_DELAY_ROWS`` (1)
   * - ``north_strip``
     - at least the strip of core lies above the capture row
     - ``CHECK_NORTH_STRIP`` (14.04 um)
   * - ``capture_west_room``
     - the core west of the capture row is at least the setting and wider
       than the core east of it, so the row is shifted east (the plan's
       figure is about 9.5 um)
     - ``CHECK_CAPTURE_WEST_ROOM`` (9.0 um)
   * - ``delay_gap``
     - the gap between the capture row's lower edge and the delay-line
       row's upper edge is at least one capture channel
     - ``CHECK_DELAY_GAP`` (8.64 um)
   * - ``pin_table``, ``west_pins_released``, ``east_pins_released``
     - the committed pin table of release 1.0 can be read, and every west
       and east pin has the centre height and the distance from its die edge
       that the table gives, within 0.5 nm. These replace
       ``west_pins_centred``.
     - ``CHECK_PIN_TABLE`` (``doc/pin_order.rst``)
   * - ``north_pins_centred``
     - the north pins are centred on the north edge within one pitch
     - with ``CHECK_PIN_TABLE``

The variant's self-test runs release 1.0's cases that apply to it, each
released pin case also against the released coordinates, and these cases of
its own:

.. list-table::
   :header-rows: 1

   * - Case
     - Item that must fail
   * - every north pin moved two pitches east
     - ``north_pins_centred``
   * - every delay-line SRAM turned upside down in place
     - ``macro_orientation`` (clock pin away from the tree root)
   * - the delay-line row moved up to 4.32 um under the capture row
     - ``delay_gap``
   * - the capture row moved up 4.32 um
     - ``north_strip``
   * - the capture row moved west to one halo from the core's edge
     - ``capture_west_room``
   * - die grown by 5% each way
     - ``die_area``

Release 1.0's cases of the grown utilization and of the lower delay-line
row's clock pin do not apply to one row and an unjudged utilization, and
are left out of the variant's self-test.

SLVT share
----------

``scripts/check_slvt.tcl`` counts the instances whose master ends in
``_SL``, in a placed DEF or a Verilog netlist::

    CHECK_DEF=build/flow/place/im2c.def openroad -threads 1 -exit -no_init scripts/check_slvt.tcl
    CHECK_NETLIST=build/flow/synth/im2c.v openroad -threads 1 -exit -no_init scripts/check_slvt.tcl

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``slvt_share``
     - SLVT instances are at most 32% of all instances, taps and SRAMs
       included, as the specification counts them (``CHECK_SLVT_CAP``
       changes the cap). The figure is ``slvt_share_pct``. The share of the
       logic cells alone is printed beside it and not judged.
   * - ``clock_path_slvt``
     - every cell on the clock path is SLVT. The path is traced forward
       from ``clk_a``, ``clk_b``, ``pclk`` and ``scan_clk`` through every
       combinational cell and through clock gates' clock inputs, up to the
       registers and SRAMs. The figures are ``clock_path_cells`` and
       ``clock_path_slvt_pct``.

``CHECK_MODE=selftest`` runs the check on the good DEF, then with the cap at
half the measured share, on a copy whose clock switch gate
``u_clk_mux.u_gate_a.u_cell`` is turned back to RVT, and on a missing DEF.
Each must fail on its item, or the run fails.

Limits of this check:

- The flavour is read from the master's name alone.
- A clock net that also feeds data logic would draw that logic into the
  clock path.
- The floorplan stage moves the clock path to SLVT, so on a synthesized
  netlist ``clock_path_slvt`` fails by design. The tree buffers are judged
  only on a DEF from the clock tree stage onwards.

Scan shift simulation
---------------------

``make scan_shift`` shifts data through every scan chain of the routed
netlist and checks what comes out. The sign-off command does not trace the
chains, so this run is the project's evidence that each of the 16 chains
shifts from ``scan_in[k]`` to ``scan_out[k]`` in ``shift``. ``SCAN_NETLIST``
names the netlist (default ``build/flow/final/im2c.v``) and ``SCAN_DIR`` the
build folder (default ``build/scan``). The run has three steps:

- ``scripts/make_cell_models.py`` writes zero-delay models of the kit cells
  that the netlist uses, for all three flavours, from the functions of the
  kit's TT Liberty files: combinational outputs, flops with their
  asynchronous set and reset, and the clock gates as a latch open while the
  clock is low followed by an AND. Fillers and taps become empty modules. The
  models are written into the build folder at each run. The SRAMs use the
  project's own models from the testbench folder.
- ``scripts/scan_chains.py trace`` follows each ``scan_out[k]`` back through
  buffers, inverters and scan flops (QN to SI) to ``scan_in[k]``. It writes
  each chain's length and the parity of its inversions (one for each SDFH,
  one for each inverter) as plusargs for the bench, and fails if a chain
  meets any other cell, ends elsewhere, shares a flop with another chain, or
  if a scan flop is on no chain. With ``SCAN_STITCH_LOG`` set to the
  placement log of the run, the lengths must also equal the stitching
  report's.
- ``tb/im2c_scan_tb.sv`` runs the netlist in the simulator from an unknown
  state.

The bench holds ``test_mode`` and ``scan_en`` at 1 for the whole run and
clocks ``scan_clk`` at 10 ns. Both resets are asserted for the first 100 ns
and then released. ``clk_a`` (814 ps) and ``clk_b`` (1,018 ps) keep running,
and ``pclk`` runs at 10.3 ns, a little slower than ``scan_clk``, so that an
edge of any of them that passed a test multiplexer would change the count of
shifts. Each chain gets the same sequence shape: zeros for 64 cycles more
than the longest chain, to flush it, one walking one, the same count of
zeros again, then twice the longest chain plus 64 bits of a 31-bit
pseudo-random sequence (x^31 + x^28 + 1) with a seed of its own, so that
chains that were joined by mistake would carry each other's data. The bench
drives ``scan_in`` 1 ns after the falling edge and samples ``scan_out`` at the
same time. Each chain passes when:

- the walking one appears at ``scan_out[k]`` exactly the traced length after
  it went in,
- the flushed output is the traced polarity (inverted for an odd count of
  inversions),
- every sample from the traced length on equals the input of that many
  cycles before, inverted for an odd count, and
- none of those samples is unknown.

The bench prints ``PASS chain_k`` or ``FAIL chain_k`` with the measured
length, a ``FIGURE chain_k_length`` line for each chain, a ``SUMMARY`` line
and ``SCAN PASS`` or ``SCAN FAIL``. It stops with an error on a fail, and on
a missing or out-of-range length.

``make scan_shift-negative`` runs the same steps on a copy of the netlist in
which ``scripts/scan_chains.py break`` moves the SI of the middle flop of
chain 7 (``SCAN_BROKEN_CHAIN``) to the net that feeds the SI of the flop
before it, so that the chain skips one flop. The expected lengths still come
from the intact netlist. The target fails unless the bench ends with
``SCAN FAIL`` and chain 7 is the only chain that fails.

.. list-table:: Scan chains of run ``final-07``, routed netlist (``make scan_shift`` in ``signoff-05``)
   :header-rows: 1

   * - Chains
     - Clock in shift
     - Length (flops)
     - Output
   * - 0, 2, 4, 5, 9, 12, 14
     - ``scan_clk`` through the ``clk_core`` test multiplexer
     - 513
     - inverted
   * - 1, 3, 8, 11, 13
     - ``scan_clk`` through the ``clk_core`` test multiplexer
     - 512
     - as shifted in
   * - 6
     - ``scan_clk`` through the ``clk_core`` test multiplexer
     - 515
     - inverted
   * - 7, 10
     - ``scan_clk`` through the ``clk_core`` test multiplexer
     - 514
     - as shifted in
   * - 15
     - ``scan_clk`` through the ``pclk`` test multiplexer
     - 566
     - as shifted in

In run ``final-07`` all 16 chains passed, with 8,260 scan flops. Every chain
also passes an even count of inverters (2 to 16) between its flops, so its
polarity is that of its length. In the negative run chain 7 was cut at flop
257 of 514, showed its walking one after 513 cycles instead of 514, with the
other polarity, and failed alone. On ``final-04`` (8,247 scan flops, equal to
the stitching report's lengths) the run shifted 2,457 cycles and took about
6 s, the models and the trace included, and the same bench and models,
compiled by hand in Icarus Verilog, gave the same 16 passes in about 3.5
minutes.

Limits of this check:

- The models have no delays, so the run shows the connection of the chains,
  their clocks through the test multiplexers and the clock gates' test
  enables, not their timing. Hold and setup in ``shift`` are judged by the
  sign-off command.
- Only shifting is simulated. No capture cycle with ``scan_en`` low is run,
  and no fault coverage is measured.
- The expected lengths come from the netlist's own trace, or from the
  stitching report when one is given. The order of the flops along a chain
  is not compared with the stitching order.
- The cell models come from the Liberty functions, not from the kit's
  Verilog models, which exist only for RVT cells. A cell whose Liberty
  function differed from its layout would not be seen.
- The negative run cuts one chain in one way. The bench was also seen to fail
  by hand, not in a target, with ``scan_en`` held low (every sample unknown),
  with ``test_mode`` held low (every chain failed) and with one expected
  length one too long.

Clock switch netlist simulation
-------------------------------

``make switch_sim`` runs ``CLK_SEL`` switches from ``clk_a`` to ``clk_b``
and back at random phases on the routed netlist, with the delays of its own
layout, and measures every ``clk_core`` phase at the switch output
(``u_clk_mux.u_core_test_mux.u_cell/Y``) and at the clock pin of the
``rx_out_valid`` register. It is the netlist simulation that the requirements
ask for and the run of design review finding R4. ``SWITCH_NETLIST`` and
``SWITCH_DEF`` name the routed netlist and DEF (default those of run
``final-04``), and ``SWITCH_DIR`` the build folder (default
``build/switchsim``). The run has four steps:

- ``scripts/write_sdf.tcl`` reads the kit's LEF views, the Liberty files of
  the three flavours at one corner with the SRAM views, the DEF and the
  routed SPEF, then the func_A constraints with propagated clocks, and writes
  an SDF in OpenROAD. The SPEF is taken only when the DEF written beside it
  (``SWITCH_SPEF_DEF``) is the same file as ``SWITCH_DEF``. Otherwise the
  wires are extracted with the platform's RC rules (run once by hand on
  ``final-04``, it gave the same phases as the SPEF for seed 1 at SS). A
  driver with a load and no parasitics stops the script. The 179 full adder outputs without a load
  have none and are counted. One SDF is written for SS and one for FF, from
  the same SPEF.
- ``scripts/sim_cell_models.py`` copies the kit's RVT Verilog models, with
  their specify blocks, into the build folder and writes the LVT and SLVT
  models as the same modules under the other suffixes. The kit has Verilog
  models for its RVT cells only.
- ``scripts/switch_netlist.py`` copies the netlist without its filler cells.
- ``tb/im2c_switch_netlist_tb.sv`` runs in the simulator with every time
  scale set to 1 ps and the maximum delays of the SDF on every cell and wire.
  The SRAMs are the project's models, timed at their pins from the SDF.
  Timing checks are reported and do not change any value.

The bench runs ``clk_a`` at 407 ps high and 407 ps low, and ``clk_b`` at
509 ps high and 508 ps low, with one more picosecond in every fourth low
phase (1017.25 ps on average), from a random start. ``pclk`` (10 ns) also
starts at a random offset, and ``scan_clk`` runs with ``test_mode`` and
``scan_en`` low. Both resets are held from power-on for 10 ``pclk`` cycles
and a random part of one more, then released. The canceller stays off
(``CTRL`` = 0, committed with ``CONFIG_UPDATE``), so ``rx_out`` is ``rx_in``
delayed. The streams are launched 560 ps after each rising edge at the
``rx_out_valid`` register's clock pin, as a neighbour on ``clk_core`` would
launch them, with ``tx_valid`` every 4 cycles and ``rx_in_valid`` every 8 and
random data. The outputs are taken at the same edges. APB inputs change 1 ns
after the rising ``pclk`` edge. Each seed writes ``CLK_SEL`` = 1 and 0 three
times (``SWITCH_ROUNDS``), each write 20 to 120 ``pclk`` cycles after the
last at random, so that it meets both sources at random phases. The log gives
the phase of each source at each write. A switch window runs from the write
until 72 ``clk_core`` cycles after it.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - phase floor
     - every high and low phase at both points, from the reset release on,
       is at least 407 ps
   * - phases in a switch
     - no phase in a switch window is shorter than the shortest phase of the
       same kind at the same point outside the windows, less 2 ps for the
       rounding of the delays to 1 ps
   * - switch sequence
     - the new branch's gated clock first rises at least two periods of the
       new clock after the old branch's gated clock last fell, and the old
       one does not rise again. The new enable waits for the old one through
       a two-flop synchronizer of the new clock, so this is the least that an
       intact interlock gives.
   * - valid back
     - the first ``rx_out_valid`` with correct data registered on the new
       clock comes within 64 ``clk_core`` cycles, counted at the register's
       clock pin, of the ``pclk`` edge at which the ``CLK_SEL`` write's
       access phase is taken. The write completes on APB one ``pclk`` cycle
       later, and ``CLK_STATUS`` shows the new branch later still, so the
       limit holds whichever of them is taken as the end of the switch.
   * - data
     - every ``rx_in`` sample comes out exactly 4 edges later with its data,
       no other ``rx_out_valid`` and no unknown value is seen, and
       ``OVERRUN`` reads 0 at the end
   * - run
     - the SDF annotates every cell and wire, and after the reset release
       every timing-check violation is on the first flop of a synchronizer.
       In the negative run below, a violation inside a switch window in
       which the bench found a phase cut short is also accepted.

``make switch_sim`` runs seeds 1 to 4 (``SWITCH_SEEDS``) at SS and FF
(``SWITCH_CORNERS``), 48 switches in all, in about 3 minutes on 2 threads,
and about half a minute more for each SDF when it is written. It passes when
every run ends ``SWITCH PASS``. The figures below are those of that run on
``clock-03``, the layout with the mirrored switch and the trim stage, and on
``final-07``, which adds the gated RTL (in ``signoff-05``).

.. list-table:: Shortest clk_core phases, 24 switches per corner in each run (ps)
   :header-rows: 1

   * - Corner
     - Point
     - ``clock-03`` high
     - ``clock-03`` low
     - ``final-07`` high
     - ``final-07`` low
   * - SS
     - switch output
     - 404
     - 410
     - 407
     - 407
   * - SS
     - ``rx_out_valid`` register clock pin
     - 407
     - 407
     - 405
     - 409
   * - FF
     - switch output
     - 408
     - 406
     - 409
     - 405
   * - FF
     - ``rx_out_valid`` register clock pin
     - 409
     - 405
     - 409
     - 405

Every seed gave the same shortest phases, and the shortest phases in every
switch window were those of steady running. The new branch started 2,715 to
3,730 ps (A to B, limit 2,034 ps) and 2,001 to 2,822 ps (B to A, limit
1,628 ps) after the old one stopped. The first correct output on the new
clock came 5 to 12 cycles after the write was taken. Between 618 and 790
outputs per run matched, none was missing, and the timing-check violations
after the reset release (0 to 8 per run) were all on the first flops of
synchronizers (``u_status_cdc.u_ack_sync``, ``u_config_cdc.u_update_sync``
and the switch's own).

On ``final-07`` every seed again gave the same shortest phases, and 0 of the
8 runs passed. The new branch started 2,715 to 3,733 ps (A to B) and 1,982
to 2,820 ps (B to A) after the old one stopped, the first correct output came
5 to 12 cycles after the write, 618 to 790 outputs per run matched, and the
0 to 12 timing-check violations per run after the reset release were all on
synchronizer first stages.

The phase floor is missed in every run, so ``make switch_sim`` fails and
stands as a listed miss. The short phases are phases of ``clk_a`` in steady
running, not cut by a switch: the clock path passes the falling edge of
``clk_a`` a little earlier or later than the rising one, which shortens one
of its two 407 ps phases. ``make clock_stages`` gives this difference for
every stage and every register and SRAM pin from the same SDF. On
``clock-03`` it lies within -1.6 to +3.2 ps over the pins at SS and +0.1 to
+3.0 ps at FF, so the shortest phase over all pins is 404 ps at SS and
403 ps at FF. On ``final-07`` it lies within -4.9 to +1.2 ps over the 7,719
pins at SS and -1.0 to +2.3 ps at FF, and the shortest phase over all pins is
401 ps in whole picoseconds at both corners (402.14 ps high at SS and
404.74 ps low at FF, exactly). The simulator rounds every delay to 1 ps,
which moves a point by up to a few picoseconds from the exact figure (on
``clock-03`` the switch output is -0.3 ps off at SS, but 3 ps in the
simulation). A floor equal to the
source's own phase can be met only by a clock path whose two edges take the
same time to every pin, to the picosecond. Runs ``clock-01`` to
``clock-03`` record what was tried.

``make switch_sim-negative`` runs the same bench at SS for seeds 1 to 3
(``SWITCH_NEGATIVE_SEEDS``) on a copy in which ``scripts/switch_netlist.py
--break-interlock`` ties the D input of the first flop of each branch's
interlock synchronizer (``u_clk_mux.u_interlock_sync_a.stage`` and
``u_interlock_sync_b.stage``) to 0, so that each branch turns on without
waiting for the other to turn off. The target fails unless every run ends
``SWITCH FAIL`` and at least one phase is cut short in a switch window. The
phase floor alone cannot tell the copies apart, since the intact netlist
misses it too. On ``final-04`` all three runs failed. Every switch failed the
sequence check (A to B 708 to 1,930 ps, B to A -653 to 258 ps, so the
branches overlapped), and in B to A switches the shortest low phase of each
run was 153, 250 and 368 ps at the switch output (150, 247 and 365 ps at the
register). With the intact netlist in place of the copy the target failed,
with no phase cut short (seed 1).

On the routed database of ``final-06`` the target first failed, because the
seed 2 run could not be judged. Its register clock pin saw a low phase of
250 ps in the B to A switch at 3,846 ns, and the next rising edge came early
enough for a setup violation on ``u_rx_path.input_q[11]``, whose data the
bench had launched 560 ps after the previous edge. The rule that only
synchronizer first stages may show violations is right for the intact
netlist, but in this copy the cut phase itself makes such violations, at any
register. The negative run therefore accepts a violation that falls inside a
switch window in which the bench reports a phase cut short
(``SWITCH WINDOW`` lines give each window's start and end), and still counts a
run with any other violation off the synchronizers as one that cannot be
judged. The intact run keeps the strict rule. With that change all three runs
failed as they must, with 8 phases cut short, and the shortest low phases
were 156, 253 and 371 ps at the switch output (153, 250 and 368 ps at the
register). Two violations of seed 2 were accepted in this way, and seeds 1
and 3 showed violations on synchronizer first stages alone. On ``final-07``
(in ``signoff-05``) all three runs failed again with 8 phases cut short, the
shortest low phases being 164, 261 and 379 ps at the switch output (166, 263
and 381 ps at the register).

Limits of this check:

- Each run takes one corner's maximum delays. The minimum delays, other
  corners and OCV derates are not simulated, and both corners share the one
  SPEF of the routed run.
- The notifiers of the timing checks are off, so a synchronizer's first flop
  that misses setup or hold takes the new or the old value at once.
  Metastability is not modelled.
- Phases are measured from the reset release on. At power-on the switch's
  enables are unknown until the asynchronous reset reaches them, and a
  ``clk_b`` edge in that time passes as an unknown ``clk_core`` pulse while
  the core is held in reset (seed 4 at SS, 338 to 854 ps). The timing-check
  violations of that time are counted and not judged.
- The streams follow the register's clock pin, so a neighbour whose own
  clock keeps running while ``clk_core`` stops is not modelled. Only the
  canceller's bypass is run, and a stopped ``clk_b`` (design review finding
  R9) is left to the RTL testbench's ``clock_switch`` run.
- The LVT and SLVT models are the RVT models under other names. A flavour
  whose function differed would not be seen.
- The bench names instances of this netlist (the switch output, the
  register's clock pin and the two clock gates). A netlist with other names
  does not compile, and the run then fails.

NLMS update latency
-------------------

The specification allows at most 16 ``clk_core`` edges from an error to every
tap update that uses it. A frame's error and its update enables are
registered at E1, the real weights are written at E8 and the imaginary ones at
E10, so the frame schedule gives 9 edges. Two assertions in ``im2c_nlms``
hold every simulation of the RTL to the limit, the sign-off's bench in
Verilator included. For each tap, ``update_latency[k].real_update_in_time``
and ``imag_update_in_time`` require that an error which enables the tap's
update sees the tap's own ``update_real`` and ``update_imag`` inputs high
within the 16 edges after E1, unless a reset comes between. They read the
tap's inputs, so a write held back anywhere on its way to the tap is seen.
Sixteen sampled values stand in for a delay range, which Verilator does not
accept in a property.

``make nlms-latency`` runs every entry of the bench in ``design.json`` in the
simulator, two-state from zeros, with ``tb/im2c_nlms_latency_check.sv`` bound
into ``im2c_nlms``. The checker queues the edge of each error for every tap
that it enables, pairs each real and each imaginary write with the oldest
waiting error, and prints ``NLMS_LATENCY max N cycles over M updates``. It
fails on a latency over 16, on a write with no error waiting and on a full
queue. The checker runs only here: with it listed among the bench files of
``design.json``, in a run by hand of ``signoff run --only
lock,design,bench``, the design check failed its item ``bench/inside`` on the
``bind``, while the assertions in the RTL passed the design and bench checks
(14 of 14 and 17 of 17 items). Each run must end ``BENCH PASS`` with no
message from the assertions or the checker.

.. list-table:: ``make nlms-latency`` on the RTL of this tree
   :header-rows: 1

   * - Run
     - Weight writes
     - Largest latency (edges)
   * - ``workload``
     - 11,168
     - 9
   * - ``resets``
     - 14,128
     - 9
   * - ``capture_taps``
     - 41,536
     - 9
   * - ``overrun_gap``
     - 8,256
     - 9
   * - ``bypass``
     - 1,504
     - 9
   * - ``timing_step``
     - 4,172
     - 9
   * - ``max_step``
     - 19,168
     - 9
   * - ``reset_sweep`` (both), ``clock_switch``, ``apb_errors``
     - none, adaptation is off
     - none

All 11 runs passed. Over 99,932 writes the real ones came 7 edges after
their error and the imaginary ones 9, as the frame schedule gives.

``make nlms-latency-negative`` edits copies of the RTL with
``scripts/edit_rtl.py`` (``tests/cases/nlms_imag_update_late_8.json`` and
``_7.json``) so that a register chain holds each imaginary write back by 8 or
7 edges, landing 17 or 16 edges after its error, and runs the ``workload``
entry on each. The target fails unless the 17-edge copy stops on
``imag_update_in_time`` and on the checker, and the 16-edge copy leaves both
silent with the checker reporting 16. Both copies fail the bench on their
data. In the run on this tree the assertion fired once for each of the 8 taps, the checker
reported 17, and the 16-edge copy gave no message from either. The same
17-edge copy, built with the sign-off's Verilator command line and run by
hand with a raised error limit, also stopped on ``imag_update_in_time``, after
``copy_consistent`` of ``im2c_nlms_tap``, which fires first in that run.

Limits of this check:

- The assertions ask for a write to reach the tap within 16 edges of each
  error, not for the write of that error. A write late by a whole frame or
  more can take the place of the next frame's own write, so only the first
  late write of a run fails, which stops the run. The checker pairs writes
  with errors in order and measures each one.
- The runs of ``make nlms-latency`` are two-state from zeros. The sign-off's
  bench runs the same entries in Verilator from a random start.
- The runs that keep adaptation off give no figure.

Timing loop delay load
----------------------

The sign-off's mutation check drew ``cfg_load`` stuck at 1 in the timing
loop's delay load, ``load_delay = cfg_load & cfg_tll_hold`` (mutant 98), and
no bench run catches it. The mutant reloads ``DELAY_INIT`` into the
integrator and ``tll_delay`` in every cycle while ``TLL_HOLD`` stands, and
clears the detector sequence in each of them, where the design loads once, at
the configuration load that sets the hold. The shadows of ``TLL_HOLD`` and
``DELAY_INIT`` change only on the edge that raises ``cfg_load``, or at a core
reset that also resets the loop, and a frame that starts while the hold
stands carries the hold to its end and never updates the loop. The two are
therefore expected to agree at every port, which is why no test through the
ports tells them apart.

Both proofs below take the timing loop with a model of its surroundings. The
shadows are reset with the loop and change only on the edge that raises
``cfg_load``, which may come in any cycle, the loop's data reset is taken
equal to its core reset (in the design it differs only at the first edge
after the clock starts), and detector strobes are at least
8 cycles apart, as the RX overrun rule and the frame give them. Every other
input is free in every cycle. The edits are made on a copy by
``scripts/edit_rtl.py`` from ``tests/cases/tll_load_*.json``, and the timing
loop is taken from ``rtl/`` at each run.

``make tll-load-proof`` proves the mutant against the original with
SymbiYosys, Yices and Yosys. ``tests/cases/timing_loop_miter.sv`` drives both
copies from one shadow model and asserts that their ``tll_delay`` outputs
agree from the first cycle after a reset. The proof is by induction of depth
1 (task ``proof`` of ``tests/cases/timing_loop_miter.sby``), on an invariant
written out in the miter: frames that only the original carries started
while the hold stood and keep their hold flag through the pipeline, every
frame that both copies carry is younger than these by 8 stages or more, and
what a shared frame owns (operands, partial sums, accumulator, filter
settings, terms) agrees in both. While ``TLL_HOLD`` stands without a load,
the edited copy carries no frame and both integrators hold the loaded delay.

The induction assumes three stage lemmas, each saying that a stage which the
edit does not touch gives equal outputs from equal inputs: the partial sums
from the operands, the accumulator from the partial sums, and the filter
terms from the accumulator and settings. With them the induction passes in
seconds. Without them, a run by hand had no answer from Yices after 10
minutes. The task ``lemmas`` proves the accumulator and term lemmas. The
partial sums' lemma takes the solver too long through the booth rows, so
``tests/cases/timing_loop_stages.ys`` shows it instead: Yosys pairs the two
copies by name (``equiv_make``, ``equiv_struct``, ``equiv_simple``), and the
target requires exactly ``load_delay``, ``sequence_stage``, ``integrator`` and
``tll_delay`` to stay unproved, which leaves every other register equal as a
function of equal paired inputs.

``make tll-load-proof-negative`` runs the miter on the mutants that take
``TLL_HOLD`` as always set and ``cfg_load`` as never high. For each, a
bounded search of 16 cycles that checks only the outputs (task ``trace``),
under the same stage lemmas, must give a trace in which the delays differ,
and the induction must not pass. This also shows that the lemmas leave the
designs' behaviour in place.

``make equiv-tll-load`` runs the equivalence check on the same question, with
the loop and the shadow model of ``tests/cases/timing_loop_env.sv`` as the
reference and the mutant synthesized with that model as the candidate.
``make equiv-tll-load-negative`` does so for the two mutants that must
differ.

.. list-table:: Mutant 98 and its negatives
   :header-rows: 1

   * - Target
     - Edit
     - Result
   * - ``make tll-load-proof``
     - ``cfg_load`` stuck at 1 (mutant 98)
     - pass: the stage equivalence left only the four expected signals,
       the lemmas and the induction passed, 8 s in all
   * - ``make tll-load-proof-negative``
     - ``cfg_tll_hold`` stuck at 1; ``cfg_load`` stuck at 0
     - a trace with different delays 3 cycles after the reset for each;
       the induction ended without a proof (``UNKNOWN``) for each
   * - ``make equiv-tll-load``
     - ``cfg_load`` stuck at 1 (mutant 98)
     - no answer (exit 2) after 539 s of its 600 s budget on 2 threads: no
       relation between the registers was found, so this target fails and
       stays as a listed miss
   * - ``make equiv-tll-load-negative``
     - ``cfg_tll_hold`` stuck at 1; ``cfg_load`` stuck at 0
     - a difference for each (exit 1), in 3 and 4 s

Limits of this check:

- The proofs cover the timing loop and its model of the shadows and the
  strobe spacing, not the whole design. That the configuration crossing
  changes the shadows only with ``cfg_load``, resets them with the loop, and
  that detector strobes come 8 cycles apart or more, is read from
  ``im2c_config_cdc``, the RX path and the frame, and is not proved here.
- The equivalence check could not decide the mutant at the level of the
  timing loop, so the whole design was not tried with it, and the proof of
  record is that of SymbiYosys.
- The partial sums' lemma rests on Yosys's pairing of the two copies by
  name, not on the miter's solver.

Hand-off views
--------------

``make compare-views`` compares each timing model of ``make views`` with
flat timing of the routed database, in every mode at SS and FF.
``scripts/compare_views.tcl`` runs four sessions a mode and corner on the
final DEF and SPEF. The layout tool, which writes the models, runs three of
them: the flat block under the mode's constraints, the flat block with every
port budget rewritten as a plain delay on the source clock (the reference
register's late arrival added for ``-max`` and its early arrival for
``-min``), and the model alone in a top netlist under the same plain delays.
For setup and hold of each port group (TX reference, RX in, RX out, APB in
and out, scan in and out, resets) it takes the worst slack, and a group
passes when the model's slack is within ``COMPARE_TOLERANCE`` (5 ps) of the
flat one. The resets are listed and not judged, because their bound ignores
the clock latency and a setup arc of the model cannot hold it. A group with a
path in one view only fails, and so does a run in which nothing could be
judged. Each run prints its table and ``COMPARE PASS MODE CORNER`` or
``COMPARE FAIL MODE CORNER``.

The fourth session times the flat block with the plain delays in OpenSTA.
Its slacks are listed beside the others and not judged, because OpenSTA
times this block differently from the tool that writes the models. It passes
no rising edge through a clock gate whose enable or test enable is held at 1,
so in shift the registers behind the clock gates have no clock there, and it
gives the gates of the clock switch the slew of their select and test
inputs, held ones too, which adds 4 ps (``func_A``) to 8 ps (shift) of
``clk_core`` latency at SS (run ``views-02``). The same session turns on the timer's arcs of
asynchronous clears and reports every path from a reset pin to an output,
which no model arc holds.

``make compare-views-negative`` must see two wrong models fail: the ``func_A``
SS model with every setup and hold requirement of the ``tx_*`` pins raised
by three times the tolerance (``scripts/offset_model.awk``), which must fail
on the TX group alone, and the FF model in place of the SS one.

``make check-lef-pins`` compares the abstract with the routed DEF, as text in
``tclsh``: the outline against the die, then every pin by name, direction,
use, layer and each shape in database units, supply pins included. A line of
either file that it cannot read fails the check. ``make
check-lef-pins-negative`` must see five copies fail: one pin moved by 36 nm,
one pin on another layer, one pin removed, one line that it cannot read, and
a missing file.

Limits of these checks:

- Each group is judged by its worst path, so a model that is wrong on
  another path of the group is not seen.
- The models are judged against the timer that wrote them. Where OpenSTA
  differs from it, as above, the difference is listed and not judged.
- A model's pin is a lumped capacitance, so a driver at the top sees no
  resistance of the block's net behind the pin. On a long input net this
  delays the driver's edge at the top against the routed block, which is
  optimistic for hold and is judged like any other difference.
- The flat timing uses the final stage's SPEF, not the sign-off command's own
  extraction.
- The abstract's obstructions and antenna figures are not compared.

Pin coordinates
---------------

The derivative keeps release 1.0's west and east pins, so that the DFE
neighbours abut as before, and the pin order check alone, which compares
edge and order, would pass pins that moved. ``scripts/check_pin_coordinates.py``
compares a routed DEF with the committed pin table of release 1.0
(``doc/pin_order.rst``, generated from the routed DEF of the run that it
names)::

    python3 scripts/check_pin_coordinates.py build/compact/final/im2c.def doc/pin_order.rst

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``read``
     - the table and the DEF's units, die and pins can be read; a row of the
       table that it cannot read fails
   * - ``west_coordinates``
     - every west pin of the table is on the west edge, on its layer, at its
       centre height and at its distance from the edge, within 0.5 nm, and
       no other pin is on that edge
   * - ``east_coordinates``
     - the same for the east pins, whose distance is taken from the DEF's
       own east die edge, since that edge moves with the die width
   * - ``north_order``
     - the north pins run in the table's order at 1.44 um, at its distance
       from the north edge, and are centred on the edge within one pitch
   * - ``south_order``
     - the clock pins run in the table's order at 4.32 um, at its distance
       from the south edge, and are centred on the edge within one pitch
   * - ``ports_listed``
     - every signal pin of the DEF is in the table

``make compact-pin-coordinates`` runs it on the derivative's routed DEF.
``make compact-pin-coordinates-negative`` moves ``tx_i[9]`` 36 nm along the
west edge in a copy of that DEF and fails unless the check fails on
``west_coordinates`` alone, naming that pin.

With ``--all-edges`` the check holds a layout on release 2.0's outline to
release 2.0's own table (``doc/pin_order_compact.rst``) on every edge. A
``die`` item compares the die size with the table's, and ``north_coordinates``
and ``south_coordinates`` replace the order items, with the same rule as the
west pins (x along the edge, within 0.5 nm, and the distance from it)::

    python3 scripts/check_pin_coordinates.py build/compact_lp/final/im2c.def doc/pin_order_compact.rst --all-edges

Limits of this check:

- Pins are taken at their placement point, as the pin table gives them, and
  by their one shape.
- Without ``--all-edges`` the north and clock pins are held to their order,
  pitch and centring, not to coordinates, since the derivative spreads them
  on its shorter edges.

Checks of the derivative
------------------------

``make compact-checks`` runs every check of release 1.1 on the derivative's
layout, ``COMPACT_CHECK_JOBS`` (4) side by side, and fails if one fails. The
layout is read from ``COMPACT_CHECK_FLOW`` (``build/compact``), results go
to ``COMPACT_CHECK_DIR`` (``build/compact/checks``) and the views to
``COMPACT_VIEWS_DIR`` (``build/compact/views``). The flow's scripts that the
checks run read the derivative's settings file, as its stages did. No target
builds a layout stage. Targets that need the routed database stop when its final folder
holds no key.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Reads
   * - ``compact-views``
     - ``make views``
     - final database, SPEF, netlist, GDS
   * - ``compact-clock-report``, ``compact-clock-gate-report``
     - ``make clock_report`` and ``clock_gate_report`` (insertion at most
       380 ps, skew at most 80 ps and port registers within 30 ps of their
       mean, func_A and func_B at SS and FF)
     - final database through links in the check folder
   * - ``compact-clock-report-negative``
     - ``scripts/clock_report.tcl`` in func_A at SS with every limit at
       1 ps, which must fail on all three
     - the same
   * - ``compact-xcheck``, ``compact-nlms-latency``
     - the X check and the NLMS latency runs with their negatives
     - release 1.1's patched sources (``eco/design.json``)
   * - ``compact-check-floorplan``, ``compact-check-slvt``
     - both layout checks, the floorplan one with ``CHECK_VARIANT=compact``
     - DEF of ``COMPACT_FLOORPLAN_STAGE`` (``final``) and the floorplan DEF
   * - ``compact-check-selftest``
     - both checks' self-tests
     - DEF of ``COMPACT_SELFTEST_STAGE`` (``place``)
   * - ``compact-scan-shift``, ``compact-stitch-negative``
     - ``make scan_shift`` and its negative with the lengths of the
       placement log's stitching lines, then the trace with chain 6 one flop
       longer and with chain 15 left out, each of which must fail
     - routed netlist, ``COMPACT_STITCH_LOG`` (``place/place.log``)
   * - ``compact-views-checks``
     - ``make check-lef-pins``, ``compare-views`` and their negatives
     - views and the final database
   * - ``compact-switch-sim``
     - ``make switch_sim``, its negative and ``clock_stages``
     - routed netlist, DEF and SPEF
   * - ``compact-equiv``
     - ``make equiv-layout-rtl``, ``equiv`` and their negatives
     - routed DEF, the synthesis netlist and the stages of the run that
       wrote it (``COMPACT_SYNTH_STAGES``), patched RTL
   * - ``compact-pin-coordinates``, ``compact-pin-coordinates-negative``
     - the pin coordinate check above and its negative
     - routed DEF, ``COMPACT_PIN_TABLE`` (``doc/pin_order.rst``)

``make compact-pin-table RUN_NAME=RUN`` writes the derivative's own pin table,
``doc/pin_order_compact.rst``, from its routed DEF with
``scripts/pin_table.py``.

Checks of release 2.1
---------------------

Release 2.1 (``im2c_compact_lp``) runs every check of the derivative on its
own layout. ``compact_lp/checks.mk`` calls the derivative's targets with
release 2.1's values of their variables, so the recipes are the same ones.
``make compact-lp-X`` runs ``compact-X`` in that way, and ``make
compact-lp-checks`` runs ``compact-checks`` and then the three negatives
below, and fails if one of them fails.

.. list-table::
   :header-rows: 1

   * - Variable of ``compact/checks.mk``
     - Release 2.0
     - Release 2.1
   * - ``COMPACT_CHECK_FLOW``, ``COMPACT_CHECK_DIR``, ``COMPACT_VIEWS_DIR``
     - ``build/compact``, ``build/compact/checks``, ``build/compact/views``
     - ``COMPACT_LP_CHECK_FLOW`` (``build/compact_lp``), ``COMPACT_LP_CHECK_DIR``
       (``build/compact_lp/checks``), ``COMPACT_LP_VIEWS_DIR``
       (``build/compact_lp/views``)
   * - ``COMPACT_CHECK_VARIANT``
     - ``flow/compact.tcl``
     - ``COMPACT_LP_VARIANT`` (``flow/compact_lp.tcl``)
   * - ``COMPACT_SOURCE``, ``COMPACT_SRC``, ``COMPACT_DESIGN``
     - ``eco-source``, ``build/eco/src``, ``eco/design.json``
     - ``compact-lp-source``, ``build/compact_lp/src``, ``compact_lp/design.json``
   * - ``COMPACT_SYNTH_STAGES``
     - the stages of the copied synthesis run
     - ``synth/stages`` of release 2.1's own synthesis, with no fallback
   * - ``COMPACT_PIN_TABLE``, ``COMPACT_PIN_OPTIONS``
     - ``doc/pin_order.rst``, none
     - ``doc/pin_order_compact.rst``, ``--all-edges``

The clock reports of release 2.1 run with ``SRAM_CLOCK_GATES=1``, which adds
one item to each. ``scripts/clock_report.tcl`` then follows each of the 16
SRAM clock pins to its driver. The pin passes when that driver is a clock
gate of the macro's own wrapper that drives nothing else, and when the net
on the gate's clock input also feeds register leaves (cells whose outputs
clock registers) whose registers lie at the pin's depth, counted in cells
from the ``clk_core`` root. For each pin the report prints the gate, its
master, its clock input net, the pin's arrival and the range of the
registers on the sibling leaves. ``flow/clock_gate_report.tcl`` lists each
SRAM gate with its enable net and the setup and hold slack of its enable.
It traces the enable and the macro's ``ce_in`` back through buffers and
inverters, and fails unless they meet at one source, the test enable comes from
``scan_en``, and both slacks are timed and not negative.

.. list-table::
   :header-rows: 1

   * - Target
     - Must fail on
   * - ``compact-lp-pin-edges-negative``
     - a copy of the routed DEF with ``apb_paddr[3]`` moved 36 nm along the
       north edge, and one with ``clk_b`` moved 36 nm along the south edge,
       each on that pin alone
   * - ``compact-lp-sram-gates-negative``
     - release 2.1's layout with the clock pin of
       ``COMPACT_LP_BYPASSED_SRAM`` (``u_capture.banks[3].u_sram.u_macro``)
       moved onto its gate's clock input before timing, in func_A at SS, on
       that pin alone
   * - ``compact-lp-ungated-negative``
     - release 2.0's layout (``COMPACT_LP_UNGATED_FLOW``, ``build/compact``),
       whose SRAM clock pins hang on leaf buffers, in both reports in func_A
       at SS, on all 16 pins

Release 2.0's negative of the pin check (``tx_i[9]`` moved on the west edge)
also runs with ``--all-edges`` and must fail on that pin alone.

Limits of the SRAM gate items:

- The enable is compared with ``ce_in`` by structure (one source through
  buffers and inverters, in the same polarity), not by a proof. The
  equivalence check covers the function.
- Neither item checks where the gate is placed, and the SRAM pins' offset
  from the registers of their sibling leaves is printed (with its largest
  value as ``sram_gate_offset_max_ps``) but held only to the insertion and
  skew limits of the whole tree.
- Both run in func_A and func_B. In shift the gates pass every edge, since
  their test enable is held high.
