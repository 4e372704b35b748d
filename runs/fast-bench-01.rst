Run fast-bench-01: release 3.0's testbench on release 2.1's sources
=====================================================================

The sign-off's lock, design and bench checks of ``signoff/im2c_fast.toml``
ran on ``build/fast/src`` (release 2.1's RTL, whose twelve bench runs take
``+period_ns=0.6781``), first before the grade's testbench patch and then
with it, each with its own output folder and four jobs::

  signoff run signoff/im2c_fast.toml --only lock,design,bench -j 4 --out build/signoff-runs/fast-function-unpatched
  signoff run signoff/im2c_fast.toml --only lock,design,bench -j 4 --out build/signoff-runs/fast-function

Without the patch every run that ends in output failed the locked width
rule, as the review's case F1 said it would (19 min 46 s)::

  fail run/test=max_step,period_ns=0.6781: BENCH FAIL max_step: rx_out_valid high for 0.678 ns, shorter than one clk_core cycle of two 407 ps phases (at 1187.518 ns) ...
  SIGNOFF FAIL im2c_fast (not signed off): 2 passed; failed: bench; ...

With the patch (``fast/tb.patch`` at commit 11a5f5d) every run passed
(17 min 42 s)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 25 s
  PASS  bench        18 of 18 items passed, 1057 s
  figures: bench_cycles_per_ref_sample=4 bench_cycles_per_rx_sample=8 bench_rx_latency_cycles=2 ...

Both runs shared the machine with other runs, which is most of their time.
The project's own runs of the patch (``make fast-source-checks`` and ``make
fast-switch-compare``) and how their logs were compared are in the patch
notes (``fast/README.rst``): at 813.8 ps the patched bench's logs equal the
unpatched bench's in all twelve sign-off runs in the simulator and in
Verilator and in all 22 switch simulation logs on release 2.1's routed
netlist; at the grade's period all twelve pass in both simulators, the
half-cycle valid fails the width check, the lockstep bench passes, and
19 of 19 enable mutants are caught.

Not run: the switch simulation at the grade's periods on the grade's own
routed netlist, which does not exist yet, and the sign-off's coverage and
mutant checks on the grade's configuration.
