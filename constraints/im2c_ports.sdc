# neighbours
# The TX DFE, the RX decimator, the channel filter, the APB fabric and the test
# controller drive through a BUFx4 and see a buffer input and a short wire.
set data_inputs [get_ports -filter "direction == input" {tx_* rx_in_* apb_* core_rst_n presetn scan_en test_mode scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_SL -pin Y [get_ports {clk_a clk_b pclk scan_clk}]
set_load 3 [all_outputs]

# design rules
set_max_fanout 32 [current_design]
set_max_transition 250 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]

# TX reference and RX in, west edge
set tx_ports [get_ports {tx_i* tx_q* tx_valid}]
set_input_delay {*}$core_reference -max 370 $tx_ports
set_input_delay {*}$core_reference -min 0 $tx_ports
set rx_in_ports [get_ports rx_in_*]
set_input_delay {*}$core_reference -max 360 $rx_in_ports
set_input_delay {*}$core_reference -min 0 $rx_in_ports

# RX out, east edge
set rx_out_ports [get_ports rx_out_*]
set_output_delay {*}$core_reference -max 410 $rx_out_ports
set_output_delay {*}$core_reference -min 0 $rx_out_ports

# APB, north edge
set apb_reference [at_mean_arrival $apb_clock]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_reference -max 4500 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_reference -max 4500 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# scan data, north edge
# The chains shift on clk_core and, for the APB chain, on the APB clock. Scan
# stitching gives the APB registers the last chain (index 15), so its ports
# count from the APB clock's mean arrival, the others from clk_core's. In the
# functional modes the ports only reach scan inputs that scan_en deselects.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max 400 [get_ports $core_scan_inputs]
set_input_delay {*}$core_reference -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_reference -max 400 [get_ports $core_scan_outputs]
set_output_delay {*}$core_reference -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_reference -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_reference -max 400 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_reference -min 0 [get_ports {scan_out[15]}]
