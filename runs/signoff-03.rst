Sign-off run signoff-03 on final-06
===================================

The whole sign-off ran with ``--record`` on the routed layout of
``final-06``, kept as a copy and named with ``-D flow=``, from the tree of
commit 8760428, with 8 cores, in 24 minutes::

  PASS  slack        69 of 69 items passed, 282 s
  PASS  crossings    7 of 7 items passed, 446 s
  PASS  clocks       24 of 24 items passed, 1156 s
  PASS  gatesim      22 of 22 items passed, 1222 s
  PASS  ir           2 of 2 items passed, 1222 s
          note: static, with ideal supplies: VDD at the 152 points of power.sources; VSS at the 117 points of power.sources
  PASS  drc          3 of 3 items passed, 1326 s
          note: 27783 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1406 s
          note: survivor 98 (control): rtl/im2c_timing_loop.sv:86: u_config_cdc.cfg_load stuck at 1 in 'cfg_load & cfg_tll_hold', in the logic of u_timing_loop.load_delay
  SIGNOFF PASS im2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-01`` (``final-04``)
     - ``signoff-03`` (``final-06``)
   * - setup slack, worst (ps)
     - +28.3
     - +34.0 (func_A, SS)
   * - hold slack, worst (ps)
     - +7.9
     - +10.7 (shift, FF)
   * - drop, VDD / VSS (feed)
     - pass over every pin (all M7 pins fed); 2.05% VSS under the M8 feeds
       (``signoff-02`` slice)
     - 1.63% / 1.49% (M8 feeds)
   * - power on the workload (mW)
     - 102.9
     - 102.45
   * - synthesized cells
     - 49,194
     - 48,160

Survivor 18 of ``signoff-01`` (the interlock of branch A) is caught by the
new ``clock_switch`` check. The figures are in ``runs/signoff.csv``, which
this run wrote. The project's own ``make switch_sim`` still fails on the
phase floor, so the block is not signed off.
