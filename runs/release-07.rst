Run release-07: release 3.1 with the release bars
=================================================

A fresh clone of cf71d99, which holds ``signoff-16``'s recorded figures,
with an empty build folder, ran ``make fast31`` and ``make fast31-views``
at eight threads (279 s). The DEF came out byte for byte as in
``fast31-03`` (sha256 f880b14e…). It then ran::

  signoff run signoff/im2c_fast31.toml -D flow=build/fast31 -j 8 --release

which took 4,007 s beside the own checks of ``fast31-checks-02``::

  PASS  slack        69 of 69 items passed, 414 s
  PASS  power        6 of 6 items passed, 2875 s
  PASS  drc          3 of 3 items passed, 3422 s
  PASS  bench        18 of 18 items passed, 3460 s
  PASS  mutants      2 of 2 items passed, 3839 s
  PASS  rtl          7 of 7 items passed, 3996 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS im2c_fast31: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal ``signoff-16``'s: setup +18.1 ps, hold +11.9 ps,
56.69 mW, 8,356.1 um2 of cells.
