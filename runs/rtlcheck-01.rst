rtlcheck-01: why the first release run of release 2.0 failed the rtl check
==========================================================================

The two ``--release`` attempts of ``release-04`` ran the same command
(``signoff run signoff/im2c_compact.toml --release``, signoff 1.6d) on the
same inputs: ``report.json`` of each lists the same 40 input files with the
same sha256. Only the first failed, in ``rtl`` alone. Nothing was run for
this record. It was read from the two kept output folders
(``build/signoff-release`` and ``build/signoff-release2`` of the clone of
b832070), their console logs, ``signoff help``, ``signoff help logic`` and
the installed source of the command's ``rtl`` check.

Cause
-----

The ``rtl`` check reads the RTL as written and pairs the final netlist's
registers with the RTL's by name. The RTL reading names the unpacked array
``u_nlms.u_step.square_partial`` (16 words of 20 bits) bit by bit, as
``square_partial[0]`` to ``square_partial[319]``, while the final netlist
keeps synthesis's names ``square_partial[0][0]`` to
``square_partial[15][19]``. No name pairs, so the 320 bits on each side are
left to the check's search for partners by behaviour, which groups
registers that move alike in simulated cycles. Each pass of that search has
a fixed budget of 30 minutes of wall-clock time that ``patience`` does not
scale, and when the budget runs out the search drops every guess without a
message. Its ABC calls also wait for one of the run's ``-j`` cores, and the
wait is taken from the same budget.

The first attempt ran at ``-j 6`` beside the bench, coverage and DRC checks
of its own run, ``make compact-checks`` in the same clone and a CI run in a
third. Its written reading spent 81 minutes from the start of the RTL read
to the next step, against 27 minutes in the second attempt, and the
``square_partial`` bits came out with no partner on either side. The 64
bits of ``square_first`` and ``square_last``, which sum those words,
therefore differed through unpaired registers. The check then tried its
fallback, the optimised reading (``read_slang-optimised``), which found no
full match either, and so it reported the first reading, as its rule
(the first comparison that finds no difference, or else the very first)
says. The failure lines are therefore those of the written reading, not of
the optimised one as the ``release-04`` record had put it. In the second
attempt the search paired every ``square_partial`` bit, and the check
passed with 189 of those bits among the undecided points that the random
cycles cover.

The configuration is not the cause. ``patience = 2`` multiplies the time-out
of every tool run (the RTL read, each ABC effort). A time-out of the read
would fail the check with its own message, which neither attempt shows, and
a time-out of an ABC effort leaves points undecided, never different.
Raising ``patience`` would not lengthen the search. It would only lengthen
the ABC calls inside it, which spend the same budget. ``-j 6`` alone is not
the trigger either: ``release-03`` also ran at ``-j 6``, and passed. The
four configurations (releases 1.0, 1.1, 2.0 and 2.1) are therefore left as
they are. This is a fault of the sign-off command. The RTL and the flow are not changed for it, and no
``[[retimed]]`` entry is added, because synthesis neither moved nor
recoded these registers.

Evidence
--------

First attempt, console::

  FAIL  rtl          5 of 6 items passed, 5808 s
          fail registers: 64 of 7976 registers' next states differ from the RTL: u_nlms.u_step.square_first[0], ...
          note: 328 registers of the RTL have no partner: u_nlms.u_step.square_partial[18], ...
          note: 320 registers of the final netlist have no partner: u_nlms.u_step.square_partial[0][0], ...
          note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

Its ``rtl/points.txt`` holds 64 ``unmatched`` points (32 each of
``square_first`` and ``square_last``), 684 ``undecided`` and 648 ``only in``
lines: the 320 ``square_partial`` bits on each side and eight
``u_nlms.taps[*].u_tap.operand_slot[1]`` registers of the RTL, which are
also the eight ``only in the RTL`` lines of the passing attempt.

Second attempt, console::

  PASS  rtl          7 of 7 items passed, 3221 s
          note: not a full proof: 919 of 25908 compare points rest on 20000 random cycles (u_envelope.power[10], ...)

Its ``rtl/points.txt`` lists ``undecided registers
u_nlms.u_step.square_partial[319]``, the written reading's bit-wise name.

The reading scripts (``read.ys``) of the written readings are the same in
both attempts but for the output folder, and ``read_verilog`` failed in both
on the package (``im2c_pkg.sv:54: ERROR: syntax error, unexpected
TOK_ID``), so ``read_slang`` was the only reading in each. The optimised
script differs from the written one only in its optimisation line (``synth
-run coarse:fine`` in place of the plain mapping).

.. list-table:: The two attempts, from their ``rtl/`` folders
   :header-rows: 1

   * - Item
     - First attempt
     - Second attempt
   * - Command line
     - ``--release -j 6 --out build/signoff-release``
     - ``--release -j 12 --out build/signoff-release2``
   * - Machine
     - shared with ``make compact-checks`` and a CI run
     - alone
   * - Readings
     - ``read_verilog`` (failed), ``read_slang`` written, ``read_slang``
       optimised
     - ``read_verilog`` (failed), ``read_slang`` written
   * - Wait for a core before the written read
     - 7.1 min (19:02:49 to 19:09:54)
     - 16.6 min (20:44:24 to 21:00:59)
   * - Written read to the next step
     - 80.9 min (to the optimised read at 20:30:46)
     - 26.8 min (to the last proof effort at 21:27:48)
   * - Last ABC run in the folder
     - 100 conflicts, optimised reading, finished in under a minute
     - 3,000 conflicts, no answer file: stopped at its 4-minute time-out
       (2 minutes times ``patience``)
   * - ``square_partial`` bits
     - 320 unpaired on each side
     - paired by the search
   * - ``registers`` item
     - 64 of 7,976 differ (unmatched)
     - 7,392 of 8,311 proved, the rest on random cycles
   * - ``rtl``
     - FAIL, 5 of 6, 5,808 s
     - PASS, 7 of 7, 3,221 s

The times are those of the files in each folder (a tool's log is opened when
it gets its core). In the other kept passing runs the same span took 72.3
minutes (``signoff-12``, run beside ``signoff-11`` in a second clone), 43.5
minutes (``release-03``) and 43.0 minutes (``signoff-11``), so a loaded
machine takes the check close to its budget.

What was not checked
--------------------

The search writes nothing when its budget runs out, so that it ran out in
the first attempt is inferred from the inputs being the same and from its
81 minutes, and was not seen in a log. No ``--only rtl`` run was made to
show the failure again on a loaded machine, since it takes about an hour.
In every passing run whose folder is kept, the last proof effort (3,000
conflicts) also ended at its time-out, and its points were left to the
random cycles, as the check's note says. A larger ``patience`` might prove
more of them, which was not tried.

Until the command is fixed, the release run is started alone on the
machine, as the second attempt was. The fault stands among the open items
of the README.
