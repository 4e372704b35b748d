Run ci-03: continuous integration with release 3.1's test
==========================================================

A fresh clone of 1fb43a2, with a read-only copy of the lock beside it, ran
``.ci/run`` with an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PDK``, ``PYTHON_EXE`` and ``CI_CORES=6`` set (``THREADS`` at
its default of eight), while the sign-off ``signoff-16`` ran beside it on
eight threads. It passed in 2,743 s (46 min)::

  ci: ci-function: run time 688 s
  ci: fast-mutants: run time 920 s, exit 0
  ci: ci-eco-function-and-mutants: run time 925 s
  ci: place: run time 23 s
  ci: equiv: run time 30 s
  ci: ci-early: run time 323 s
  ci: ci-own: run time 105 s
  ci: ci-compact: run time 428 s
  ci: ci-fast: run time 220 s
  ci: 8 passed, 0 failed

``ci-fast`` now ends with ``make fast31-reset-test``, which passed on
release 3.1 at both periods and failed, as it must, on release 3.0 and on
each of the four mutants of the mend. The sign-off's lock check compared the
copy of the lock and passed.
