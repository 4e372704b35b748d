Physical design
===============

``im2c`` is laid out as one flat partition on ASAP7, with its sixteen SRAMs
placed by script around the data flow: the delay-line banks in the west middle
next to the TX inputs, the capture banks in one row along the north under the
APB pins, the canceller in the centre and east, and the clock switch at the
root of the tree, above the clock pins in the south centre. One clock tree behind the clock switch
reaches every flop and SRAM, and the block is routed on M2 to M7. This
document derives the outline, the SRAM and pin placement, the power grid, the
threshold-voltage plan, the clock gating and the clock tree, and gives the
routed results. The scripts are in ``flow/``, the constraints in
``constraints/``, and the figures quoted here come from the runs listed in
``runs/runs.rst``.

Outline
-------

The outline follows from the netlist's area at a starting utilization of 53%,
counted as standard cells (scan flops included), taps and SRAMs over the core,
and an aspect ratio of 1.4:1 with the long side horizontal. The floorplan
stage derives it from the netlist it reads, before anything is placed:

.. list-table::
   :header-rows: 1

   * - Item
     - How it is counted
   * - cells
     - the synthesized netlist's standard cells, by their LEF footprints
   * - scan growth
     - for each DFFHQN that is swapped, the SDFH twin's area less its own
   * - SRAMs
     - LEF footprints, 8 x 351.1 and 8 x 702.2 um2
   * - taps and end caps
     - one tap every 20 um and two end caps in each row, about 0.029 um2
       each, for the core being derived (two rounds settle it)

The core area is the sum over 0.53. Its width is the square root of 1.4 times
that area and its height the square root of the area over 1.4, each rounded
to whole sites (0.054 um) and rows (0.27 um). The die adds a margin of 2.16 um
(eight rows) on each side for the pins. The stage then counts the placed
cells, taps and SRAMs and stops if the utilization lies more than one point
from 53%, which would mean that the tap estimate no longer fits. Until the
RTL is frozen the outline follows each netlist; at the freeze its figures
become the fixed outline.

.. list-table:: Outline of run ``final-04`` (``NLMS_TAPS`` = 8)
   :header-rows: 1

   * - Item
     - Area (um2)
   * - cells, 49,210 from synthesis with 193 clock gates
     - 7,037
   * - scan growth, 8,247 flops swapped for SDFH
     - 601
   * - taps and end caps (estimate)
     - 198
   * - SRAMs
     - 8,427
   * - total
     - 16,263

16,263 um2 at 53% needs 30,685 um2 of core, which is 207.25 x 147.96 um
(3,838 sites by 548 rows, 1.40:1). The die is 211.57 x 152.28 um, and the
floorplan counts 53.0%. At ``NLMS_TAPS`` = 12 (``final-01``) the same
derivation gave a core of 214.87 x 153.36 um.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Size
   * - north strip
     - APB and scan pin registers and buffers, capture write logic
     - full width, 14.04 um high
   * - north row
     - eight capture SRAMs (``fakeram_256x64``), four face-to-face pairs
     - 174.8 x 42 um, centred
   * - west strip
     - TX and RX input registers along the west pins
     - 15.12 um wide
   * - west middle
     - eight delay-line SRAMs (``fakeram7_256x32``), two rows of two pairs
     - 48.56 x 89.4 um, centred between the core bottom and the north row
   * - centre and east
     - envelope, NCO, decimator and Farrow beside the delay line, then the
       NLMS taps, the RX subtractor and the ``rx_out`` registers at the east
       edge
     - placed by the timing-driven placer
   * - south centre
     - clock pins, clock switch and the root of the tree
     - placed by the timing-driven placer

The plan put the APB registers and the crossings in the north strip and the
clock switch directly inside the clock pins. Neither is fenced, and the
timing-driven placer puts both nearer the middle of the die. In ``final-07``
the APB registers lie around (112, 80) um (their median), below the capture
row, with the crossings and the core access logic beside them, because the
configuration bundle that they hold fans out to every unit. The clock switch
lies around (114, 62) um, so ``clk_a`` and ``clk_b`` run about 60 um from
their pins to it, and the tree starts there. Both placements keep every
target. The APB ports meet their 4.5 ns budgets in the sign-off
(``signoff-05``), and the insertion delay (317.8 ps at SS) counts the wire
from the pins.

The vertical budget is 14.04 um of APB strip, 42 um of capture row and the
rest of the core below it (91.92 um in ``final-04``), in which the 89.4 um
delay-line block is centred with about 4 um to spare above and below.

SRAM placement
~~~~~~~~~~~~~~

Every SRAM has all its signal pins, the clock included, on one long edge on
M4, and its clock pin at one end of that edge. The macros are therefore paired
face to face, so that two pin edges share one channel and the back edges sit
2.16 um apart. The macros are found by their master name and placed in the
order of their bank index.

.. list-table::
   :header-rows: 1

   * - Group
     - Pair layout
     - Orientations
     - Pin channel
     - Clock pins
   * - capture, north row
     - left macro faces right, right macro faces left
     - R180, MX
     - 8.64 um
     - lower end, towards the tree root in the south
   * - delay line, upper row
     - as above
     - R180, MX
     - 6.48 um
     - lower end, facing the gap between the rows
   * - delay line, lower row
     - as above
     - MY, R0
     - 6.48 um
     - upper end, facing the gap between the rows

The 256x64 pair carries 282 pins into its channel and the 256x32 pair 154.
8.64 um gives 240 M3 and 180 M5 tracks across the channel, and 6.48 um gives
180 and 135. Each channel also holds the buffers that hold time at the SRAM
inputs needs (about 50 ps at every corner, up to five buffers an input). A
soft placement blockage covers each channel, so the placer keeps logic out of
it and repair can still put buffers there. The rows are cut 1.08 um around
each macro, and rows too short for a tap are dropped.

The two delay-line rows face each other with their clock pins, so the eight
delay-line clock pins lie on two lines 5.4 um apart, towards the die centre.
The capture row's eight clock pins lie on one line at the row's lower edge,
facing the core.

Pins
~~~~

The west edge carries the TX reference above RX in, the east edge RX out, all
on M4 at a pitch of 1.44 um and centred on the delay-line block, so that the
TX and RX input registers in the west strip sit beside their pins and RX in
and RX out lie level. The north edge carries the APB, the resets and the test
controls in the middle and the scan ports at both ends, on M5 at 1.44 um. The
four clocks are in the south centre on M5, 4.32 um apart. The DFE-facing order
is a hand-off item and is listed in the integration notes.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7. M1 carries only the cells'
own pins, the router's short pin access and the rails, so no signal of the
block rises above M7.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD-VSS pair (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (every row)
     - rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the logic
   * - M5 over the SRAMs
     - vertical
     - 0.12
     - 2.16
     - straps over every macro, with vias to its M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 5.4
     - straps; the block's supply pins

The SRAMs' supply pins are horizontal M4 bars over their whole width. The
narrow 256x32 (8.36 um) would see one or two core M5 straps at a 5.4 um
pitch, so the SRAMs get a grid of their own with M5 straps every 2.16 um,
joined to M4 below and to the core's M6 above. The M6-M7 vias take a cut pitch
of 0.34 x 0.08 um, because the default array breaks the via spacing rule of
the kit's deck.

The drop analysis (at most 2% per rail) feeds each rail only where the chip's
M8 straps cross the M7 pins, with 2.0 mW per 256x64 and 1.2 mW per 256x32.
The chip's M8 pattern is an assumption of this specification, since the chip
is not drawn yet: horizontal straps, each supply every 40 um, VDD at
y = 16 + 40k um and VSS at y = 36 + 40k um from the block's lower edge. On
the 152.3 um die that gives four VDD straps and three VSS straps, so each of
the VDD pins is fed at 4 points and each of the VSS pins at 3. With the M7
straps every 10.8 um (run ``final-04``) VSS dropped 2.05%, 7.5 mV of it
already under the feed rows, so the straps were doubled to every 5.4 um.
``scripts/power_sources.py`` writes these points into the sign-off
configuration from the routed DEF. Because the block is one level, the whole
2% is its own.

Threshold voltages
------------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Flavour
     - How
   * - logic and flops
     - RVT base, LVT on critical paths, SLVT last
     - synthesis prices the leakier flavours 35% above RVT, so it takes them
       only where a path needs them; placement repair may swap further
   * - clock switch gates, merge, test multiplexers, trim stage, clock gates
     - SLVT
     - the floorplan stage moves every cell of the clock path to its SLVT
       twin, with the same footprint and pins
   * - tree buffers and the SRAM clock leaves
     - SLVT
     - the tree builder's buffer list has only SLVT buffers; after the tree
       and after each repair the clock network is followed from the four
       clock pins to every register and SRAM clock pin, and any cell on it
       that is not SLVT moves to its SLVT twin

The SLVT share is held under 32% of the instances. In run ``final-04`` it is
8.1% of the instances (4,429 of 54,664, taps and fillers left out), of which
the clock path holds about 630 cells.

Port environment
----------------

The constraints model the neighbours as follows. The DFE blocks, the APB
fabric and the test controller drive every input through a BUFx4 (RVT), and
the chip's clock tree drives every clock pin through a BUFx4 (SLVT), both
within the drive strength of 8 that sign-off allows. Every output sees 3 fF, a
buffer input and a short abutted wire. Placement puts a buffer on every port
that switches (``buffer_ports``), so that no port meets logic directly, and
marks the port nets don't-touch. Without the mark, setup repair after the
tree rebuilt logic cones onto three APB address pins in ``gating-01``, which
sign-off's port check failed.

The scan ports have a budget of 400 ps of the clock that shifts their chain.
Chains 0 to 14 shift on ``clk_core`` and chain 15, which holds the APB
registers alone, on the APB clock, so ``scan_in[15]`` and ``scan_out[15]``
count from the APB clock's mean arrival and the others from ``clk_core``'s.
Timed against ``clk_core``, ``scan_in[15]`` was a crossing into the APB
registers: in ``shift`` its hold was never repaired (-6.9 ps at FF in
``final-02``), and in the functional modes sign-off read its setup 7 ps short.

Every timing exception of the three modes is listed with its reason and the
proof or check behind it in the integration notes, section "Timing
exceptions".

Scan
----

After the floorplan every plain rising-edge flop is swapped for the SDFH of
the same size and flavour, with its scan enable on ``scan_en``. The reset
synchronizers and the flops of the clock switch keep their flops. The scan
flops (8,247 in ``final-04``) are stitched after the first global placement
into 16 chains by location. The ``clk_core`` flops are cut into 15 vertical
strips of equal count and the APB flops take the last chain alone. Each
chain runs down the west half of its strip and back up the east half, so that
both of its ends lie near the north pins. A synchronizer's first
stage is always followed by its second stage, so its output reaches nothing
else and no chain ends on it. The stitch script stops if any scan flop is left
off a chain, or if a chain ends on a first stage.

Every clock gate but the two of the clock switch takes ``scan_en`` on its test
enable (SE), so that every gated register shifts. Synthesis ties the test
enable of the gates it infers low, so the same step moves each SE pin to
``scan_en`` and removes the tie cell that is left without a load.

Clock gating
------------

Synthesis turns register enables into clock gates (``ICGx2``, RVT in the
netlist, SLVT after the floorplan) wherever four bits or more share one enable.
A synchronous reset does not prevent this, because synthesis folds the reset
into the gate's enable, so that the gate opens on the enable or the reset. It
gates an enable only where every term of it is timed to the register's clock.
The core reset from ``im2c_reset_retime_hold`` is set asynchronously while
both resets are asserted, and synthesis takes no enable that it reaches.
The data banks of the clk_core domain are therefore written in one of two
forms:

- A register whose contents are qualified by a valid has no reset (the stage
  outputs ``dec_i``, ``x_i``, ``mix_i``, ``env``, ``ref_i``, ``e_i`` and
  ``rx_out_i``, the scaled errors and the read data of the tap, capture and
  core-access paths), and so has the capture write pointer, which every
  capture start sets. Such a register is undefined until its first load.
- A bank that needs its reset value takes the data reset, a copy of the core
  reset from a plain flop beside the retiming flop (``data_rst``). The
  decimator and Farrow histories, the regressors, the tap weights and their
  copies, the estimate, the NCO phase, the step unit, the shadows, the timing
  loop's integrator and delay, the delay line's write pointer and the overrun
  counts take it.

The NLMS step unit loads each stage of its pipeline at its own frame stage, E2
to E9, instead of every cycle, and its squares at E8 and E9 after the
regressor shift. ``make register_activity`` measures how often each register
bank loads in the workload run, in the simulator, and prints one line per
bank (``scripts/register_activity.py``): its bits, how many of them are
behind a gate, its clock and the share of that clock's edges in which it
changes.

.. list-table:: Clock gating in run ``gating-01``
   :header-rows: 1

   * - Figure
     - Value
   * - clock gates (switch gates excluded)
     - 539
   * - registers behind a gate
     - 6,109 of 8,289 (73.7%)
   * - enables left ungated as late or untimed
     - 34 bits
   * - worst enable setup slack, func_A at SS
     - +117.3 ps
   * - worst enable hold slack, FF
     - +57.4 ps
   * - workload power, func_A (sign-off)
     - 98.57 mW

Of the 2,180 ungated bits, 1,480 are in banks that change in more than half
of the cycles: the multiplier operands, partial sums and products of the taps
and the timing loop, the adder tree, the input registers and the frame
counters. 164 are in banks of one to three bits, below the four that a gate
takes, among them the synchronizers, the reset flops and the valid flags. The
rest load rarely but stay ungated:

- the APB registers and the pclk side of the core access (480 bits), for which
  synthesis gives no gate and no reason,
- the overrun counts (32 bits), which match in number the 32 bits that
  synthesis reports as sets too small for a gate,
- the Farrow's ``factor`` (16 bits), which has no enable because the Farrow's
  multiplier runs without a break while samples arrive, so a gate would stay
  open,
- the real-part update enables of the taps (8 bits), for which synthesis
  gives no gate and no reason.

The 34 bits that synthesis reports with a late or untimed enable match the
pclk request fields of the core access in number.

The layout ``final-07`` has 541 clock gates, the two of the switch included,
with 1,082 enable and test-enable pins, every one timed
(``make clock_gate_report``). Its worst enable setup slack is +165.9 ps in
func_A at SS and its worst enable hold slack +51.8 ps at FF, and sign-off
measured 98.65 mW on the workload (``signoff-05``).

Clock switch cells
------------------

The cells of the clock switch are instantiated by hand in wrappers
(``rtl/im2c_clock_*.sv``), so that synthesis keeps them as drawn. Each cell
is chosen so that a rising and a falling edge of ``clk_a`` take the same time
through it. Any difference shortens one phase of ``clk_core`` against the
source's own, and the requirement allows no phase under 407 ps, which is
the source's half period at the simulation's 1 ps resolution.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Why
   * - branch gates
     - ICGx2 each
     - rise and fall within 0.2 ps
   * - merge (``u_branch_or``)
     - INVx4 on each gated clock, NAND2x2 of the two
     - each edge crosses one pull-up and one pull-down; an OR2 pulls up
       through two PMOS in series and passed the falling edge 4.5 ps late
       at SS
   * - test multiplexers (``u_core_test_mux``, ``u_pclk_test_mux``)
     - NAND2x1 on each input with the select or its complement, NAND2x2
       joining them
     - as for the merge; the deselected input is held at 1, so ``scan_clk``
       does not move the delay of the functional clock
   * - trim (``u_core_trim``)
     - NOR2x1 on its A input, B tied low, then INVx4
     - passes the falling edge about 2.8 ps early at SS and FF, which
       offsets the buffer tree behind it

The trim lies between the switch output (``u_core_test_mux.u_cell/Y``, where
``clk_core`` is defined and the bench measures it) and the root of the tree.
``flow/clock_cells.tcl`` marks every cell of ``u_clk_mux`` don't-touch after
the floorplan and after each repair, because repair would otherwise resize
them out of balance.

``make clock_stages`` runs ``scripts/clock_stages.py`` on the SDF of the
netlist simulation. It follows both edges of ``clk_a`` from the pin through
every cell and wire to each register and SRAM clock pin behind the switch,
lists the rise and fall delay of every stage to the worst pin, and gives the
shortest high and low phase at the switch output and over all pins, exactly
and with the delays rounded to 1 ps as the simulator rounds them. It stops if
any clock pin sees the inverted source.

.. list-table:: Distortion (falling-edge arrival less rising-edge arrival) of run ``clock-03`` (ps)
   :header-rows: 1

   * - Point
     - SS
     - FF
   * - switch output
     - -0.3
     - 0.0
   * - register and SRAM pins
     - -1.6 to +3.2
     - +0.1 to +3.0
   * - shortest phase over all of them, delays rounded
     - 404
     - 403

The 407 ps floor is still missed. The distortion differs from sink to sink
by 4.8 ps at SS and 3.0 ps at FF, the buffer tree's share differs between
the corners while the trim moves both alike, and the rounding of each delay
in the simulation moves the figures by a few picoseconds. The three runs
``clock-01`` (the mirrored switch), ``clock-02`` (a tree of inverters, not
kept) and ``clock-03`` (the trim) record the steps.

On the routed layout of ``final-07`` (``make clock_stages`` in
``signoff-05``) the switch output has its shortest phases at 407.08 ps high
and 406.92 ps low at SS, and 407.29 ps and 406.71 ps at FF. Over the 7,719
register and SRAM pins the distortion is -4.9 to +1.2 ps at SS and -1.0 to
+2.3 ps at FF, and the shortest phase with the delays rounded is 401 ps at
both corners, so the floor is still missed.

Clock tree
----------

``flow/cts.tcl`` builds one tree for each clock root. For ``clk_core`` the
tree builder follows ``clk_a`` through the clock switch and the trim stage
and builds one tree from there to every flop, with the clock gates as branch
points balanced against the ungated leaves.
``pclk`` and ``scan_clk`` get trees of their own (the APB registers behind the
pclk test multiplexer), and ``clk_b`` gets a short tree to the switch's own
flops. The tree uses SLVT buffers only (BUFx4 to BUFx12f, a BUFx16f at the
root), clusters of up to 24 sinks and a skew limit of 40 ps. Clock wires are
estimated on M5 (19 ohm/um), on which the tree is routed, not at the
platform's 51 ohm/um for clock wires.

The SRAM clock pins are taken off ``clk_core`` before the tree is built,
because the tree builder would give them a macro tree of their own, clocked
well ahead of the flops. After the tree each SRAM gets a leaf buffer of its
own beside its clock pin, a copy of the register leaf nearest to that pin
(a BUFx6f or BUFx12f, SLVT) and driven from the same net, so the SRAMs sit
at the depth of the register leaves. Up to run ``clock-01`` the SRAM leaf
was a BUFx4f, which passed the falling edge about 2 ps earlier than the
register leaves at SS. Hung straight on a register leaf, an SRAM pin and
its wire slowed that leaf by about 40 ps, and the port registers on it went
44 ps off their mean (run ``cts-02``).

After the tree the constraints are read again with the tree built, so that
the port budgets refer to the mean clock arrival at the registers. Setup is
repaired with a margin of 10 ps, then hold with a margin of 15 ps at both
corners (SS and FF loaded together), because the SRAM inputs need about 50 ps
of hold and the routed wires move small margins. Detailed placement follows.

The insertion delay and skew are measured by ``scripts/clock_report.tcl``
(``make clock_report``) on the final DEF with the extracted SPEF, one mode and
one corner at a time, from the ``clk_a`` or ``clk_b`` pin through the switch
to every flop and SRAM clock pin. Insertion is the late arrival with the 5%
derate; skew is the spread of the late arrivals over all sinks; the port
registers (the first registers behind ``tx_*`` and ``rx_in_*`` and the last
ahead of ``rx_out_*``, 104 in all) are held to their own mean of the midpoint
of early and late arrival. The script fails on a missed limit, on a missing
section (fewer than 1,000 register sinks, other than 16 SRAM pins, fewer than
99 port registers) and on an arrival that it cannot read.

.. list-table:: Clock figures of run ``final-04``, routed and extracted (ps)
   :header-rows: 1

   * - Mode, corner
     - Insertion max
     - Insertion min (early)
     - Mean
     - Skew
     - SRAM pins
     - Port registers from their mean
   * - func_A, SS
     - 282.2
     - 206.6
     - 253.5
     - 37.0
     - 273.0 to 282.2
     - 5.2
   * - func_A, FF
     - 178.5
     - 132.2
     - 162.2
     - 22.8
     - 170.4 to 178.5
     - 4.8
   * - func_B, SS
     - 282.3
     - 205.6
     - 253.6
     - 37.0
     - 273.1 to 282.3
     - 5.2
   * - func_B, FF
     - 177.9
     - 131.0
     - 161.5
     - 22.8
     - 169.7 to 177.9
     - 4.8
   * - limit
     - 380
     -
     -
     - 80
     -
     - 30

The SRAM pins are the latest sinks, up to 29 ps after the mean, since each
BUFx4f leaf drives a 25 fF pin, and they set the skew; the registers alone
spread by less. Sign-off's own clock figures on ``final-04`` are 14.3 ps of
tree skew and 6.7 ps of port-register spread.

In run ``clock-03``, with the trim stage at the root and SRAM leaves copied
from the register leaves, the insertion is 302.4 ps (func_A) and 298.1 ps
(func_B) at SS and 190.7 ps and 188.2 ps at FF, the skew 35.9 ps at SS and
24.9 ps at FF in both modes, and the port registers lie within 8.9 ps (SS)
and 10.1 ps (FF) of their mean. The trim stage adds about 22 ps of insertion
at SS.

In run ``final-07``, the layout that is handed off, the tree also reaches the
541 clock gates of the gated RTL. The insertion is 317.8 ps (func_A) and
316.7 ps (func_B) at SS and 197.4 ps and 196.7 ps at FF, the skew 35.0 ps at
SS and 22.5 ps at FF in both modes, and the port registers lie within 8.2 ps
(SS) and 3.8 ps (FF) of their mean. The SRAM pins arrive 305.4 to 317.8 ps
at SS (func_A), so an SRAM pin is still the latest sink. ``pclk`` reaches
its 572 registers in 161.2 ps at SS and 102.9 ps at FF, with 6.1 ps and
6.6 ps of skew.

Routing
-------

``flow/route.tcl`` reads the tree's database with both corners, maps the
crowded places of a trial route (``congestion.rpt``), and routes globally
with the capacity of M2 cut by 45%, M3 by 30% and M4 to M7 by 20%, since M2
and M3 carry the pin access of the dense rows. Global routing stops the stage
if overflow is left. Timing is then repaired on the global routes (setup
margin 10 ps, hold 15 ps), the cells are legalized and the changed nets are
routed again. The kit's technology LEF states no antenna rules, so the
antenna check finds nothing; it still runs, and a violation would stop the
stage (the kit has no diode cell). Detailed routing runs on M2 to M7, then
setup and hold are repaired on extracted wires at SS and FF (setup margin
12 ps, hold 10 ps), rerouted and extracted again. The setup margins cover the
11 ps by which sign-off's extraction read a path worse than the flow's in
``final-01``. Filler cells of each flavour fill every gap, the supply pins
are connected again, and the router's checker counts the violations left.

.. list-table:: Routing of run ``final-04``
   :header-rows: 1

   * - Figure
     - Value
   * - trial route, crowded places
     - none listed
   * - first global routes
     - 3,819 tracks over on 2,653 gcell edges, cleared in two rounds
   * - global route overflow at the end
     - 0
   * - tightest gcell
     - (22.8, 88.9) um, 87% of what detailed routing can fill
   * - usage by layer, M2 to M7
     - 16%, 20%, 19%, 11%, 18%, 11%
   * - detailed route violations
     - 0
   * - antenna violations
     - 0 (no rules in the kit's LEF)

Final views
-----------

``flow/final.tcl`` writes the database, ``build/flow/final/im2c.def`` (the
DEF that sign-off reads), the routed netlist (fillers and taps left out) and
the SPEF of one extraction, which serves both corners since the kit has one
set of rules. ``flow/stream_gds.py`` merges ``build/flow/final/im2c.gds`` in
KLayout with the platform's layer map: each cell stays an instance of its
layout from the kit's GDS, and every LEF is named by its full path. The
platform's ``.lyt`` names its technology LEF relative to the DEF's folder, and
a DEF streamed from elsewhere then loses its vias with warnings only. The
script stops on a cell without layout other than the SRAMs, which have no GDS
in the kit and stay as their LEF abstracts. ``flow/picture.tcl`` draws
``build/flow/final/im2c.png`` from the DEF.

Timing results
--------------

Each stage is timed in the three sign-off modes at SS and FF, one corner a
session, with the sign-off constraints, 5% derates (10% on the SRAMs) and
uncertainty (``flow/timing_report.tcl``). Before the tree the clocks are
ideal and the wires estimated; after the tree the clocks are propagated; after
routing the parasitics are extracted. Hold slack counts the 8 ps of hold
uncertainty.

.. list-table:: Run ``final-04`` (``NLMS_TAPS`` = 8), routed and extracted (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func_A, SS
     - +20.3
     - 0
     - +34.3
   * - func_A, FF
     - +257.1
     - 0
     - +11.2
   * - func_B, SS
     - +223.7
     - 0
     - +34.3
   * - func_B, FF
     - +460.5
     - 0
     - +11.2
   * - shift, SS
     - +415.3
     - 0
     - +34.3
   * - shift, FF
     - +575.6
     - 0
     - +9.6

The worst setup path is the timing loop's multiplier
(``u_timing_loop.operand_operation[1]`` to ``partial_sum[19]``, +20.3 ps in
``func_A``). The worst hold is ``apb_paddr[11]`` into
``u_core_access.request_address[11]`` in ``shift`` at FF (+9.6 ps). The
core-to-APB crossings in ``shift``, which the flow sees only through its own
``scan_clk`` to ``clk_core`` relation, come next. Slew, capacitance and fanout
show no violation in any mode.

Sign-off was run on this layout for the checks ``constrained``, ``slack``,
``clocks``, ``electrical`` and ``routing``, with its own extraction, and
passed all five:

.. list-table:: Sign-off figures of run ``final-04`` (ps)
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Setup at FF
     - Hold at SS
     - Hold at FF
   * - func_A
     - +28.3
     - +266.7
     - +34.0
     - +13.8
   * - func_B
     - +231.8
     - +470.2
     - +34.0
     - +13.8
   * - shift
     - +417.1
     - +576.4
     - +33.8
     - +7.9

Its clock figures: insertion 256 ps (mean), tree skew 14.3 ps, port registers
6.7 ps from their mean, clock slew 24.7 ps; 0 router violations.

.. list-table:: Layout of run ``final-04``
   :header-rows: 1

   * - Figure
     - Value
   * - instances (cells and SRAMs, taps and fillers left out)
     - 54,664
   * - hold buffers
     - 2,083
   * - clock tree buffers, SRAM leaves included
     - 433
   * - utilization (cells, taps, SRAMs over the core)
     - 54.9%
   * - SLVT share of the instances
     - 8.1%

Before hold repair after the tree, 1,000 endpoints missed hold at FF, by up
to 36.6 ps, most of them scan inputs (SI) fed straight from the previous
flop's output. The flow's constraints make ``pclk`` and ``scan_clk``
logically exclusive, as the pclk test multiplexer is; without that, every APB
path was also checked from ``pclk`` to ``scan_clk`` and the repair added
about 3,800 hold buffers more (``final-03``).

The RX input registers (``u_rx_path.input_*``) are not kept in the west
strip: the timing-driven placer puts them up to about 130 um east of their
pins, next to the subtractor. Their 360 ps budget is met, but the strip holds
only the TX input registers, and a region for the RX registers is an open
item.

The layout that is handed off is ``final-07``: the gated RTL of commit
9c69801 with the mirrored clock switch and its trim stage (commit a9d8165),
laid out by the flow of commit e725318, with the RX out pins level with RX in
and M7 straps every 5.4 um. A clean checkout of e725318 built it again with
the same reports and ran the whole sign-off on it (run ``signoff-05``), which
passed every check, with setup +28.2 ps (func_A at SS), hold +4.4 ps (shift
at FF), a drop of 1.26% on VDD and 1.79% on VSS under the assumed M8 feeds,
and DRC and LVS clean of every rule that a stock block does not also break.
The DRC deck ran on 71 of the die's 352 windows. The clock figures of
``final-07`` from ``make clock_report`` are an insertion of 317.8 ps (SS) and
197.4 ps (FF), a skew of 35.0 ps and 22.5 ps, and port registers within
8.2 ps and 3.8 ps of their mean. The same run's own checks still miss the
407 ps phase floor in the switch simulation (405 ps), and the timing models
miss their 5 ps tolerance in four of the six comparisons (run ``views-02``).

Derivative 2.0 (``im2c_compact``)
---------------------------------

Release 2.0 lays out release 1.1's netlist (the released RTL with the ECO's
patch, synthesized by the released script) anew in 80% of release 1.0's die
area, because the chip carries eight copies of the block. The flow is
release 1.0's, run by ``make compact`` into ``build/compact`` with the
settings of ``flow/compact.tcl``. Every setting that the derivative changes
defaults to release 1.0's value, so ``make final`` and ``make eco`` still
give release 1.0's and release 1.1's DEFs byte for byte.

Outline
~~~~~~~

The die may take at most 25,774.6 um2, 80% of release 1.0's 32,218.2 um2. At
1.4:1 with the long side horizontal and the same 2.16 um pin margin, that is
a core of 3,434 sites by 487 rows (185.44 x 131.49 um) and a die of
189.756 x 135.81 um (25,770.8 um2). The floorplan stage counts the netlist
as in release 1.0 (6,868 um2 of cells, 603 um2 of scan growth, 8,427 um2 of
SRAMs and the taps it places) and reports 65.8% at the floorplan and 68.5%
once routed. The utilization is a result here, so the stage checks the die
against its limit in place of the 53% target.

Floorplan
~~~~~~~~~

.. list-table:: Regions of the derivative (run ``compact-03``)
   :header-rows: 1

   * - Region
     - Contents
     - Place (um)
   * - north strip
     - APB and scan pin registers and buffers, as in release 1.0
     - full width, 14.04 high (y 119.49 to 133.65)
   * - north row
     - eight capture SRAMs (``fakeram_256x64``), four face-to-face pairs,
       clock pins on the lower end
     - x 11.66 to 186.46, y 77.50 to 119.50, 1.08 from the east core edge,
       so that 9.5 um of rows lie west of it beside the upper west pins
   * - gap
     - a routing gap under the north row, as wide as a capture channel
     - 8.74 high (at least 8.64)
   * - west, below the gap
     - eight delay-line SRAMs (``fakeram7_256x32``) as one row of four
       face-to-face pairs, clock pins on the lower end towards the tree
       root; the TX and RX input registers in the 15.12 um strip along the
       west pins
     - x 17.28 to 116.56, y 26.76 to 68.76
   * - centre and east
     - envelope, NCO, decimator and Farrow below and beside the delay line,
       then the NLMS taps, the RX subtractor and the ``rx_out`` registers at
       the east edge
     - placed by the timing-driven placer
   * - south centre
     - clock pins, clock switch and the root of the tree
     - placed by the timing-driven placer

Release 1.0's two delay-line rows (89.4 um high) no longer fit below the
capture row, so the delay line becomes one row. The channels keep release
1.0's widths (8.64 um for a 256x64 pair, 6.48 um for a 256x32 pair) and
their soft blockages. The cells fill about 63% of the room outside the
macros, channels and halos, against 42% in release 1.0, so the placement
density (0.75 against 0.62) and the routing layer adjustments are settings
of the flow. The placement stage repairs setup once after the first
repair of slews (``place_setup_repair``), since one weak buffer left by
that repair cost 55 ps on the decimator's adder at placement.

Pins
~~~~

The west (TX reference, RX in) and east (RX out) pins keep release 1.0's
coordinates, y = 1.26 to 94.86 um on the west edge and 1.26 to 47.34 um on
the east edge, at 1.44 um, so the DFE neighbours abut as before. The east
pins lie on the new east edge (x = 189.714 um at their centres). The 128
north pins keep their order and 1.44 um pitch, centred on the 189.756 um
edge, and the clock pins move to the new south centre (88.38 to 101.34 um).
``doc/pin_order_compact.rst`` lists every pin. The placement stage places
each signal port's buffer beside its pin and fixes it there
(``flow/port_buffers.tcl``, report ``place/port_buffers.rpt``): 213 buffers,
at most 4.70 um (``tx_i[7]``) and typically 2.50 um from their pin centres.

Power grid
~~~~~~~~~~

The chip's assumed M8 straps give VDD rows at y = 16, 56 and 96 um only on
the 135.81 um die, since the row at 136 um lies off it, and VSS rows at 36,
76 and 116 um. With release 1.0's grid the M7 pins would take 102 VDD and
105 VSS feed points, against 152 and 117. The drop was estimated on the
placed database (``make compact-drop``, ``flow/drop.tcl``) before the outline
was fixed: a static analysis in func_A at SS with the SRAMs at the
specification's 2.0 and 1.2 mW and the cells at a uniform activity scaled to
the 103.6 mW power goal. The same estimate on release 1.0's placed database
reads about 2.4 times the sign-off's figures of release 1.1, so it serves to
compare grids, not as a figure.

.. list-table:: Placed drop estimate (run ``compact-01``), worst pin
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - release 1.0's layout and grid
     - 3.11%
     - 4.26%
   * - derivative, release 1.0's grid
     - 5.59%
     - 6.18%
   * - M5 every 2.7 um
     - 3.05%
     - 4.67%
   * - M7 straps 1.2 um wide
     - 5.20%
     - 5.20%
   * - M5 every 2.7 um, M7 0.8 um wide
     - 2.69%
     - 3.69%
   * - M5 and M7 every 2.7 um (the derivative's grid)
     - 2.59%
     - 3.24%

The worst pins of the derivative lay in dense logic next to the feed rows
and in the south rows below the first VSS row, not above y = 96 um, so the
drop was in the M1 and M2 rails between M5 straps and in the M7 path down to
the south. Denser M5 straps and more M7 straps cured both; M7 straps wider
than 0.64 um break the kit's maximum width (sign-off ``drc``, run
``signoff-09``). The derivative's grid therefore has M5 and M7 straps every
2.7 um (VDD and VSS each), M7 at release 1.0's 0.544 um, and M6 as
before. Its M7 pins take 204 VDD and 207 VSS feed points. The fallback of a
die at least 138.5 um high was not needed.

Clock tree and trim
~~~~~~~~~~~~~~~~~~~

The clock plan is release 1.0's: the whole clock path SLVT, the SRAM clock
pins on the register tree, and the port registers on leaves of equal depth.
``make clock_stages`` on the first compact tree (run ``compact-02``) read
the sinks' edge distortion as -4.5 to +1.6 ps at SS and -0.3 to +4.4 ps at
FF with the trim's INVx4. Swapped on that routed tree, INVx3, INVx5, INVx6
and INVx8 gave worst pins of 5.0, 4.2, 4.0 and 3.7 ps, so the derivative's
tree stage sizes the trim inverter to INVx8 before routing
(``trim_inverter``). On the routed derivative the distortion lies within
-3.9 to +1.4 ps at SS and -1.3 to +2.8 ps at FF (run ``compact-03``), and the
shortest phase at a sink is 403.1 ps at SS and 404.2 ps at FF, against
402.5 and 402.6 ps on the first compact tree. The
phase floor is still missed (see the integration notes).

Routing and the last repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With M5 straps every 2.7 um, twice the via stacks cross M4, which the
router already sees as blockages, so the derivative holds back 0.1 of M4 in
global routing (0.45 on M2, 0.3 on M3 and 0.2 above, as in release 1.0).
The first global route then has no overflow; the tightest gcell, at the
mouth of the middle capture channel under the north strip, is at 97% of
what detailed routing can fill.

The flow's constraints time the core on ``clk_a``, so the paths from the
core's tree to the APB registers' tree, which both run on ``scan_clk`` only
in shift, reach the router with less hold than shift gives them (0.17 ps at
FF in sign-off, run ``signoff-09``). The ``route_eco`` stage repairs hold in
the shift constraints at both corners on the routed database, with 12 ps of
margin and the route stage's 12 ps of setup margin, and routes the changed
nets again. In run ``compact-03`` it found 53 endpoints (the status and
core-access crossings into the APB registers) and inserted 961 hold
buffers; setup in func_A at SS went from +26.4 to +18.7 ps in the flow's
extraction.

Release 2.1 (``im2c_compact_lp``)
---------------------------------

Release 2.1 keeps release 2.0's die, pins, SRAM places and orientations and
power grid, and gates the SRAM clocks and the rest of the register banks
that load in at most half of the cycles. Its sources are release 1.1's with
a second RTL patch (Release 2.1 sources, in ``compact_lp/``), synthesized by
the released script and laid out by ``make compact-lp`` into
``build/compact_lp`` with release 2.0's settings and those of
``flow/compact_lp.tcl``. Every new setting defaults to the released
behaviour, so ``make final``, ``make eco`` and ``make compact`` still give
their DEFs byte for byte. The first layouts are recorded in run
``compact-lp-01``.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper gates its macro's clock with the macro's ``ce``, with
``scan_en`` on the test enable. The gate stands in for the leaf buffer that
release 2.0's tree stage gives each macro: with ``sram_clock_gates`` set, the
stage takes the gate's clock input off ``clk_core`` before the tree, drives
it afterwards from the parent net of the register leaf nearest to the
macro's clock pin, and places the gate beside that pin. The gate is then one
stage below the register leaves' parents, like the leaves themselves.

The gate is sized for the macro's clock pin on the first tree. An ICGx4
clocked the macros 28 ps behind the registers' mean at SS, against 13 ps for
release 2.0's leaves, and shortened the high phase at the macro pins by
3 ps. The ICGx8DC clocks them 7 ps behind at SS and 3 ps at FF, with a
405.7 ps high phase, and release 2.1 takes it (``sram_gate_cell``). In the
routed layout every macro pin sits behind its own gate at most 12.0 ps from
its sibling registers (clock report).

Register gates
~~~~~~~~~~~~~~

Six gates placed in the RTL put 530 more bits behind a gate: the APB
registers, the APB transfer bank, the core access's request and answer
banks, both overrun counts and ``frame_update`` (the taps' real-part update
enables), which synthesis leaves ungated. Register bits behind a gate rise
from 6,110 to 6,640 of 8,294. The Farrow's ``factor`` keeps its clock, since
its enable would stay open while samples arrive. The patch notes give each
gate's enable, its loads per cycle and the banks left ungated with their
reasons.

Clock switch
~~~~~~~~~~~~

The timing-driven placer puts the clock switch where its small nets pull it.
Once the APB registers sat behind a gate of their own, it went 50 um north
of release 2.0's place, and insertion at SS rose to 422 ps. Release 2.1
holds the switch's 15 cells of the clock path, its two gates included, at
release 2.0's place (100.0, 73.0 um) through global placement
(``clock_switch_at``), and legalizes them with the rest.

Shift trees
~~~~~~~~~~~

In shift both trees run on ``scan_clk``. The tree builder gives ``scan_clk``
a small tree of its own and hangs the APB test multiplexer two to six
buffers deeper than the core's, which is where release 2.0's 24 ps between
the crossing registers came from. With ``shift_balance`` set, the tree stage
puts both multiplexers' scan inputs on the core's net, removes the buffers
left without a load, and chains buffers of ``shift_apb_cells`` ahead of the
APB multiplexer's scan input while each one lowers the latest capture after
its launch over the register pairs between the two trees, either way. These
are nominal shift arrivals on the placed tree at SS. On release 2.1's tree
the stage found 516 pairs and stopped at four BUFx4 with 19.1 ps.

The two trees' means are no guide. With them 1.4 ps apart at FF, the
pclk-side registers of the crossings, which sit behind clock gates that the
tree builder hangs late, were still clocked 14 ps after the core's launching
registers. One delay on one tree's scan path moves every pair in one
direction alike, so it cannot take out the spread between gated and ungated
branches of both trees.

The flow's constraints clock the core through the switch, about 45 ps later
at SS than ``scan_clk`` reaches it in shift. With the trees balanced, the
hold repair of the tree and route stages would pad every path from the APB
registers into the core for a skew that shift does not have, which cost
about 170 um2 of hold buffers. With ``shift_balance`` set, the flow's
constraints leave hold between the trees to the repair after routing in the
shift constraints, which aims at the route stage's 10 ps
(``shift_hold_margin``).

On the routed layout the two trees' mean nominal arrivals in shift lie
5.6 ps apart at FF (``make compact-lp-shift-balance``), the APB tree's
later, against the plan's 2 ps. Before the repair after routing, shift hold
at FF reads -0.5 ps in the flow's extraction with 66 endpoints under 10 ps,
and the repair adds 634 hold buffers, against +2.9 ps and 960 buffers in
release 2.0. The plan's 12 ps before the repair and at most 100 buffers are
missed as well (``signoff/pending``).
The repair inserts hold buffers on many more endpoints than it reports under
its aim: at 12 ps it added 775 buffers for one endpoint at 11.8 ps.

Release 3.0 (``im2c_fast``)
---------------------------

Release 3.0 is release 2.1 closed with ``clk_a``, and ``clk_core`` in
func_A, at 1474.56 MHz, for the radio's 200 MHz
instantaneous-bandwidth configuration. ``clk_b`` stays at 983.04 MHz and
``pclk`` and ``scan_clk`` at 100 MHz. Function, ports, registers,
throughput in cycles, die, pins, SRAM places and power grid are release
2.1's, and its sign-off configuration is ``signoff/im2c_fast.toml``. Its
sources are release 2.1's twice-patched sources with the grade's testbench
patch (``fast/``), synthesized at the grade's clock and laid out with release 2.1's
settings and those of ``flow/fast.tcl`` into ``build/fast``. ``make fast``
runs through placement; the tree, routing and closure follow. Releases 1.0
to 2.1 are unchanged and read exactly the constraints they read before.

Budgets
~~~~~~~

At 813.8 ps release 2.1's worst register-to-register path in func_A at SS
takes 752.3 ps, 777.3 ps with the 25 ps of setup uncertainty, and closes
with +36.5 ps. Every path loses 135.7 ps at 678.1 ps, so that path would end
near -99 ps and needs about 13% less delay. The port budgets keep their
figures in ps, so less time is left inside the block. The port registers
stay beside their pins as in release 2.1.

.. list-table:: Port budgets in func_A at 678.1 ps (ps)
   :header-rows: 1

   * - Ports
     - External delay
     - Left inside the block after 25 ps of uncertainty
   * - ``tx_*`` (TX reference in)
     - 370
     - 283
   * - ``rx_in_*``
     - 360
     - 293
   * - ``rx_out_*``
     - 410
     - 243

The figure inside the block is less the port registers' offset from their
mean arrival, to which the budgets refer. ``clk_b``, ``pclk`` and
``scan_clk`` keep their budgets.

Phase floor
~~~~~~~~~~~

The floor of 407 ps is ``clk_a``'s own phase at 1228.8 MHz in whole ps,
and releases 1.0 to 2.1 are held to it. No ``clk_core`` phase can reach
407 ps at 1474.56 MHz, so the grade's floor follows the same rule at its own
rate: half of its period in whole ps, 339 ps. The switch simulation checks it
at the grade's source periods, with the existing sequence checks (the new
branch rises at least two of its own periods after the old one last fell,
and the old one never rises again). Like 407 ps at 1228.8 MHz, it leaves
the switch and the tree no room for duty-cycle distortion.

Testbench
~~~~~~~~~

The locked testbench holds four figures of the 1228.8 MHz clock: a
one-cycle ``rx_out_valid`` must last two 407 ps phases, and the switch
netlist bench drives ``clk_a`` 407 ps high and low, holds every phase to a
407 ps floor, and drives the DFE inputs 560 ps after a rising edge. The
grade's testbench patch (``fast/tb.patch``, applied after release 1.1's)
derives all four from ``clk_a``'s period and changes nothing else: the
phase is half the period in whole ps (407 ps at 813.8 ps, 339 ps at the
grade's 0.6781 ns), the floor equals it, a one-cycle valid lasts two of
them, and the inputs change 254 ps before the next ``clk_a`` edge. The
patch notes (``fast/README.rst``) give the checks and their results. At
813.8 ps the patched bench prints exactly what the unpatched one prints, in
every sign-off run on release 2.1's sources, in the simulator and in
Verilator, and in the switch simulation on release 2.1's routed netlist. At
the grade's period every sign-off run passes on release 2.1's sources, a
copy whose ``rx_out_valid`` lasts half a cycle fails the width check, and
the unpatched bench fails intact release 2.1 there with its 407 ps rule,
which is the review's case F1. The sign-off's own bench check on the
grade's configuration failed the same way before the patch and passes 18
of 18 items with it (run ``fast-bench-01``). Release 2.1's
lockstep bench and its enable mutants take the period too (``make
fast-lockstep``, ``make fast-mutants``), and catch 19 of 19 mutants at both
periods.

Constraints
~~~~~~~~~~~

1474.56 MHz is 678.17 ps. The constraints round the period down to
678.1 ps, as 813.80 ps is taken as 813.8 ps at 1228.8 MHz, so that the
clock is never slower than the grade's; the specification's limit is
0.6781 ns, and an early sign-off at 678.2 ps failed it. This document
writes 678.1 ps for the grade's period. ``clk_a``'s period is the setting
``clk_a_period`` of the shared constraints, 813.8 ps unless a file sets it
first. The grade's mode files
(``constraints/im2c_fast_func_A.sdc``, ``im2c_fast_func_B.sdc``,
``im2c_fast_shift.sdc`` and the flow's ``im2c_fast_flow.sdc``) read
``constraints/im2c_fast.sdc``, which sets 678.1 ps, and then the shared
file of their mode. Every bound written from the period follows it. The
crossings' and resets' ``set_max_delay -ignore_clock_latency`` bounds are
one ``clk_a`` period of data path delay, 678.1 ps at this grade, because
``clk_a`` is the fastest clock at either grade, so every bit of a held
bundle settles within one cycle of any receiving clock, and a reset
assertion reaches every synchronizer within that time.

The shared files change only by settings whose defaults are the released
values. ``make fast-sdc-unchanged`` writes every mode's constraints and the
flow's back out as the timer holds them, from the last commit before the
setting and from the tree, on release 1.0's and release 2.1's routed DEFs,
with ideal and propagated clocks and with and without release 2.1's
``shift_balance``, and finds them equal line for line. Its negative, against
a copy whose default is 0.1 ps longer, finds the difference.

Clock gates at placement. With ideal clocks a gate's enable would gain the
lead that the built tree gives the gate's clock pin over the registers
behind it. On release 2.1's routed tree at SS the 536 register gates on
``clk_core`` lead their registers by 20.6 to 67.1 ps, with a median of
30.0 ps and nine in ten within 32 ps (``make fast-gate-lead``). With
``gate_clock_lead`` set (32 ps in ``flow/fast.tcl``), the constraints give
every clock gate outside the clock switch that lead as clock latency before
the tree, and hold the registers' clock pins at the ideal arrival, because
the latency on a gate's clock pin otherwise reaches the registers behind it
too.

Synchronizers
~~~~~~~~~~~~~

Every crossing ends in a two-flop synchronizer (``im2c_sync``), and each
reset is released through ``im2c_reset_sync``, whose first flop resolves the
asynchronous release. The block has 21 of them: three on ``clk_a`` and three
on ``clk_b`` in the clock switch, six on ``clk_core`` (the configuration,
capture and access requests, the status acknowledge and both resets) and
nine on ``pclk``. Those on ``clk_core`` run on ``clk_a`` in func_A and on
``clk_b`` in func_B, so only they and the ``clk_a`` ones change with the
grade. Shift is not reported.

The resolution time is the time that the first flop's output has to settle
before the second flop samples it: the receiving clock's period less the
first flop's clock-to-Q, the path to the second flop's D and the second
flop's setup, at SS. The kit's flops have a QN output only, so every pair's
path holds one inverter besides its wire. Clock-to-Q, inverter and wire
carry the constraints' 5% late derate, and setup is the Liberty value. The
skew between the two flops' clocks and the setup uncertainty are left out
of the figure, and the skew is reported beside it.
``scripts/sync_resolution.tcl`` lists the synchronizers from the RTL, finds
both flops of each in the DEF and fails on one that it cannot find or
time. ``make compact-lp-sync-resolution`` times release 2.1's routed layout
with its SPEF, and ``make fast-sync-resolution`` the grade's placement with
the grade's constraints. ``make sync-resolution-negative`` shows it failing
on a renamed synchronizer and on a missing SPEF, ``make
sync-resolution-unnamed-negative`` on a pair of flops that no RTL module
names, and ``make sync-resolution-untimed-negative`` on a pair that the
constraints leave untimed.

.. list-table:: Resolution time at SS, func_A / func_B (ps; runs ``sync-01`` and ``fast-01``)
   :header-rows: 1

   * - Synchronizer
     - Receiving clock
     - Release 2.1, routed, 813.8 ps
     - Release 3.0, placed, 678.1 ps
   * - ``u_clk_mux.u_interlock_sync_a``
     - clk_a
     - 702.5
     - 560.9
   * - ``u_clk_mux.u_reset_sync_a``
     - clk_a
     - 674.6
     - 542.2
   * - ``u_clk_mux.u_select_sync_a``
     - clk_a
     - 700.5
     - 558.8
   * - ``u_clk_mux.u_interlock_sync_b``
     - clk_b
     - 905.9
     - 898.4
   * - ``u_clk_mux.u_reset_sync_b``
     - clk_b
     - 883.0
     - 881.9
   * - ``u_clk_mux.u_select_sync_b``
     - clk_b
     - 905.0
     - 900.2
   * - ``u_apb_reset_sync_core``
     - clk_core (clk_a / clk_b)
     - 677.2 / 880.6
     - 541.2 / 880.4
   * - ``u_config_cdc.u_capture_sync``
     - clk_core (clk_a / clk_b)
     - 664.6 / 868.1
     - 530.5 / 869.7
   * - ``u_config_cdc.u_update_sync``
     - clk_core (clk_a / clk_b)
     - 665.8 / 869.3
     - 516.2 / 855.4
   * - ``u_core_access.u_request_sync``
     - clk_core (clk_a / clk_b)
     - 666.1 / 869.5
     - 532.8 / 871.9
   * - ``u_core_reset_sync``
     - clk_core (clk_a / clk_b)
     - 674.9 / 878.4
     - 542.5 / 881.6
   * - ``u_status_cdc.u_ack_sync``
     - clk_core (clk_a / clk_b)
     - 663.1 / 866.5
     - 535.2 / 874.3
   * - ``u_active_a_sync``
     - pclk
     - 9,851.1
     - 9,848.9
   * - ``u_active_b_sync``
     - pclk
     - 9,862.8
     - 9,754.0
   * - ``u_apb_reset_sync``
     - pclk
     - 9,862.6
     - 9,863.9
   * - ``u_config_cdc.u_capture_ack_sync``
     - pclk
     - 9,871.8
     - 9,849.1
   * - ``u_config_cdc.u_update_ack_sync``
     - pclk
     - 9,902.4
     - 9,856.2
   * - ``u_core_access.u_ack_sync``
     - pclk
     - 9,879.1
     - 9,848.3
   * - ``u_core_reset_sync_pclk``
     - pclk
     - 9,862.2
     - 9,863.8
   * - ``u_status_cdc.u_send_sync``
     - pclk
     - 9,894.0
     - 9,851.6
   * - ``u_switch_reset_sync_pclk``
     - pclk
     - 9,865.3
     - 9,864.2

On release 2.1's routed layout every pair but one lies within 0.5 ps of
clock skew, and the shortest time is 663.1 ps (``u_status_cdc.u_ack_sync``,
whose flops hang on different leaves, 6.7 ps apart). On the grade's
placement the ``clk_a`` and func_A ``clk_core`` pairs lose the period's
135.7 ps, give or take the difference between placed and routed delays,
and the shortest is 516.2 ps (``u_config_cdc.u_update_sync``). On the
grade's first placement at 678.2 ps the placer had put that pair's two
flops 51 um apart, the first beside the APB registers and the second among
its loads in the core, and its time fell to 395.6 ps (run ``fast-01``). On
``pclk`` the ``u_active_b_sync`` pair has 13 ps of wire on this placement.
Nothing in the flow holds a pair together, so the closure does.

No MTBF is given. It needs each flop type's resolution time constant and
metastability window, and neither the kit's Liberty, its design rule manual
nor the specification states them.

First placement
~~~~~~~~~~~~~~~

Synthesized at 678.1 ps, release 2.1's sources map to 48,898 cells
(47,651 at 813.8 ps) with the same 8,294 registers and 539 inferred clock
gates. Release 2.1's floorplan, scan, placement and placement repair then
give -2.0 ps of setup in func_A at SS on one endpoint, with scan flops,
clock gates (with their lead), OCV and uncertainty in (run ``fast-01``), well
within the 5% of the period at which the plan judges a placement. Release
2.1's own placement would miss the period on 1,319 endpoints, so the time
comes from synthesis at the grade's clock and from the repair's cell
choice: SLVT rises from 10.0% to 14.4% of instances, and cell area from
7,721.2 to 7,864.6 um2 (utilization 67.4%).

.. list-table:: Setup endpoints by unit, func_A at SS on the first placement (``fast-01``)
   :header-rows: 1

   * - Unit
     - Endpoints
     - Within 33.9 ps (5%)
     - Worst slack (ps)
   * - ``u_polyphase_decim``
     - 3,872
     - 85
     - -2.0
   * - ``u_farrow``
     - 1,567
     - 68
     - +2.8
   * - ``u_nlms.taps``
     - 3,672
     - 62
     - +7.4
   * - ``u_timing_loop``
     - 707
     - 36
     - +8.0
   * - ``u_nlms.u_step``
     - 1,782
     - 83
     - +8.3
   * - ``u_nco_mixer``
     - 358
     - 22
     - +10.7
   * - ``u_envelope``
     - 353
     - 12
     - +11.4
   * - ``u_nlms``
     - 1,592
     - 13
     - +12.9
   * - ``u_rx_path``
     - 214
     - 0
     - +41.2
   * - ``u_capture``
     - 905
     - 0
     - +55.5
   * - ``u_coarse_delay``
     - 690
     - 0
     - +55.6

Every other unit holds more than 120 ps. Every endpoint within 5% of the
period is a register-to-register path. 332 of the 381 start in their own
unit, and the rest come into the NLMS step from the NLMS and the RX path
(26), into the NLMS from its taps (11), into the envelope from the delay
line (11) and into the NCO mixer from the configuration (1).

.. list-table:: Setup endpoints by kind on the first placement (``fast-01``)
   :header-rows: 1

   * - Kind
     - Endpoints
     - Worst slack (ps)
   * - register to register
     - 15,994
     - -2.0
   * - port
     - 645
     - +41.2
   * - gate enable
     - 559
     - +70.5
   * - SRAM input
     - 928
     - +81.3
   * - SRAM output (worst path from an SRAM)
     - 7
     - +91.3

The worst ten paths are multiply and add cones of the decimator and the
Farrow, 17 to 24 cells deep, with 0.4 to 3.8% of their delay in wire. They
mix the three flavours (the worst: 1 RVT, 8 LVT and 8 SLVT cells), so cell
choice still has room under the 32% SLVT limit.

The first tree, its global routes and one route were run as well, with
release 2.1's settings. After the tree func_A at SS holds +7.1 ps, its worst
endpoints RX in ports, but insertion at SS is 390.6 ps at an SRAM clock pin,
over the 380 ps limit, with 50.1 ps of skew and the port registers within
23.8 ps of their mean. Global routing leaves one M4 gcell one track over,
and on the global routes func_A at SS holds +1.5 ps (a scan input and RX
in). Routed as it stands, the flow's extraction reads +4.4 ps of setup in
func_A at SS and +3.4 ps of shift hold at FF before the last repair, with
no DRC violation.

Plan by unit
~~~~~~~~~~~~

No unit needs retiming, and the RTL is unchanged in this step.

* The NLMS (``u_nlms``, its step and taps): the error, step and accumulate
  paths close by cell choice and placement, as planned. They hold +7.4 to
  +12.9 ps at placement.
* The decimator, the Farrow, the timing loop, the NCO mixer and the
  envelope: cell choice in the repair, as on the first placement. Their
  worst paths are adder chains with RVT and LVT cells left in them; the
  decimator's worst also carries 23 ps of wire from one ``pair_sum`` bit,
  which placement can shorten.
* The ports: RX in and the scan inputs are the tightest after the tree
  (+1.5 to +7.1 ps). The port registers stay beside their pins; the closure
  takes their input cones to SLVT before anything else is moved.
* Gate enables, SRAM inputs and SRAM reads keep more than 30 ps on the
  global routes, and need no plan.
* The clock tree: insertion was 364.0 ps on the tree of the 678.2 ps
  placement and 390.6 ps on this one, against 354.6 ps in release 2.1, so
  the closure takes the tree's latest branches (the SRAM gates) and the
  trim stage, which the plan sizes again on the first tree, before the
  routing.
* The synchronizers: the closure holds each synchronizer's second flop
  beside its first in the flow, and times them again.
* The flow's constraints: with ``scan_en`` free, its input delay of 200 ps
  counts from the core's mean arrival, and the paths from ``scan_en`` into
  the APB-side registers and gates then fall under the 678.1 ps bound of
  the core-to-APB crossing. They were the worst endpoints of the repair at
  global route, and -124.9 ps after it. In every sign-off mode ``scan_en``
  is constant, so these paths are the flow's alone. The closure drops the
  bound (see Closure below).

Closure
~~~~~~~

The grade closes with release 2.1's sources, synthesis script and flow, and
five settings of ``flow/fast.tcl`` that earlier releases do not set (run
``fast-02``). No RTL patch was needed: the routed layout meets setup in
every mode, so no path called for retiming.

Synthesis reads the grade's flow constraints at 678.1 ps, the constraints'
own period, with release 2.1's script and options unchanged. The estimate of
the grade's synthesis moved by tens of ps between 678.2 and 678.1 ps
(``fast-01``), which is the noise of a heuristic mapping and not a property
of either period. The release therefore keeps 678.1 ps and the released
script, and no synthesis setting was tuned to that noise.

.. list-table:: Flow settings of the grade
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Effect
   * - ``gate_clock_lead`` 32
     - at placement, each register clock gate's clock pin leads by 32 ps, the
       ninetieth percentile of release 2.1's routed gates; the tree stage
       removes this latency before its own repair
   * - ``remove_switch_root_buffers``
     - the ``clk_a`` and ``clk_b`` pins drive the clock switch and their
       synchronizers without the tree builder's root buffer
   * - ``sram_gate_parent_cell`` BUFx12f
     - a tree buffer that gets an SRAM clock gate is sized up to BUFx12f
   * - ``sync_pairs_together``
     - each synchronizer's flops go to their midpoint after global
       placement, and its second flop onto the first flop's clock leaf
   * - ``scan_en_core_only``
     - the flow's constraints drop the bound of ``scan_en`` into the
       registers on ``pclk`` and ``scan_clk``

The first tree's latest sink, the clock pin of ``u_capture.banks[2]``'s
SRAM at 390.6 ps, took 168.6 ps to the trim's output (31.7 ps of them in
the pin's wire into the root buffer, 26.4 ps in that buffer), 147.3 ps in
the trunk and leaves and 45.9 ps in its gate. Its parent buffer, a BUFx4
that the tree builder had sized for one leaf, carried two SRAM gates and
their wires, and took 47.6 ps. With the parent sized up and the root buffers
gone, the routed tree reaches 323.1 ps at SS (204.2 ps at FF) in func_A,
56.9 ps inside the 380 ps limit, with 30.3 ps of skew and the port
registers within 13.1 ps of their mean. On release 2.1's tree the same
figures were 354.6, 40.0 and 24.9 ps. The trim's inverter stays INVx8, the
size with the smallest worst distortion on the grade's routed tree
(3.87 ps).

Every synchronizer's wire costs at most 0.3 ps on the routed layout, and
the skew inside a pair is at most 0.5 ps. The shortest resolution time is
526.3 ps on ``clk_core`` in func_A (``u_core_access.u_request_sync``) and
538.1 ps on ``clk_a``, against 663.1 ps in release 2.1.

``scan_en`` is held by case analysis in every sign-off mode, so its bound
into the APB-side registers, a side effect of its input delay counting from
``clk_core``, was the flow's alone and is dropped with ``scan_en_core_only``.
That did not lower the repair's cell count: the route stage holds 55,615
cells against 54,903 for the same flow with the bound kept, whose placement
differs from global placement on and which misses setup by 5.9 ps there.
The ``scan_en`` network's buffers follow from its remaining flow bound, 200
ps after ``clk_core`` into the core's scan enables, which no sign-off mode
needs either.

The last repair, in the shift constraints, adds 886 hold buffers (634 in
release 2.1) for a shift hold of +3.8 ps at FF before it, with the trees'
means 7.6 ps apart in shift at FF. Most end at scan inputs of chains that
pass between the two trees, and at the crossing units' registers, whose
hold between the trees the flow's constraints leave to this repair. The
plan's 12 ps and 100 buffers are missed, as in release 2.1.

Sign-off of the routed layout (run ``signoff-14``) reads +11.3 ps of setup
in func_A at SS, on ``scan_in[9]`` into the first flop of its chain, with
the register paths above +20 ps, and +13.5 ps of hold at FF in every mode.
Workload power is 56.76 mW, cell area 8,395.8 um2 and SLVT 17.47% of the
instances.

Release 3.1
-----------

Release 3.1 is release 3.0 with the handshake reset mend, an RTL patch of
the core access and configuration handshakes that adds no register (patch
notes, ``fast31/README.rst``). It is synthesized at the grade's flow
constraints and laid out anew by release 3.0's flow into ``build/fast31``
(``make fast31``), on release 3.0's die, pins, SRAM places, grid and tree
settings. Its sign-off configuration is ``signoff/im2c_fast31.toml``, with
release 3.0's locked limits and goals.

The first layout (run ``fast31-01``) routed at +13.5 ps in func_A at SS,
and the last repair, which repairs shift hold on the routed database,
took it to -15.0 ps. That repair guards setup in the shift constraints
alone, where the scan inputs count from ``scan_clk``'s 10 ns, and it added
hold buffers behind the scan inputs of eight chains, which func_A times at
678.1 ps. The core's port paths (``tx``, ``rx_in``, ``rx_out`` and the scan
ports of the 15 core chains) have their hold repaired before routing with
func_A in view, so the grade's flow for release 3.1 (``flow/fast31.tcl``)
leaves them out of that repair with ``shift_hold_ports``. The APB ports and
the APB chain stay in it, since in shift they count from ``scan_clk``, which
the flow's constraints do not time, and func_A times them on ``pclk``.

.. list-table:: Release 3.1 against release 3.0, routed
   :header-rows: 1

   * - Figure
     - Release 3.0 (``fast-02``)
     - Release 3.1 (``fast31-03``)
   * - setup in func_A at SS, flow's extraction after the last repair
     - +0.3 ps
     - +12.4 ps
   * - hold buffers added by the last repair
     - 886
     - 662
   * - ``clk_core`` insertion, func_A, SS / FF
     - 323.1 / 204.2 ps
     - 316.8 / 200.3 ps
   * - skew, SS / FF
     - 30.3 / 24.9 ps
     - 27.3 / 20.6 ps
   * - port registers about their mean, SS / FF
     - 13.1 / 10.3 ps
     - 8.4 / 5.5 ps
   * - SLVT share of instances
     - 17.47%
     - 16.89%
   * - instances with the SRAMs
     - 56,501
     - 56,318
   * - shift: the trees' means at FF; hold before the last repair
     - 7.6 ps apart; +3.8 ps
     - 2.0 ps apart; -0.0 ps

The placement differs from release 3.0's from global placement on, since
the netlist differs, so the figures move by a few ps either way. The
shift trees' means now lie about as close as the plan asks, and the last
repair still adds 662 buffers against the plan's 100 (``shift_hold_repair``,
pending). The switch simulation finds 338 ps at SS and at FF against the
339 ps floor (``switch_sim_phase_floor``, pending).

Sign-off of the routed layout reads +18.1 ps of setup in func_A at SS, on a
register path of the envelope, and +11.9 ps of hold at FF in shift, on
``apb_pwdata[5]``. Workload power is 56.69 mW, cell area 8,356.1 um2 and the
static drop 0.84% on VDD and 0.80% on VSS (``signoff-16``).
