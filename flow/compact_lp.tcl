# Settings of release 2.1, im2c_compact_lp: release 2.0's, with each SRAM
# behind its own clock gate and the two trees balanced for shift.
source flow/compact.tcl

set sram_clock_gates 1
set sram_gate_cell ICGx4_ASAP7_75t_SL
