# Placement, tree and routing constraints. scan_en and test_mode stay free, so
# repair sees shift and functional paths together: clk_core runs on clk_a and
# the APB registers see both pclk and scan_clk.
set core_source clk_a
source constraints/im2c_clock_pins.sdc
source constraints/im2c_clocks.sdc

set apb_clock pclk
source constraints/im2c_ports.sdc
source constraints/im2c_apb_crossings.sdc
source constraints/im2c_crossings.sdc

# scan enable, given time for its buffer tree
set_input_delay {*}$core_reference -max 200 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

# scan_en is held by case analysis in every sign-off mode, and the registers
# on pclk and scan_clk see it only through the one-period crossing bound from
# clk_core, 478 ps after its 200 ps at the grade's period. With
# scan_en_core_only set, that bound is dropped, so that repair spends no
# buffers on a path that no mode times.
if {[info exists ::scan_en_core_only] && $::scan_en_core_only} {
    set_false_path -from [get_ports scan_en] -to [get_clocks {pclk scan_clk}]
}

# The pclk test multiplexer passes pclk or scan_clk to the APB registers,
# never both, so paths launched by one and caught by the other exist in no
# mode.
set_clock_groups -logically_exclusive -group [get_clocks pclk] -group [get_clocks scan_clk]

# In shift scan_clk is the master of clk_core, so only hold between them is
# real here. Setup is bounded like a crossing instead of at the few ps that two
# unrelated periods give.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks scan_clk] -to [get_clocks clk_core]
# setup bound only, core to the APB registers on scan_clk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks scan_clk]
# CLK_SEL on scan_clk into the branch synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]
# no hold between unrelated clocks, CLK_SEL to the branches
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]
# branch enables into the CLK_STATUS synchronizer on scan_clk
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks {clk_a clk_b}] -to [get_clocks scan_clk]
# no hold between unrelated clocks, branches to CLK_STATUS
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks scan_clk]

# With the trees balanced for shift (the flow setting shift_balance), the core
# is clocked here through the clock switch, about 45 ps at SS later than
# scan_clk reaches it in shift, and repair would pad every path from the APB
# registers into the core by that much. Hold between the two trees is then
# repaired after routing in the shift constraints alone.
if {[info exists ::shift_balance] && $::shift_balance} {
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks scan_clk]
}
