# setup and hold of every clock gate's enable and test enable, one mode at
# one corner, on the extracted wires of the routed design
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corners $::env(CORNER)
read_db $::env(STAGE_DIR)/im2c.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/im2c_$mode.sdc
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set enables {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {ENA SE}} {
            lappend enables $pin
        }
    }
}
if {[llength $enables] == 0} {
    error "clock gate report: no clock gate enable pins found"
}

set prefix $stage_dir/$mode.$corners.clock_gates
report_checks -path_delay max -to $enables -group_path_count 5 -endpoint_path_count 1 -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -to $enables -group_path_count 5 -endpoint_path_count 1 -digits 1 > $prefix.hold.rpt

# worst over every path group
set setup ""
set hold ""
foreach pin $enables {
    set max_slack [get_property $pin slack_max]
    set min_slack [get_property $pin slack_min]
    if {[string is double -strict $max_slack] && ($setup eq "" || $max_slack < $setup)} {
        set setup $max_slack
        set setup_pin [get_full_name $pin]
    }
    if {[string is double -strict $min_slack] && ($hold eq "" || $min_slack < $hold)} {
        set hold $min_slack
        set hold_pin [get_full_name $pin]
    }
}
if {$setup eq "" || $hold eq ""} {
    error "clock gate report: no timed enable among [llength $enables] pins"
}
set gates [llength [get_cells -filter "ref_name =~ ICG*"]]
puts [format "FIGURE clock_gates %d enable_pins %d mode %s corner %s" $gates [llength $enables] $mode $corners]
puts [format "FIGURE clock_gate_enable_setup_ps %.1f at %s" $setup $setup_pin]
puts [format "FIGURE clock_gate_enable_hold_ps %.1f at %s" $hold $hold_pin]
