# scan shift: both trees run on scan_clk
set core_source scan_clk
source constraints/im2c_clock_pins.sdc
source constraints/im2c_clocks.sdc

# The test multiplexers pass scan_clk to clk_core and to the APB registers, and
# the reset synchronizers are held inactive.
set_case_analysis 1 [get_ports test_mode]
# shift, every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# The APB registers shift on scan_clk, which is also the master of clk_core, so
# their paths to and from the core are timed as one clock, hold included.
set apb_clock scan_clk
source constraints/im2c_ports.sdc
source constraints/im2c_crossings.sdc
