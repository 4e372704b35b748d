# clock switch output, the root of the clk_core tree
set core_clock_pin u_clk_mux.u_core_test_mux.u_cell/Y
