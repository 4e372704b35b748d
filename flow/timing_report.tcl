# one mode at one corner; clocks propagated once the tree is built, and
# parasitics extracted once the design is routed
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corners [expr {$::env(CORNER) eq "" ? "SS" : $::env(CORNER)}]
set stage [file tail $::env(STAGE_DIR)]
read_db $::env(STAGE_DIR)/im2c.odb
source flow/setup.tcl
set ::clock_tree_built [expr {$stage in {cts global_route route route_eco final}}]
read_sdc constraints/im2c_$mode.sdc
source $platform/setRC.tcl
if {$stage in {route route_eco final}} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage eq "global_route"} {
    # a run that stops after global routing keeps its routes in the database
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
} else {
    if {$::clock_tree_built} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}

set prefix $stage_dir/$mode.$corners
report_worst_slack -max -digits 1 > $prefix.summary.rpt
report_tns -digits 1 >> $prefix.summary.rpt
report_worst_slack -min -digits 1 >> $prefix.summary.rpt
report_design_area >> $prefix.summary.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.drv.rpt
# Inputs that nothing reads (APB address bits 1 and 0, pprot, the upper
# pwdata byte) show as unconstrained endpoints once port delays refer to a
# register clock pin; they are listed apart, and anything else fails.
check_setup -verbose > $prefix.check_setup.rpt
set unread {}
set other {}
set channel [open $prefix.check_setup.rpt]
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There are * unconstrained endpoints." $name]} {
        continue
    }
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
        lappend unread $name
    } else {
        lappend other $line
    }
}
close $channel
puts "timing report: [llength $unread] unread inputs left unconstrained: $unread"
if {[llength $other] > 0} {
    error "timing report: check_setup finds unconstrained or unclocked parts in $mode, see $prefix.check_setup.rpt"
}

# cells by flavour, for the SLVT share
set counts {R 0 L 0 SL 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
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
