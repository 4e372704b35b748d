# Settings of release 3.0, im2c_fast: release 2.1's, at the grade's clock.
source flow/compact_lp.tcl
source constraints/im2c_fast.sdc

# On release 2.1's routed tree at SS the 536 register clock gates on clk_core
# lead their registers by 20.6 to 67.1 ps (median 30.0 ps, nine tenths
# within 32 ps). Placement sees ideal clocks, so each gate's clock pin
# carries that lead as latency (physical design, release 3.0).
set gate_clock_lead 32
