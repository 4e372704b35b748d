Sign-off run signoff-01 on final-04
===================================

The whole sign-off ran on the routed layout of ``final-04`` (``NLMS_TAPS`` =
8), kept as a copy and named with ``-D flow=``, started at commit d5c8d99
with 8 cores. It took 27 minutes. 26 checks passed, three failed, and five
had nothing to judge.

::

  FAIL  structure    5 of 6 items passed, 56 s
          fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pprot[0], apb_pprot[1], apb_pprot[2] and 8 more
  FAIL  crossings    2 of 4 items passed, 316 s
          fail unlisted/func_A: 545 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_clk_mux.u_reset_sync_b.stage (clk_b), ...
  PASS  slack        69 of 69 items passed, 356 s
  PASS  clocks       24 of 24 items passed, 1431 s
  PASS  gatesim      22 of 22 items passed, 1427 s
  PASS  drc          3 of 3 items passed, 1462 s
          note: 26346 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 1510 s
          note: static, with ideal supplies: VDD over its 19 pin shapes on M7; VSS over its 20 pin shapes on M7
  PASS  mutants      2 of 2 items passed, 1570 s
  PASS  rtl          7 of 7 items passed, 1602 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL im2c (not signed off): 26 passed; failed: structure, crossings, record

Figures: setup slack +28.3 ps (func_A, SS), hold slack +7.9 ps, 49,194
synthesized cells, die 32,218 um2, core 30,665 um2, power 102.9 mW on the
workload run.

Diagnosis and fixes:

- The 13 unread inputs are the two byte-address bits, PPROT and PWDATA[31:24],
  which no register reads. They are listed under ``[[allow]]`` with that
  reason.
- Every crossing had been left unlisted. The synchroniser, qualified and
  reset entries were written from the specification's crossing table. A run
  of ``--only structure,crossings`` on the same layout then passed both (7 of
  7 items each).
- The drop analysis was fed over every M7 pin, which design review R11 calls
  too kind. The configuration now names the assumed M8 feed points.
- ``record`` needs a first run with ``--record``.

Survivors of the mutation check, within its bars: ``rtl/im2c_clk_mux.sv:49``
(the interlock term of branch A stuck at 1) and ``rtl/im2c_timing_loop.sv:83``
(``cfg_load`` stuck at 1 in the delay load while ``TLL_HOLD`` is set). They
need better tests.
