# Hold in shift on the routed database. The flow's constraints time the core
# on clk_a, so a path from the core's tree to the APB registers' tree, which
# both run on scan_clk only in shift, reaches the router with less hold than
# shift gives it. This stage repairs hold in the shift constraints at both
# corners, with the setup margin of the route stage in hand.
set corners {SS FF}
read_db $::env(FLOW_DIR)/route/im2c.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/im2c_shift.sdc

# Here setup is guarded at scan_clk's period alone, while func_A times the
# core's ports at clk_a's. A layout that sets shift_hold_ports to 0 leaves the
# core's port paths to the earlier repairs, which had func_A's setup in view.
# The last scan chain is the APB registers', timed on pclk in func_A.
if {![flow_setting shift_hold_ports 1]} {
    set apb_chain [get_ports {scan_in[15] scan_out[15]}]
    set core_inputs [delete_from_list [get_ports {tx_* rx_in_* scan_in*}] $apb_chain]
    set core_outputs [delete_from_list [get_ports {rx_out_* scan_out*}] $apb_chain]
    set_false_path -hold -from $core_inputs
    set_false_path -hold -to $core_outputs
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

remove_fillers
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -skip_design -setup_margin 12 -hold_margin [flow_setting shift_hold_margin 12] \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
source flow/clock_cells.tcl

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

detailed_route -check_only -output_drc $stage_dir/drc.rpt
write_stage im2c
