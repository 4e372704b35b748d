# Crossings are bounded to one period of clk_a, the fastest clock at either
# grade, of data path delay with clock latency left out, so every bit of a
# held bundle settles within one cycle of any receiving clock. Hold has no
# meaning between unrelated clocks.
set crossing_bound $::clk_a_period

# clock switch
# CLK_SEL into the branch A synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $apb_clock] -to [get_clocks clk_a]
# no hold between unrelated clocks, CLK_SEL to branch A
set_false_path -hold -from [get_clocks $apb_clock] -to [get_clocks clk_a]
# CLK_SEL into the branch B synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $apb_clock] -to [get_clocks clk_b]
# no hold between unrelated clocks, CLK_SEL to branch B
set_false_path -hold -from [get_clocks $apb_clock] -to [get_clocks clk_b]
# branch A enable into the CLK_STATUS synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_a] -to [get_clocks $apb_clock]
# no hold between unrelated clocks, branch A to CLK_STATUS
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks $apb_clock]
# branch B enable into the CLK_STATUS synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_b] -to [get_clocks $apb_clock]
# no hold between unrelated clocks, branch B to CLK_STATUS
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks $apb_clock]
# branch A enable into the branch B interlock synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_a] -to [get_clocks clk_b]
# no hold between unrelated clocks, interlock A to B
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
# branch B enable into the branch A interlock synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_b] -to [get_clocks clk_a]
# no hold between unrelated clocks, interlock B to A
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]

# asynchronous resets
# Both resets assert at any time and reach only reset synchronizers, the clock
# switch and the rx_out_valid clear. The input delays only give the ports a clock.
set reset_ports [get_ports {core_rst_n presetn}]
set_input_delay 0 -clock clk_core [get_ports core_rst_n]
set_input_delay 0 -clock $apb_clock [get_ports presetn]
# reset assertion reaches every synchronizer within the bound
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_ports
# no hold on an asynchronous assertion
set_false_path -hold -from $reset_ports
