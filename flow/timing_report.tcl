set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
read_db $::env(STAGE_DIR)/im2c.odb
source flow/setup.tcl
read_sdc constraints/im2c_$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set prefix $stage_dir/$mode
report_worst_slack -max -digits 1 > $prefix.summary.rpt
report_tns -digits 1 >> $prefix.summary.rpt
report_worst_slack -min -digits 1 >> $prefix.summary.rpt
report_design_area >> $prefix.summary.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
check_setup -verbose > $prefix.check_setup.rpt
if {[file size $prefix.check_setup.rpt] > 0} {
    error "timing report: check_setup finds unconstrained or unclocked parts in $mode, see $prefix.check_setup.rpt"
}

# cells by flavour, for the SLVT share
set counts {R 0 L 0 SL 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} {
        dict incr counts other
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $prefix.flavours.rpt w]
dict for {flavour count} $counts {
    puts $report [format "%-6s %7d" $flavour $count]
}
puts $report [format "SLVT share of logic cells %.1f%%" [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
close $report
