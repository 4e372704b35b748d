Sign-off run signoff-04: make signoff from a clean checkout of f68a172
======================================================================

A fresh clone of commit f68a172 (the RTL of ``final-06``) with an empty build
folder ran ``make signoff THREADS=6``: synthesis, every layout stage, the
views, the whole sign-off and the project's own checks, in about an hour.
It ran without ``--record``. The flow rebuilt the layout of ``final-06``
exactly, and the sign-off gave the same figures as ``signoff-03``::

  SIGNOFF PASS im2c: 29 passed

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off command
     - PASS, 29 passed; setup +34.0 ps (func_A, SS), hold +10.7 ps (shift,
       FF), workload power 102.45 mW
   * - ``check-floorplan``, ``check-slvt``
     - pass (22 of 22, 3 of 3)
   * - ``scan_shift`` and its negative
     - pass (16 of 16 chains)
   * - ``xcheck`` and its negative, ``clock_gate_report``, ``clock_report``
     - pass
   * - ``switch_sim``
     - **fail**: 0 of 8 runs met the phase floor (393 ps at a flop pin, 396 ps
       at the switch output at SS; 400 and 403 ps at FF)
   * - ``switch_sim-negative``
     - **fail**: two of its three runs failed as they must, but the run with
       seed 2 was judged unsound, because the simulator reported two
       timing-check violations (a setup check on ``u_rx_path.input_q[11]``
       and one on a synchronizer's first stage), and the target counts any
       such run as unsound

So ``make signoff`` exits 1 at this commit, on the phase floor and on the
negative of the switch simulation. The logs stayed on the machine that ran
them and were not kept; the figures above were read from them at the time.
