Run signoff-16: release 3.1 recorded
====================================

A fresh clone of c9f617d with an empty build folder ran ``make fast31``
and ``make fast31-views`` and rebuilt the layout of run ``fast31-03`` byte
for byte (DEF sha256 f880b14e…). Its sign-off with ``--record``
(``signoff-15``) passed 27 checks and failed ``design``::

  FAIL  design       13 of 14 items passed, 67 s
          fail bench/runs: 13 runs (at most 12)

Release 3.1's design file had added ``+test=reset_handshake`` as a
thirteenth bench run. The testbench patch now runs it after ``resets`` in
one run (f405285). A second fresh clone, of 1fb43a2, rebuilt the same layout
byte for byte in 247 s at eight threads and ran::

  signoff run signoff/im2c_fast31.toml -D flow=build/fast31 -j 8 --record

It took 3,951 s, beside the continuous integration run ``ci-03``::

  PASS  design       14 of 14 items passed, 68 s
  PASS  crossings    7 of 7 items passed, 212 s
  PASS  slack        69 of 69 items passed, 530 s
  PASS  bench        18 of 18 items passed, 3177 s
  PASS  power        6 of 6 items passed, 3230 s
  PASS  ir           2 of 2 items passed, 3403 s
  PASS  drc          3 of 3 items passed, 3468 s
  PASS  gatesim      24 of 24 items passed, 3541 s
  PASS  mutants      2 of 2 items passed, 3666 s
  PASS  rtl          7 of 7 items passed, 3939 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=8356.1 ... power_mw=56.691 period_ns=0.6781 setup_slack_ns=0.018091 hold_slack_ns=0.011862 ...
  SIGNOFF PASS im2c_fast31: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner (ps, sign-off ``slack``)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func_A
     - +18.1 (``u_coarse_delay.ref_i[0]`` into ``u_envelope``)
     - +139.9
     - +33.6
     - +14.2
   * - func_B
     - +197.2
     - +391.6
     - +33.6
     - +14.2
   * - shift
     - +197.2
     - +391.6
     - +27.0
     - +11.9 (``apb_pwdata[5]``)

Power in the func_A workload at SS is 56.69 mW against the goal of 63.0 mW:
the SRAMs 34.13 mW, internal 14.62 mW, switching 8.06 mW and leakage
3.29 mW; the clock network takes 6.61 mW of it. Static drop is 0.84% on VDD
and 0.80% on VSS. Cell area is 8,356.1 um2 against the goal of 8,906 um2.
Every figure of ``signoff-15``'s report on the same DEF is the same. The
recorded figures are the rows ``im2c_fast31`` of ``runs/signoff.csv``.
