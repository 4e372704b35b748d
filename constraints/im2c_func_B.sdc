# clk_core runs on clk_b
set core_source clk_b
source constraints/im2c_clock_pins.sdc
source constraints/im2c_clocks.sdc

# Test inputs are static in this mode: the test multiplexers pass clk_b and
# pclk, the reset synchronizers act, and every scan flop takes D.
set_case_analysis 0 [get_ports test_mode]
# functional capture, scan inputs deselected
set_case_analysis 0 [get_ports scan_en]

set apb_clock pclk
source constraints/im2c_ports.sdc
source constraints/im2c_apb_crossings.sdc
source constraints/im2c_crossings.sdc
