# The 1474.56 MHz grade: clk_a, and clk_core in func_A, at 678.2 ps. Read
# ahead of the shared files, whose crossing and reset bounds follow it.
set ::clk_a_period 678.2
