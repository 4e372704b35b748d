Run ci-01: the grade's mutants in CI
====================================

The release needs release 2.1's enable mutants (``make fast-mutants``) at
the grade's period in CI, and a whole CI run must stay under about 75
minutes. Earlier CI runs took 3,459 s and 3,685 s on eight cores, and
``make fast-mutants`` alone took 2,241 s with four jobs, so CI could not
simply run it after the other steps.

The sign-off's bench of release 1.1 (``ci-eco-function``) builds the
testbench and then runs it, one run after another, so it keeps one core
busy for most of its time. CI now runs ``make fast-mutants`` beside it, on
``CI_CORES`` less one jobs (``ci-eco-function-and-mutants`` in ``ci.mk``),
after writing the patched sources that both read. Nothing is left out: every
mutant of ``tests/compact_lp_mutants`` is built and run on both benches at
0.6781 ns as before, and release 1.0's and release 1.1's checks are
unchanged. Each step of ``make ci`` now prints its run time, and the two
side-by-side makes also print the processor time of their processes.

Trial
-----

``.ci/run`` ran in a fresh clone of e07a9a1, with a copy of the locked files
beside it, an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PDK`` and ``PYTHON_EXE`` in its environment. It had four cores
(``CI_CORES=4``, and ``THREADS=4`` for the flow), so the mutants ran on three
jobs, while other work loaded the machine to a load average of 10 to 16 on
15 cores. It passed (``ci: 8 passed, 0 failed``) in 6,972 s::

  ci: ci-function: run time 1862 s
  ci: ci-eco-function: run time 1164 s, exit 0, processor time: 20m43s user, 0m22s system
  fast-mutants: at 0.6781 ns, 14 of 19 caught by the testbench, 19 by either bench, 0 survived or in error
  ci: fast-mutants: run time 3163 s, exit 0, processor time: 141m41s user, 5m43s system
  ci: ci-eco-function-and-mutants: run time 3171 s
  ci: place: run time 67 s
  ci: equiv: run time 59 s
  ci: ci-early: run time 677 s
  ci: ci-own: run time 160 s
  ci: ci-compact: run time 651 s
  ci: ci-fast: run time 322 s
  ci: 8 passed, 0 failed

Release 1.1's bench used 1.09 cores on average. The 20 builds of the
mutant run (19 mutants and the unmutated design) took 330 to 646 s each,
8,453 s in all. In an earlier run with four jobs the unmutated build spent
131 s in verilation, 261 s in the C++ build and 46 s in its 12 runs.
``ci-own`` now holds the three synchronizer table negatives (run
``sync-02``), 126 s of its 160 s.

Eight cores
-----------

No run on eight cores was made. The estimate takes the earlier eight-core
run of 3,459 s and changes only what this run changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Before, eight cores (s)
     - Trial, four cores (s)
     - Estimate, eight cores (s)
   * - ``ci-function``
     - 1,148
     - 1,862
     - 1,148
   * - release 1.1's bench
     - 1,023
     - 1,164, beside the mutants
     - about 1,160, beside the mutants
   * - ``fast-mutants``
     - not in CI (2,241 alone, four jobs)
     - 3,163 on three jobs
     - about 1,420 on seven jobs
   * - synchronizer table negatives
     - not in CI
     - 126
     - 126
   * - every other step
     - 1,288
     - 1,813
     - 1,288
   * - total
     - 3,459
     - 6,972
     - about 3,980 (66 min)

The seven-job figure places the 20 measured build times on seven jobs in
their order, each job taking the next build as it frees. Builds that share
the machine with six others rather than two may take longer, and the
earlier run of 3,685 s would give about 70 min on the same terms. Either is
under 75 minutes.

Not done
--------

The C++ build of the unchanged testbench and modules is repeated for every
mutant. A compiler cache would remove most of that repetition, and was not
tried. ``make fast-bench`` in ``ci-fast`` builds and runs in Verilator
exactly what the unmutated design of the mutant run builds and runs (and
``make fast-lockstep`` what its lockstep runs do), about 7 minutes of one
core. Both are left as they are, since each is its own check outside CI.
