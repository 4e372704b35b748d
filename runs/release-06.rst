Run release-06: release 3.0 with --release
==========================================

A fresh clone of e90d20c, the commit that holds ``signoff-14``'s recorded
figures, with an empty build folder, ran ``make fast-final`` (349 s at eight
threads) and rebuilt the layout of run ``fast-02`` byte for byte (DEF sha256
37cd049e…), then::

  signoff run signoff/im2c_fast.toml -D flow=build/fast -j 8 --release

It took 3,956 s, beside the own checks of ``fast-checks-02`` for its first
half hour::

  PASS  slack        69 of 69 items passed, 454 s
  PASS  crossings    7 of 7 items passed, 1265 s
  PASS  constrained  26 of 26 items passed, 3428 s
  PASS  bench        18 of 18 items passed, 3556 s
  PASS  power        6 of 6 items passed, 3628 s
  PASS  drc          3 of 3 items passed, 3689 s
  PASS  gatesim      24 of 24 items passed, 3747 s
  PASS  ir           2 of 2 items passed, 3817 s
  PASS  mutants      2 of 2 items passed, 3911 s
  PASS  rtl          7 of 7 items passed, 3941 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... cell_area_um2=8395.8 wire_length_um=3.3041e+05 power_mw=56.761 period_ns=0.6781 setup_slack_ns=0.011341 hold_slack_ns=0.013518 ...
  SIGNOFF PASS im2c_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal ``signoff-14``'s. The project's own switch simulation
misses the grade's 339 ps floor (``fast-checks-02``), so release 3.0 is not
signed off as a whole, like releases 1.0 to 2.1.
