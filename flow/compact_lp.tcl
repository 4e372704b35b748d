# Settings of release 2.1, im2c_compact_lp: release 2.0's, with each SRAM
# behind its own clock gate and the two trees balanced for shift.
source flow/compact.tcl

# the clock switch where release 2.0's placer put it, at the die's centre
set clock_switch_at {100.0 73.0}

set sram_clock_gates 1
# On the first tree at SS an ICGx4 put the macros' clock pins 28 ps behind
# the registers' mean, against 13 ps for release 2.0's leaf buffers; the
# ICGx8DC puts them 7 ps behind at SS and 3 ps at FF.
set sram_gate_cell ICGx8DC_ASAP7_75t_SL

# Shift balance: a chain of these buffers ahead of the APB tree's scan
# input, as long as it brings the latest capture of a crossing register pair
# closer to its launch (physical design, release 2.1)
set shift_balance 1
set shift_apb_cells {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}

# The flow's constraints leave hold between the two trees to the last
# repair, which therefore aims at the route stage's 10 ps. At release 2.0's
# 12 ps it inserted 775 hold buffers for the one endpoint that it found under
# 12 ps, 11.8 ps between two APB registers.
set shift_hold_margin 10
