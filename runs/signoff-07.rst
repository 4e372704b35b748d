Sign-off run signoff-07: make signoff on release 1.0, fresh checkout of 266c2cc
================================================================================

A fresh checkout of commit 266c2cc with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from 02:53 to 04:55. The
flow rebuilt the layout of ``final-07`` (54,731 instances, utilization
54.9%, SLVT 8.4%, the final report's three lines as recorded), and the
sign-off command gave the figures of ``signoff-06``; ``--record`` left
``runs/signoff.csv`` as committed::

  SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The project's own checks
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_report``, ``clock_gate_report``, ``xcheck`` and negative,
       ``check-floorplan``, ``check-slvt``
     - pass, figures as in ``final-07.rst`` (insertion 317.8 ps, skew
       35.0 ps in func_A at SS)
   * - ``equiv``
     - pass (layout proof exit 0 in 3 s, RTL proof exit 0 in 28 s)
   * - ``equiv-negative``
     - pass: the placed netlist's change gave exit 1; against the RTL no
       answer (exit 2, 1,041 s) with the diagnosis naming the changed gate
       ``_066243_``
   * - ``scan_shift`` and negative, ``switch_sim-negative``,
       ``clock_stages``, ``nlms-latency`` and negative, ``tll-load-proof``
       and negative, ``check-lef-pins`` and negative,
       ``compare-views-negative``
     - pass
   * - ``switch_sim``
     - **fail**, the pending phase floor: 0 of 8 runs; 401 ps in whole ps
       over the 7,719 sinks at both corners (``clock_stages``)
   * - ``compare-views``
     - **fail**, the pending ``compare_views_rx_in_hold``: RX in hold at SS
       +5.3 ps (func_A, func_B) and +5.5 ps (shift); FF passes

``make signoff`` exited 1 on ``switch_sim`` and ``compare-views``, the two
pending items of release 1.0.
