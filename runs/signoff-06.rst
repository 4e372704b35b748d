Sign-off runs signoff-06 and release-01: make signoff and the release run from a clean checkout of 2e5ef36
==========================================================================================================

A fresh clone of commit 2e5ef36 with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (``signoff-06``), from
15:17 to 16:47, and then, in the same checkout, ``signoff run
signoff/im2c.toml --release -j 6`` (``release-01``). The flow rebuilt the
layout of ``final-07`` with the same reports, and every sign-off figure
equalled ``signoff-05``'s, so ``--record`` left ``runs/signoff.csv`` as
committed::

  signoff-06:  SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  release-01:  PASS  record       20 of 20 items passed, 0 s
               SIGNOFF PASS im2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run passed because the sign-off command's own checks all pass;
the pending row of the phase floor is one of the project's own keys, which
the command does not judge. The block is still **not signed off**, since
the project's own switch simulation fails.

.. list-table:: The project's own checks of ``signoff-06``
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_report``, ``clock_gate_report``, ``xcheck`` and negative,
       ``check-floorplan``, ``check-slvt``
     - pass, figures as in ``final-07.rst``
   * - ``equiv``
     - pass (layout and RTL proofs exit 0)
   * - ``equiv-negative``
     - pass: the placed netlist's change gave exit 1; against the RTL no
       answer (exit 2, 560 s) with the diagnosis naming the changed gate
       ``_066243_``, which the rule of commit f79998c accepts
   * - ``scan_shift`` and negative, ``switch_sim-negative``,
       ``clock_stages``, ``nlms-latency`` and negative, ``tll-load-proof``
       and negative, ``check-lef-pins`` and negative
     - pass
   * - ``switch_sim``
     - **fail**, the pending phase floor (405 ps)
   * - ``compare-views`` and its negative
     - **fail**, as in ``signoff-05``: the models miss the 5 ps tolerance at
       SS in func_A and func_B (RX in hold) and in shift at both corners
       (``views-02.rst``)

``make signoff`` exited 1 on these three targets.
