Sign-off run signoff-05: make signoff from a clean checkout of e725318
======================================================================

A fresh clone of commit e725318 with an empty build folder ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: synthesis, every layout
stage (the layout ``final-07``), the views, the whole sign-off and the
project's own checks, from 14:23 to 15:30. The sign-off wrote
``runs/signoff.csv``, which was committed as it stood::

  PASS  slack        69 of 69 items passed, 370 s
  PASS  power        6 of 6 items passed, 1166 s
  PASS  gatesim      22 of 22 items passed, 1233 s
  PASS  ir           2 of 2 items passed, 1328 s
  PASS  drc          3 of 3 items passed, 1331 s
  PASS  mutants      2 of 2 items passed, 1410 s
          note: survivor 100 (control): rtl/im2c_timing_loop.sv:87: u_config_cdc.cfg_load stuck at 1 in 'cfg_load & cfg_tll_hold', in the logic of u_timing_loop.load_delay
  SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-03`` (``final-06``)
     - ``signoff-05`` (``final-07``)
   * - setup slack, worst (ps)
     - +34.0 (func_A, SS)
     - +28.2 (func_A, SS)
   * - hold slack, worst (ps)
     - +10.7 (shift, FF)
     - +4.4 (shift, FF)
   * - drop, VDD / VSS
     - 1.63% / 1.49%
     - 1.26% / 1.79%
   * - power on the workload, func_A (mW)
     - 102.45
     - 98.65
   * - of which registers, clock network (mW)
     - 9.26, 5.28
     - 5.23, 5.58
   * - synthesized cells
     - 48,160
     - 47,855

.. list-table:: The project's own checks in the same run
   :header-rows: 1

   * - Check
     - Result
   * - ``clock_report``, ``clock_gate_report``
     - pass (figures in ``final-07.rst``)
   * - ``xcheck`` and its negative
     - pass (492 ``clk_core`` cycles checked)
   * - ``check-floorplan``, ``check-slvt``
     - pass (22 of 22, 3 of 3)
   * - ``equiv``
     - pass: layout proof exit 0 in 2 s, RTL proof exit 0 in 16 s
   * - ``equiv-negative``
     - **fail**: the changed placed netlist gave a difference (exit 1), but
       the proof of the changed synthesized netlist against the RTL ended
       with no answer (exit 2, 429 s). The rule now accepts that only with a
       diagnosis that names the changed gate (commit f79998c), which this
       run's diagnosis does.
   * - ``scan_shift`` and its negative
     - pass, 16 of 16 chains (8,260 scan flops)
   * - ``switch_sim``
     - **fail**, the pending phase floor: 0 of 8 runs, shortest phase 405 ps
   * - ``switch_sim-negative``
     - pass, 3 of 3 runs failed with 8 phases cut short
   * - ``clock_stages``
     - pass; 401 ps in whole ps at the worst pin at both corners
   * - ``nlms-latency`` and its negative
     - pass, at most 9 edges
   * - ``tll-load-proof`` and its negative
     - pass
   * - ``compare-views``
     - **fail**: func_A and func_B at FF within 5 ps; at SS the RX in hold
       of func_A and func_B reads 9.3 ps better in the model, and shift
       fails 7 groups at SS and 2 at FF
   * - ``compare-views-negative``
     - **fail**, because the unchanged model already failed the group count
       that the negative expects
   * - ``check-lef-pins`` and its negative
     - pass, 233 pins and 308 shapes equal; the five edited copies failed

``make signoff`` exited 1. The timing models' disagreement with flat timing
is new with this layout (``views-01`` on ``final-06`` was within 2.9 ps)
and is followed up in the views records.
