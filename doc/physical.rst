Physical design
===============

``im2c`` is laid out as one flat partition on ASAP7, with its sixteen SRAMs
placed by script around the data flow: the delay-line banks in the west middle
next to the TX inputs, the capture banks in one row along the north under the
APB registers, the canceller in the centre and east, and the clock switch in
the south centre beside the clock pins. This document derives the outline, the
SRAM and pin placement, the power grid and the threshold-voltage plan. The
scripts are in ``flow/``, the constraints in ``constraints/``, and the figures
quoted here come from the runs listed in ``runs/runs.rst``.

Outline
-------

The outline follows from the measured area at a starting utilization of 53%,
counted as standard cells (scan flops included), taps and SRAMs over the core,
and an aspect ratio of 1.4:1 with the long side horizontal. The figures are
those of runs ``synth-01`` and ``place-02`` at ``NLMS_TAPS`` = 12.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - logic cells after synthesis, 61,856 instances
     - 8,349
     - synthesis report, SRAMs excluded
   * - scan flops, 8,981 DFFHQN swapped for SDFH
     - about 650 more
     - floorplan report
   * - taps and row end caps, 6,319 cells
     - 184
     - floorplan report
   * - SRAMs, 8 x 351.1 and 8 x 702.2 (LEF footprints)
     - 8,427
     - kit LEF
   * - total at the floorplan
     - 17,615
     - floorplan report

17,615 um2 at 53% needs 33,240 um2 of core, which at 1.4:1 is 215.7 x 154.1 um.
Rounded to whole sites (0.054 um) and rows (0.27 um), the core is
214.92 x 153.63 um (3,980 sites by 569 rows, 1.40:1), which gives 53.3%. The
die adds a margin of 2.16 um (eight rows) on each side for the pins and is
219.24 x 157.95 um. The floorplan stage recomputes the utilization from the
netlist it reads and stops if it lies more than three points from 53%, so a
grown netlist cannot pass unnoticed into placement.

The outline is sized for the committed RTL. A different ``NLMS_TAPS`` changes
it: each tap adds about 2,080 logic cells, so the outline is fixed again once
the tap count is frozen.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Size
   * - north strip
     - APB registers and the crossings to the core, under the north pins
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

The vertical budget is 14.04 um of APB strip, 42 um of capture row and
97.59 um below it, in which the 89.4 um delay-line block is centred with about
4 um to spare above and below.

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
own pins and the rails, so nothing of the block rises above M7.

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
     - 10.8
     - straps; the block's supply pins

The SRAMs' supply pins are horizontal M4 bars over their whole width. The
narrow 256x32 (8.36 um) would see one or two core M5 straps at a 5.4 um
pitch, so the SRAMs get a grid of their own with M5 straps every 2.16 um,
joined to M4 below and to the core's M6 above. The M6-M7 vias take a cut pitch
of 0.34 x 0.08 um, because the default array breaks the via spacing rule of
the kit's deck.

The drop analysis (at most 2% per rail) feeds each rail only where the chip's
M8 straps cross the M7 pins, with 2.0 mW per 256x64 and 1.2 mW per 256x32.
It has not been run yet on this grid; the figures will come with the routed
database.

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
   * - clock switch gates, OR, test multiplexers, clock gates
     - SLVT
     - the floorplan stage moves every cell of the clock path to its SLVT
       twin, with the same footprint and pins
   * - tree buffers
     - SLVT
     - the tree builder's buffer list (clock tree stage, not written yet)

The SLVT share is held under 32% of the instances. After placement
(``place-03``) it is 8.8% of the logic cells: 38,685 RVT, 20,594 LVT and
5,702 SLVT.

Port environment
----------------

The constraints model the neighbours as follows. The DFE blocks, the APB
fabric and the test controller drive every input through a BUFx4 (RVT), and
the chip's clock tree drives every clock pin through a BUFx4 (SLVT), both
within the drive strength of 8 that sign-off allows. Every output sees 3 fF, a
buffer input and a short abutted wire.

Scan
----

After the floorplan every plain rising-edge flop is swapped for the SDFH of
the same size and flavour, with its scan enable on ``scan_en``. The reset
synchronizers and the flops of the clock switch keep their flops. The scan
flops (9,447 in ``place-03``) are stitched after the first global placement
into 16 chains by location. The ``clk_core`` flops are cut into vertical
strips of equal count and the APB flops get chains of their own at the top
indices. Each chain runs down the west half of its strip and back up the east
half, so that both of its ends lie near the north pins. A synchronizer's first
stage is always followed by its second stage, so its output reaches nothing
else and no chain ends on it. The stitch script stops if any scan flop is left
off a chain, or if a chain ends on a first stage.

Placement results
-----------------

Run ``place-03``, at the slow corner (SS) in ``func_A`` with ideal clocks,
5% derates (10% on the SRAMs), scan flops and uncertainty included. Its RTL
is newer than that of the outline and fills the core to 54.1% at the
floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - setup WNS
     - -28.0 ps
     - no worse than -41 ps (5% of 813.8 ps)
   * - setup TNS
     - -115.8 ps
     -
   * - hold WNS (ideal clocks)
     - -4.2 ps
     - repaired after the clock tree
   * - utilization after repair
     - 55.1%
     -
   * - SLVT share of logic cells
     - 8.8%
     - at most 32% of instances
   * - slew, capacitance and fanout violations
     - none
     -

The failing paths are the NLMS taps' second multiplier stage and the timing
loop's accumulate, both logic depth; the run record lists them. The clock
tree, routing and the sign-off of every mode and corner are not run yet.
