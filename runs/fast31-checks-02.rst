Run fast31-checks-02: release 3.1's own checks in a fresh clone
================================================================

A fresh clone of cf71d99 with an empty build folder ran ``make compact
compact-lp fast`` and ``make fast31`` at four threads, then ``make
fast31-views`` and ``make -k fast31-checks`` (``FAST_CHECK_JOBS=2``), beside
the sign-off ``release-07``. The four DEFs came out byte for byte as
released: release 2.0 (sha256 12ea2afa…), 2.1 (2ffa677a…), 3.0 (37cd049e…)
and 3.1 (f880b14e…).

Every figure and verdict equals ``fast31-checks-01``'s, which ran in the
working tree on the same DEF: insertion 316.8 / 200.3 ps in func_A, skew
27.3 / 20.6 ps, port registers within 8.4 / 5.5 ps; the timing models
within 5 ps in every mode and corner; the routed netlist equivalent to
release 3.1's RTL, with the negatives failing; scan shift 16 of 16 chains;
the X check and the NLMS latency (at most 9 cycles over the twelve runs)
with their negatives; 6,640 of 8,294 register bits gated as in release
3.0; SLVT 16.89%; every session read ``clk_a`` at 678.1 ps. The switch
simulation passed 0 of 8 runs, on the floor alone: 338 ps at SS and FF
against 339 ps.

``make fast31-checks`` ended with an error for the switch simulation and
for the power table, since the clone had no sign-off report. The table was
then made in that clone from ``release-07``'s report: 56.69 mW in func_A,
func_B estimated at 38.89 mW, drop 0.84% (func_B estimated at 0.58%).
