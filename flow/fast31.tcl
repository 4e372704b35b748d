source flow/fast.tcl

# the last hold repair in shift leaves the port paths alone
set shift_hold_ports 0
