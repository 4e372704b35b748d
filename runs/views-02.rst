Run views-02: hand-off views of final-07 against the routed database
====================================================================

``make compare-views`` failed on the views of ``final-07`` in its
clean-checkout run. Three of the six comparisons missed, on 9 group checks
in all (model slack less flat slack)::

  rx_in     hold       56.6      36.5      45.9      45.9    +9.3  MISS
  COMPARE FAIL func_A SS: 1 of 14 judged group checks differ by more than 5.0 ps
  COMPARE FAIL func_B SS: 1 of 14 judged group checks differ by more than 5.0 ps
  rx_out    setup    9380.2    9380.2    9343.4    9365.6   -36.8  MISS
  scan_in   hold       96.1      84.9      70.4      70.4   -14.5  MISS
  COMPARE FAIL shift SS: 7 of 14 judged group checks differ by more than 5.0 ps
  COMPARE FAIL shift FF: 2 of 14 judged group checks differ by more than 5.0 ps

The models were right, and the comparison compared unlike things. Its flat
reference was timed in OpenSTA, and the models are written by the layout
tool, whose timer differs from OpenSTA on the gated clock tree of
``final-07``. After the fix one check still misses at SS in each mode, and it
stays in the table as a miss.

Cause
-----

In shift, ``test_mode`` and ``scan_en`` are held at 1, and ``scan_en``
drives the test enable of the clock gates in the tree. OpenSTA passes no rising
edge through a clock gate whose enable or test enable is held at 1, so the
registers behind the gates had no clock in the flat reference. The worst
paths of RX out, scan in and scan out lie on such registers, and OpenSTA
found none of them::

  === -to rx_out_q[4] max
  No paths found.
  === -from scan_in[5] min
  No paths found.

The flat reference then took its worst path from an ungated register
(``rx_out_valid``, which kept its reset, for RX out), while the model had
the gated ``rx_out_q[4]``, 37 ps later. The layout tool times these
registers, and on the same plain delays its flat slack on ``rx_out_q[4]``
was 9345.0 ps against the model's 9343.4 ps.

In every mode OpenSTA also gives the gates of the clock switch the slew of
their select and test inputs, even where case analysis holds them. In shift
the slew at the output of ``u_clk_mux.u_core_test_mux.u_path1``, whose
second input is ``test_mode``, was 40.7 ps in OpenSTA and 16.9 ps in the
layout tool. The test multiplexer and the trim stage were then slower
there, and the clock of ``u_rx_path.input_i[1]`` arrived 4.0 ps later at SS
in ``func_A`` (288.4 against 284.4 ps) and 7.9 ps later in shift. That is
the rest of the hold misses on the ``clk_core`` inputs in the table below.

Fix
---

The three sessions whose figures are judged (the flat block under the
mode's constraints, the flat block with plain port delays, and the model in
its top) now run in the layout tool, which writes the models
(``tools/views.mk``). A fourth session, ``opensta``, times the flat block
with the same plain delays in OpenSTA, and its slacks are printed in a
column of their own and not judged. It also holds the report of paths
through asynchronous clears, for which the layout tool has no switch. The
script is otherwise as it was, and the tolerance is still 5 ps.

The layout tool finds the reference registers of the port budgets for
itself, and the plain delays moved with its choice. In ``func_A`` at SS the
``clk_core`` budgets now count from ``u_nlms.u_step.square_partial[2][13]``
(early 234.0 ps, late 288.2 ps) in place of
``u_nlms.taps[2].u_tap.product[28]`` (233.1 and 292.1 ps), and the model
figures moved by up to 4 ps with them.

``make compare-views-negative`` expected the offset model to fail on exactly
2 of 14 checks, which holds only while the true model passes everything.
It now times the true model first, requires it to pass the TX group, and
expects the offset model to fail on the two TX checks and on the true
model's misses, no more.

Commands, with two threads, on the ``final-07`` views in ``build/flow``::

  make views compare-views compare-views-negative check-lef-pins THREADS=2
  make compare-views-negative THREADS=2
  make check-lef-pins check-lef-pins-negative THREADS=2

``make views`` wrote the six models afresh, at the same sizes as before,
since the make include had changed. The first call stopped at the failing
``compare-views``, so the other targets ran in the later calls. The
views and the comparison took about 9 minutes, most of it in the OpenSTA
sessions. The layout tool's three sessions of a run took about 20 s.

Results
-------

::

  COMPARE FAIL func_A SS: 1 of 14 judged group checks differ by more than 5.0 ps
  COMPARE PASS func_A FF: 14 judged group checks within 5.0 ps of the flat block
  COMPARE FAIL func_B SS: 1 of 14 judged group checks differ by more than 5.0 ps
  COMPARE PASS func_B FF: 14 judged group checks within 5.0 ps of the flat block
  COMPARE FAIL shift SS: 1 of 14 judged group checks differ by more than 5.0 ps
  COMPARE PASS shift FF: 14 judged group checks within 5.0 ps of the flat block

Each cell gives the difference (model slack less flat slack, in ps) before
and after the fix. A negative difference means that the model is the more
pessimistic. The resets are not judged, as in run ``views-01``.

.. list-table:: Model less flat, before / after (ps)
   :header-rows: 1

   * - Group
     - Check
     - func_A SS
     - func_A FF
     - func_B SS
     - func_B FF
     - shift SS
     - shift FF
   * - TX reference in
     - setup
     - +1.9 / +1.0
     - +1.7 / +1.1
     - +1.9 / +1.0
     - +1.7 / +1.2
     - +3.0 / +0.8
     - +2.0 / +0.8
   * - TX reference in
     - hold
     - +2.8 / -1.2
     - +0.2 / -1.5
     - +2.8 / -1.2
     - +0.2 / -1.5
     - +7.0 / -1.0
     - +2.8 / -1.2
   * - RX in
     - setup
     - +1.3 / +0.5
     - +1.2 / +0.8
     - +1.4 / +0.6
     - +1.3 / +0.8
     - +2.4 / +0.4
     - +1.6 / +0.5
   * - RX in
     - hold
     - +9.3 / +5.3
     - +0.6 / -1.1
     - +9.3 / +5.3
     - +0.6 / -1.2
     - +13.5 / +5.5
     - +3.2 / -0.8
   * - RX out
     - setup
     - +2.2 / -1.8
     - -0.2 / -1.9
     - +2.1 / -1.8
     - -0.3 / -1.9
     - -36.8 / -1.6
     - -10.8 / -1.4
   * - RX out
     - hold
     - +1.9 / +1.0
     - +1.6 / +1.1
     - +1.9 / +1.0
     - +1.6 / +1.1
     - +2.9 / +0.8
     - -2.1 / +0.8
   * - APB in
     - setup
     - -0.3 / -0.0
     - -0.1 / +0.0
     - -0.3 / -0.0
     - -0.1 / +0.0
     - +0.7 / +0.6
     - +0.8 / +0.8
   * - APB in
     - hold
     - +1.8 / -0.3
     - +0.6 / -0.2
     - +1.8 / -0.3
     - +0.6 / -0.2
     - +6.9 / -1.0
     - +3.1 / -1.2
   * - APB out
     - setup
     - +1.4 / -0.6
     - +0.4 / -0.4
     - +1.4 / -0.6
     - +0.4 / -0.4
     - +6.3 / -1.6
     - +2.8 / -1.5
   * - APB out
     - hold
     - +0.2 / +0.2
     - +0.2 / +0.2
     - +0.2 / +0.2
     - +0.2 / +0.2
     - +1.1 / +0.8
     - +1.1 / +0.8
   * - scan in
     - setup
     - +1.9 / +1.0
     - +1.7 / +1.1
     - +2.0 / +1.0
     - +1.8 / +1.2
     - +1.2 / +0.8
     - -1.7 / +0.8
   * - scan in
     - hold
     - +2.7 / -1.2
     - +0.2 / -1.5
     - +2.7 / -1.2
     - +0.1 / -1.5
     - -14.5 / -1.0
     - -4.5 / -1.2
   * - scan out
     - setup
     - +2.2 / -1.8
     - -0.0 / -1.8
     - +2.1 / -1.8
     - -0.1 / -1.8
     - -30.0 / -1.7
     - -11.4 / -1.6
   * - scan out
     - hold
     - +1.9 / +1.0
     - +1.6 / +1.1
     - +1.9 / +1.0
     - +1.7 / +1.1
     - +2.8 / +0.7
     - +2.0 / +0.8

Every judged check but one came within 1.9 ps of the flat block (RX out
setup at FF). The miss is RX in hold at SS, +5.3 ps in ``func_A`` and
``func_B`` and +5.5 ps in shift, on ``rx_in_i[1]`` in each.

The miss that remains
---------------------

The model's hold requirement on ``rx_in_i[1]`` equals flat timing. In
``func_A`` at SS the flat block's clock latency from ``clk_a`` to
``u_rx_path.input_i[1]``, less the data delay from the pin and the library
hold time, gives 193.44 ps, and the model's table gives 193.49 ps. The
difference lies in the driving cell at the top:

.. list-table:: rx_in_i[1], func_A, SS (ps)
   :header-rows: 1

   * - Delay
     - Flat block
     - Model in its top
   * - driving cell of ``rx_in_i[1]`` (BUFx4, R)
     - 19.37
     - 26.84
   * - driving cell of ``clk_a`` (BUFx4, SL)
     - 10.44
     - 12.56
   * - hold requirement at the pin
     - 193.44
     - 193.49
   * - hold slack
     - 41.48
     - 46.77

A Liberty pin is a lumped capacitance (17.8 fF on ``rx_in_i[1]``), so the
driver at the top sees no resistance behind it. In the routed block the net
from the pin to its first buffer (``rebuffer52``) has 17 ps of wire delay at
SS, and the resistance shields the driver from part of the load. The data
edge therefore reaches the model's pin 7.5 ps later at the top than at the
flat block's pin, the clock edge 2.1 ps later, and hold reads 5.3 ps
optimistic. At FF the same path reads 1.1 ps pessimistic. No model of this
form can hold it, so the check stays a miss, and the integration notes give
the chip the margin.

OpenSTA beside the judged figures
---------------------------------

On the same plain delays OpenSTA read the hold of the ``clk_core`` inputs
4 ps lower than the layout tool in the functional modes at SS and 8 ps lower
in shift, because of the clock switch's slews. In shift it read
RX out, scan in and scan out on the ungated registers only, for example
scan in hold 85.5 ps against the layout tool's 72.0 ps. The sign-off command
times with OpenSTA and does time the gated registers, so its port slacks
can lie below the models' by these few picoseconds.

The layout tool reads the port budgets that count from a reference register
differently from OpenSTA. Under the sign-off constraints it gave the inputs
no credit for the clock path that the reference register shares with the
capture register, where OpenSTA gave 20 ps (``func_A`` at SS, before the
fix), and it read the ``clk_core``
outputs 21 ps tighter than the plain delays, by taking the register's early
arrival for setup. This touches only the ``mode sdc`` column, which is not
judged.

With the arcs of asynchronous clears turned on, the OpenSTA session found
one path from a reset pin to an output, as in run ``views-01``::

  compare views: core_rst_n to rx_out_valid through asynchronous clears, 569.51 ps

That is ``func_A`` and ``func_B`` at SS. It is 284.26 ps at FF, and there is
none in shift.

Negative runs
-------------

The true ``func_A`` SS model missed on one check (RX in hold). The offset
model (132 tables of the ``tx_*`` pins raised by 15 ps) failed on the two TX
checks and on that one::

  tx        setup     157.8     156.8     157.8     143.7     143.7   -14.0  MISS
  tx        hold       80.5      76.5      80.5      64.3      64.3   -16.2  MISS
  rx_in     hold       41.5      37.5      41.5      46.8      46.8    +5.3  MISS
  COMPARE FAIL func_A SS: 3 of 14 judged group checks differ by more than 5.0 ps

The FF model in place of the SS one failed on all 14 checks (RX out hold
-157.9 ps, APB in setup +869.8 ps).

Pins of the abstract
--------------------

::

  LEF PINS PASS: 233 pins and 308 shapes of build/flow/views/im2c.lef equal
  the pins of build/flow/final/im2c.def in name, direction, use, layer and position

``make check-lef-pins-negative`` failed each of its five bad abstracts with
the expected line, as in run ``views-01``.

Not checked
-----------

- RX in hold at SS is a miss in all three modes (+5.3 and +5.5 ps). It is
  not fixed, because a lumped pin cannot hold the block's wire, and no
  other net was searched for the same effect beyond the worst path of each
  group.
- The models are judged against the layout tool's timer only. The sign-off
  command's OpenSTA slacks on the port paths were not compared with the
  models, and the 4 to 8 ps between the two timers at the clock switch is
  listed, not judged.
- Which of the two timers is right about the clock switch's slews was not
  settled by a circuit simulation.
- The flat timing is the final stage's SPEF, not the sign-off command's own
  extraction.
- Each group is compared by its worst path only.
- The abstract's obstructions and antenna figures are not checked.
