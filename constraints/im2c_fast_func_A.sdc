# the 1474.56 MHz grade
source constraints/im2c_fast.sdc
source constraints/im2c_func_A.sdc
