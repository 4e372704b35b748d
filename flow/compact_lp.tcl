# Settings of release 2.1, im2c_compact_lp: release 2.0's, with each SRAM
# behind its own clock gate and the two trees balanced for shift.
source flow/compact.tcl

set sram_clock_gates 1
# On the first tree at SS an ICGx4 put the macros' clock pins 28 ps behind
# the registers' mean, against 13 ps for release 2.0's leaf buffers; the
# ICGx8DC puts them 7 ps behind at SS and 3 ps at FF.
set sram_gate_cell ICGx8DC_ASAP7_75t_SL

# Shift balance. With both scan inputs on the root net of scan_clk, the APB
# registers at the ends of the paths between the trees came 45.9 ps ahead of
# the core's at FF on the first tree (placed wires, nominal delays). Of the
# chains measured there, this one left -0.5 ps in both directions.
set shift_balance 1
set shift_apb_delay {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
