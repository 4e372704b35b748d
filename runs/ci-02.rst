Run ci-02: continuous integration on eight cores
================================================

A fresh clone of d84521b, with a read-only copy of the lock beside it, ran
``.ci/run`` with an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` set, at the default eight cores
(``CI_CORES``, ``THREADS``), on an otherwise idle machine. It passed in
2,987 s (50 min), against the estimate of 66 to 70 minutes in ``ci-01``::

  ci: ci-function: run time 795 s
  ci: fast-mutants: run time 1063 s, exit 0
  ci: ci-eco-function-and-mutants: run time 1069 s
  ci: place: run time 39 s
  ci: equiv: run time 41 s
  ci: ci-early: run time 279 s
  ci: ci-own: run time 118 s
  ci: ci-compact: run time 321 s
  ci: ci-fast: run time 323 s
  ci: 8 passed, 0 failed

The grade's 19 mutants ran on seven jobs beside release 1.1's bench
(878 s), and set the time of that step.
