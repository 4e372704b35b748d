# The 1474.56 MHz grade: clk_a, and clk_core in func_A, at 678.1 ps, since
# 1474.56 MHz is 678.17 ps and the period is rounded down so that the clock
# is never slower than the grade's. Read ahead of the shared files, whose
# crossing and reset bounds follow it.
set ::clk_a_period 678.1
