release-04: release 2.0 from a clean checkout, and releases 1.0 and 1.1 rebuilt
================================================================================

Two fresh clones of commit b832070, each with an empty build folder, ran the
release targets side by side at eight threads: the derivative's ``make
compact-signoff THREADS=8 SIGNOFF_FLAGS=--record`` (sign-off run
``signoff-12``) followed by ``signoff run signoff/im2c_compact.toml
--release`` (``release-04``, two attempts, see below) in one, and release 1.0's
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (``signoff-11``) followed by
``make eco THREADS=8`` in the other. No layout file changed after b832070. The own checks ran in the same make
as each recorded sign-off, so their figures carry its run name.

Layouts
-------

Each clone synthesized the released and the patched sources again. The three
DEFs are byte-identical to those of ``final-07``, ``eco-02`` and
``compact-03``::

  1beb2376e8c47f2fbabbf06fa762ad5d2e68fca18963a42902931e6417708eea  build/flow/final/im2c.def
  7c94d6ad93670a283382fbe7a5a4b445fff39b92a5ef7213fff8ba9ec9001d1a  build/eco/flow/final/im2c.def
  12ea2afaf27674cacfeac79c9001862ca0ef282f789dcf6469aed271fd19b053  build/compact/final/im2c.def

Release 1.0's layout took 6 minutes from synthesis to the final stage, and
the derivative's 8 minutes.

Sign-off
--------

``signoff-12`` (derivative, ``--record``)::

  SIGNOFF PASS im2c_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of ``signoff-10``: setup +27.4 ps, hold +7.7 ps,
98.234 mW, die 25,771 um2. ``runs/signoff.csv`` came out unchanged.

``signoff-11`` (release 1.0, ``--record``)::

  SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of ``signoff-06``: setup +28.2 ps, hold +4.4 ps,
98.65 mW. ``runs/signoff.csv`` came out unchanged.

``release-04`` (derivative, ``--release``), second attempt::

  PASS  rtl          7 of 7 items passed, 3221 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS im2c_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first ``--release`` run (``-j 6``, ``--out build/signoff-release``)
shared the machine with ``make compact-checks`` in the same clone and a CI
run in a third. It failed ``rtl`` alone, and every other check passed::

  FAIL  rtl          5 of 6 items passed, 5808 s
          fail registers: 64 of 7976 registers' next states differ from the RTL: u_nlms.u_step.square_first[0], ...
          note: 328 registers of the RTL have no partner: u_nlms.u_step.square_partial[18], ...
          note: 320 registers of the final netlist have no partner: u_nlms.u_step.square_partial[0][0], ...

Its folder holds a second reading of the RTL (``read_slang-optimised``)
that the passing runs do not have. The unpacked array ``square_partial`` is
named bit by bit in the RTL's reading and word by word in the netlist, so
its registers found no partner. The inputs were the same files as in
``signoff-12``, whose ``rtl`` passed 7 of 7. The same command, run again
alone on the machine at ``-j 12`` with ``--out build/signoff-release2``,
passed as above, with the notes of ``signoff-12`` (919 of 25,908 points on
random cycles). Run ``rtlcheck-01`` traced the failure to the first
reading, whose search for register partners ran out of its fixed time on
the loaded machine, so that the check went on to the second reading. The
sign-off command was not changed, and the failed run is kept here.

Own checks
----------

``make compact-checks`` in the derivative's clone passed every target except
``compact-switch-sim``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock report, func_A and func_B at SS and FF
     - insertion 328.4 ps (SS) and 203.3 ps (FF), skew 42.6 and 24.1 ps,
       port registers within 7.9 and 5.1 ps of their mean; the negative with
       1 ps limits failed
   * - clock gate report
     - 541 gates, every enable timed
   * - floorplan and scan check, derivative's regions; self-test
     - 28 passed; 35 cases as expected
   * - SLVT check; self-test
     - 3 passed (10.97%); 3 cases as expected
   * - pin coordinates; negative
     - 6 passed; the DEF with ``tx_i[9]`` moved failed on that pin alone
   * - LEF pins; negatives
     - 233 pins and 368 shapes equal; the five wrong abstracts failed
   * - timing models against flat timing, three modes at SS and FF
     - every judged group within 2.6 ps (``rx_out`` setup, func_B at FF);
       the wrong models failed
   * - clear of ``rx_out_valid`` by ``core_rst_n``
     - 580.5 ps after the pin at SS, 286.3 ps at FF (not judged)
   * - X check; negative
     - 492 ``clk_core`` cycles without X; the bench without a reset failed
   * - NLMS latency; negative
     - 9 edges at most over the 12 bench runs; the late updates failed
   * - scan shift through the 16 chains; negatives
     - 16 of 16 chains; the cut chain, the longer chain 6 and the missing
       chain 15 failed
   * - equivalence
     - routed netlist against the patched RTL proved (49 s), and the chained
       proofs; the routed negative named ``_053626_`` (exit 2, 1,323 s), the
       synthesis negative named the same gate, and the layout negative found
       the difference
   * - switch simulation
     - **0 of 8 runs pass**, on the phase floor only: 406 ps high at the
       register clock pin at SS, 405 ps low at the switch output and the
       register pin at FF. No phase in a switch window was shorter than the
       steady ones, and the cut netlist of the negative failed on its short
       phases.

The exact phases from ``make clock_stages`` in the same run::

  FIGURE SS switch_output min high 407.05 ps, min low 406.95 ps; in whole ps 407/407
  FIGURE SS sinks 7722: min high 403.11 ps, min low 405.56 ps; in whole ps 403/404; sinks under 407 ps in whole ps: 6672
  FIGURE FF switch_output min high 407.61 ps, min low 406.39 ps; in whole ps 409/405
  FIGURE FF sinks 7722: min high 405.74 ps, min low 404.22 ps; in whole ps 405/402; sinks under 407 ps in whole ps: 7006

``make signoff`` in release 1.0's clone ran the release's own checks after
``signoff-11``. All passed except the two pending items, with the figures of
``signoff-06``: the switch simulation (0 of 8 runs, 405 ps, sinks 401 ps in
whole ps) and RX in hold of the timing models at SS (+5.3 ps in func_A and
func_B, +5.5 ps in shift, against 5 ps).

``make eco-checks THREADS=8`` then ran in that clone on release 1.1's
layout, for the first time whole since the equivalence fix of ``equiv-01``.
Every check passed except ``eco-switch-sim`` (0 of 8 runs, 405 ps low at the
switch output and the register pin at FF, as in ``eco-02``). The routed
netlist was proved against the patched RTL (31 s), and its negative named
``_066243_`` (exit 2, 982 s). The timing models came within 2.0 ps of flat
timing in every judged group, and the scan shift passed 16 of 16 chains.
