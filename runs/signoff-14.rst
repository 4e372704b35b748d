Run signoff-14: release 3.0 recorded
====================================

A fresh clone of fd32fb3 with an empty build folder ran ``make fast-final``
(508 s at eight threads) and rebuilt the layout of run ``fast-02`` byte for
byte (DEF sha256 37cd049e…). A first sign-off in that clone ended in error
on ``power`` and ``ir``, because the configuration's workload named
``test=workload`` where every bench run of the grade carries the period
(``test=workload,period_ns=0.6781``). The clone was brought to fb1e170,
which corrects that one line; ``make fast-final`` found every stage up to
date, and the sign-off ran again::

  signoff run signoff/im2c_fast.toml -D flow=build/fast -j 8 --record

It took 4,449 s on a machine shared with other runs::

  PASS  slack        69 of 69 items passed, 654 s
  PASS  crossings    7 of 7 items passed, 1148 s
  PASS  bench        18 of 18 items passed, 3202 s
  PASS  power        6 of 6 items passed, 3480 s
  PASS  drc          3 of 3 items passed, 3701 s
  PASS  ir           2 of 2 items passed, 3798 s
  PASS  rtl          7 of 7 items passed, 3838 s
  PASS  gatesim      24 of 24 items passed, 3884 s
  PASS  mutants      2 of 2 items passed, 3978 s
  PASS  constrained  26 of 26 items passed, 4414 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: ... die_area_um2=25771 cell_area_um2=8395.8 power_mw=56.761 period_ns=0.6781 setup_slack_ns=0.011341 hold_slack_ns=0.013518 ...
  SIGNOFF PASS im2c_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Worst slack by mode and corner (ps, sign-off ``slack``)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func_A
     - +11.3 (``scan_in[9]`` into ``u_config_cdc.shadow[64]``)
     - +130.2
     - +32.7
     - +13.5
   * - func_B
     - +191.8
     - +388.1
     - +32.7
     - +13.5
   * - shift
     - +191.8
     - +388.1
     - +32.7
     - +13.5

Power in the func_A workload at SS is 56.76 mW against the goal of 63.0 mW:
the SRAMs 34.13 mW (60.1%), internal 14.58 mW, switching 8.13 mW and
leakage 3.33 mW; the clock network takes 6.49 mW of it. Static drop is
0.79% on VDD and 0.74% on VSS. Cell area is 8,395.8 um2 against the goal of
8,906 um2, die area 25,771 um2. The mutant check's survivors are release
2.1's two, number 22 in the core's test multiplexer and number 99 in the
timing loop (equivalent, ``make tll-load-proof``).
