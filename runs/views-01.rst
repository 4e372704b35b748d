Run views-01: hand-off views of final-06 against the routed database
====================================================================

The timing models and the abstract of ``make views`` were checked against the
final stage of ``final-06`` (53,455 instances with the SRAMs), with two
threads::

  make views
  make compare-views
  make compare-views-negative
  make check-lef-pins
  make check-lef-pins-negative

``make views`` now writes one Liberty model for each mode and corner, six in
all, each in a session of its own under the mode's constraints less their
``set_driving_cell`` lines. Until this run there was a ``func_A`` model only,
whose data ports are timed against ``clk_a``, so the chip could not time
``func_B`` or shift with it. The views took 43 s and the comparison 11 to
13 minutes.

Method
------

``scripts/compare_views.tcl`` runs three OpenROAD sessions for each mode and
corner, all on the final DEF and SPEF with the kit's Liberty of that corner
alone.

#. The flat block under the mode's sign-off constraints. It records the
   worst slack of every port group, and the early and late clock arrival at
   the reference register that each port budget counts from.
#. The flat block again, with every port budget rewritten as a plain delay on
   the source clock (``clk_a``, ``clk_b``, ``pclk`` or ``scan_clk``): an input
   delay plus the register's late arrival for ``-max`` and its early arrival
   for ``-min``, an output delay less the same. These are the budgets as a
   chip sees them. Clocks, uncertainty, derates and case analysis stay as
   they are.
#. The model alone in a top netlist, under the plain delays of step 2, less
   the lines that name the block's inner pins (the generated ``clk_core``,
   its uncertainty and the SRAM derates). The top derates the model's
   instance like any cell. A second set of figures with the instance's
   derate at 1.0 shows what that derate adds.

The difference that is judged is the model's slack less the flat slack of
step 2, for setup and hold of each group: the TX reference inputs
(``tx_*``), RX in (``rx_in_*``), RX out (``rx_out_*``), the APB inputs and
outputs, the scan inputs and outputs, and the two resets.

Tolerance
---------

The tolerance is 5 ps (``COMPARE_TOLERANCE``). The model is a table of the
same routed timing, so a correct model differs from flat timing only by
interpolation in its slew tables, which gave at most 2.9 ps here. The
errors that a model writer is known to make are larger: the clock ports'
driving cell counted into every arc (about 25 ps), a second corner loaded in
the session (the slow corner's clock-to-output in the fast model), or a
model instance left without the derate (up to 22 ps here). 5 ps lies
between the two, and it is under the 8 ps of hold uncertainty that every
check at the chip carries as well.

Results
-------

All six comparisons passed::

  COMPARE PASS func_A SS: 14 judged group checks within 5.0 ps of the flat block
  COMPARE PASS func_A FF: 14 judged group checks within 5.0 ps of the flat block
  COMPARE PASS func_B SS: 14 judged group checks within 5.0 ps of the flat block
  COMPARE PASS func_B FF: 14 judged group checks within 5.0 ps of the flat block
  COMPARE PASS shift SS: 14 judged group checks within 5.0 ps of the flat block
  COMPARE PASS shift FF: 14 judged group checks within 5.0 ps of the flat block

The delta is the model's slack less the flat slack. A negative delta means
that the model is the more pessimistic.

.. list-table:: func_A, worst slack of each group (ps)
   :header-rows: 1

   * - Group
     - Check
     - SS flat
     - SS model
     - SS delta
     - FF flat
     - FF model
     - FF delta
   * - TX reference in
     - setup
     - 174.8
     - 175.9
     - +1.2
     - 298.0
     - 299.5
     - +1.5
   * - TX reference in
     - hold
     - 74.7
     - 73.6
     - -1.1
     - 21.9
     - 20.2
     - -1.7
   * - RX in
     - setup
     - 159.0
     - 160.2
     - +1.2
     - 294.7
     - 293.7
     - -1.0
   * - RX in
     - hold
     - 52.0
     - 52.9
     - +0.8
     - 23.3
     - 23.8
     - +0.5
   * - RX out
     - setup
     - 131.6
     - 130.0
     - -1.5
     - 259.4
     - 257.3
     - -2.1
   * - RX out
     - hold
     - 140.2
     - 141.5
     - +1.3
     - 67.6
     - 69.2
     - +1.5
   * - APB in
     - setup
     - 3563.2
     - 3560.3
     - -2.9
     - 4420.8
     - 4418.0
     - -2.7
   * - APB in
     - hold
     - 45.0
     - 45.0
     - -0.0
     - 16.2
     - 16.2
     - -0.1
   * - APB out
     - setup
     - 4950.2
     - 4949.8
     - -0.4
     - 5084.5
     - 5084.3
     - -0.2
   * - APB out
     - hold
     - 134.6
     - 134.7
     - +0.1
     - 59.3
     - 59.4
     - +0.1
   * - scan in
     - setup
     - 137.7
     - 138.9
     - +1.3
     - 263.1
     - 264.5
     - +1.5
   * - scan in
     - hold
     - 59.9
     - 60.0
     - +0.0
     - 18.8
     - 18.7
     - -0.0
   * - scan out
     - setup
     - 153.3
     - 151.7
     - -1.6
     - 268.5
     - 266.3
     - -2.1
   * - scan out
     - hold
     - 125.5
     - 126.6
     - +1.2
     - 62.2
     - 63.8
     - +1.5
   * - resets
     - setup
     - 524.1
     - 720.3
     - not judged
     - 672.1
     - 791.7
     - not judged
   * - resets
     - hold
     - none
     - none
     - -
     - none
     - none
     - -

.. list-table:: func_B and shift, flat slack and the model's difference (ps)
   :header-rows: 1

   * - Group
     - Check
     - func_B SS
     - func_B FF
     - shift SS
     - shift FF
   * - TX reference in
     - setup
     - 378.1 (+0.9)
     - 501.7 (+1.1)
     - 9365.9 (+0.9)
     - 9487.3 (+1.1)
   * - TX reference in
     - hold
     - 74.6 (-0.6)
     - 22.2 (-1.2)
     - 79.7 (-0.8)
     - 25.2 (-1.3)
   * - RX in
     - setup
     - 362.4 (+0.9)
     - 498.4 (-1.4)
     - 9350.2 (+1.0)
     - 9484.0 (-1.4)
   * - RX in
     - hold
     - 51.9 (+1.3)
     - 23.6 (+1.0)
     - 57.0 (+1.2)
     - 26.6 (+0.9)
   * - RX out
     - setup
     - 335.0 (-1.2)
     - 462.8 (-1.6)
     - 9317.7 (-1.3)
     - 9445.7 (-1.7)
   * - RX out
     - hold
     - 140.2 (+1.0)
     - 67.6 (+1.1)
     - 140.1 (+1.0)
     - 67.6 (+1.1)
   * - APB in
     - setup
     - 3563.2 (-2.9)
     - 4420.8 (-2.7)
     - 3831.3 (-2.0)
     - 4690.9 (-1.6)
   * - APB in
     - hold
     - 45.0 (-0.0)
     - 16.2 (-0.1)
     - 38.3 (-1.1)
     - 11.6 (-1.4)
   * - APB out
     - setup
     - 4950.2 (-0.4)
     - 5084.5 (-0.2)
     - 5224.6 (-1.8)
     - 5359.9 (-1.7)
   * - APB out
     - hold
     - 134.6 (+0.1)
     - 59.3 (+0.1)
     - 133.8 (+1.0)
     - 59.4 (+1.1)
   * - scan in
     - setup
     - 341.0 (+1.0)
     - 466.8 (+1.0)
     - 9328.8 (+1.0)
     - 9452.3 (+1.1)
   * - scan in
     - hold
     - 59.9 (+0.0)
     - 18.8 (-0.0)
     - 53.2 (-1.1)
     - 14.1 (-1.4)
   * - scan out
     - setup
     - 356.8 (-1.3)
     - 471.9 (-1.7)
     - 9321.0 (-2.0)
     - 9454.8 (-1.7)
   * - scan out
     - hold
     - 125.5 (+0.9)
     - 62.2 (+1.1)
     - 125.3 (+1.0)
     - 62.2 (+1.1)
   * - resets
     - setup
     - 524.1 (not judged)
     - 672.1 (not judged)
     - 569.4 (not judged)
     - 691.5 (not judged)
   * - resets
     - hold
     - no path
     - no path
     - no path
     - no path

The largest difference was 2.9 ps (APB in, setup, functional modes at SS).
The setup and hold requirements at the inputs do not change with the
instance's derate, and the clock-to-output delays do: without the derate the
output groups read 8 to 22 ps more slack than flat timing, and with it they
came within 2.1 ps.

The sign-off constraints read 15.2 ps (func_A) and 15.3 ps (func_B) more slack
at SS than step 2 on the ``clk_core`` inputs, 9.1 to 9.4 ps at FF, and 10.4 and
6.1 ps in shift. The timer credits the clock path that the reference register
shares with the capture registers as clock reconvergence pessimism, for
example on ``tx_valid`` at SS in ``func_A``::

   -25.00 1000.84   clock uncertainty
    15.23 1016.07   clock reconvergence pessimism
   -19.08  996.99   library setup time

A neighbour's clock does not share the block's tree, so the chip gets no
such credit, and the models are judged against step 2. The outputs and the
``pclk`` inputs show no difference between the two.

The resets are listed but not judged. Their sign-off check is a maximum delay
of 813.8 ps with the clock latency left out, which the model writer turns into
a plain setup arc against each clock, latency counted in. The model read 120 to
223 ps more slack than the bound. The flat path from ``core_rst_n`` to the
furthest synchronizer is 296 ps at SS in ``func_A``. The integration notes
say how the chip times the resets instead.

With the timer's arcs of asynchronous clears turned on, step 2 also reports
the paths from the reset pins to the outputs. There is one, from
``core_rst_n`` through the clears of the core reset synchronizer
(``u_core_reset_sync.release_n``) and of the ``rx_out_valid`` register to
``rx_out_valid``::

  compare views: core_rst_n to rx_out_valid through asynchronous clears, 542.35 ps

That is ``func_A`` at SS. It is 270.78 ps at FF, and the same in ``func_B``.
In shift there is none, because ``test_mode`` holds the synchronizer
inactive. The timer leaves these arcs out by default, so the flow's timing
does not see the path, and the model has no arc for it. It is reported and
not judged.

Negative runs
-------------

``make compare-views-negative`` gives the model step two wrong models of
``func_A`` at SS. ``scripts/offset_model.awk`` raised the setup and hold
requirements of every ``tx_*`` pin by 15 ps (three times the tolerance, 132
tables), and the comparison failed on that group alone::

  tx        setup     190.0     174.8     160.9     160.9   -13.8  MISS
  tx        hold       89.9      74.7      58.6      58.6   -16.1  MISS
  COMPARE FAIL func_A SS: 2 of 14 judged group checks differ by more than 5.0 ps

The FF model in place of the SS one failed on 13 of 14 checks (RX out hold
-139.9 ps, APB in setup +783.6 ps). Scan in hold came out at +5.0 ps and
passed.

Pins of the abstract
--------------------

``scripts/check_lef_pins.tcl`` reads the abstract and the routed DEF as text
and compares the outline, and every pin by name, direction, use, layer and
each shape in database units::

  LEF PINS PASS: 233 pins and 308 shapes of build/flow/views/im2c.lef equal
  the pins of build/flow/final/im2c.def in name, direction, use, layer and position

The 233 pins are the 231 signal pins and the ``VDD`` and ``VSS`` straps (77
shapes on M7). ``make check-lef-pins-negative`` ran it on five edited copies,
and each failed with the expected line:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - ``rx_out_valid`` moved by 36 nm
     - ``pin rx_out_valid: shapes in the abstract only {{M4 211488 47364 211572 47388}},
       in the DEF only {{M4 211488 47328 211572 47352}}``
   * - ``tx_valid`` on M3 instead of M4
     - ``pin tx_valid: shapes in the abstract only {{M3 0 94848 84 94872}}, in the
       DEF only {{M4 0 94848 84 94872}}``
   * - ``scan_out[3]`` removed
     - ``pin scan_out[3]: in the DEF only``
   * - a ``POLYGON`` line added
     - ``unparsed line: POLYGON 0 0 1 0 1 1 ;``
   * - a file that does not exist
     - ``missing.lef is missing or empty``

Not checked
-----------

- The flat timing is OpenROAD's on the final stage's SPEF. The sign-off
  command extracts afresh, and its slacks are not compared with step 1 here.
- The check of step 2 against step 1 is by reading the tables above, not by
  the script: only the ``clk_core`` inputs differ, by the credit above.
- The path from ``core_rst_n`` to ``rx_out_valid`` through asynchronous
  clears is reported, not judged, since the model cannot hold it.
- Each group is compared by its worst path only. A model that is wrong on a
  path other than the worst one of its group is not seen.
- The abstract's obstructions and antenna figures are not checked, only its
  pins and outline.
