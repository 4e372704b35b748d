# Settings of release 3.0, im2c_fast: release 2.1's, at the grade's clock.
source flow/compact_lp.tcl
source constraints/im2c_fast.sdc

# On release 2.1's routed tree at SS the 536 register clock gates on clk_core
# lead their registers by 20.6 to 67.1 ps (median 30.0 ps, nine tenths
# within 32 ps). Placement sees ideal clocks, so each gate's clock pin
# carries that lead as latency (physical design, release 3.0).
set gate_clock_lead 32

# the clock pins drive the clock switch without the tree builder's buffer
set remove_switch_root_buffers 1

# The parents of the SRAM gates on the tree, sized up once the gates hang on
# them (physical design, release 3.0)
set sram_gate_parent_cell BUFx12f_ASAP7_75t_SL

# each synchronizer's two flops side by side
set sync_pairs_together 1

# no bound on scan_en into the registers on pclk and scan_clk
set scan_en_core_only 1
