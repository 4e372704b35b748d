# Crossings between the APB domain and clk_core, in the functional modes,
# bounded to one clk_a period as in the other crossings. In shift both domains
# run on scan_clk and are timed as one clock.
set crossing_bound $::clk_a_period

# APB and clk_core
# configuration bundles and access requests into the core
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $apb_clock] -to [get_clocks clk_core]
# no hold between unrelated clocks, APB to core
set_false_path -hold -from [get_clocks $apb_clock] -to [get_clocks clk_core]
# status bundles and access answers out of the core
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks $apb_clock]
# no hold between unrelated clocks, core to APB
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $apb_clock]
