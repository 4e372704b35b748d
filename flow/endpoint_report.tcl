# setup endpoints of one stage by unit and kind, under a slack threshold in ps
# (ENDPOINT_SLACK, default 0), on the same constraints and wires as the
# stage's timing report
set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corners [expr {$::env(CORNER) eq "" ? "SS" : $::env(CORNER)}]
set stage [file tail $::env(STAGE_DIR)]
set threshold [expr {[info exists ::env(ENDPOINT_SLACK)] && $::env(ENDPOINT_SLACK) ne "" ? $::env(ENDPOINT_SLACK) : 0}]
if {![string is double -strict $threshold]} {
    error "endpoint report: ENDPOINT_SLACK must be a slack in ps, not \"$threshold\""
}
set started [clock milliseconds]
read_db $::env(STAGE_DIR)/im2c.odb
source flow/setup.tcl
set ::clock_tree_built [expr {$stage in {cts global_route route route_eco final}}]
read_sdc constraints/im2c_$mode.sdc
source $platform/setRC.tcl
if {$stage in {route route_eco final}} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} elseif {$stage eq "global_route"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
} else {
    if {$::clock_tree_built} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# units: the instances of the top module, from a derivative's patched copy
# where the flow has one
set top_source rtl/im2c.sv
if {[file exists $flow_dir/src/rtl/im2c.sv]} {
    set top_source $flow_dir/src/rtl/im2c.sv
}
set channel [open $top_source]
set units {}
foreach {line unit} [regexp -all -inline -line {^\s*(?:im2c_\w+|\))\s+(u_\w+)\s*\($} [read $channel]] {
    lappend units $unit
}
close $channel
if {[llength $units] == 0} {
    error "endpoint report: no unit instances found in $top_source"
}
# The NLMS is divided into its taps (all alike, counted together) and its
# step; its own registers and gates stay in u_nlms.
set unit_parts {u_nlms {taps u_step}}

proc plain {name} {
    string map {\\ {}} $name
}

proc unit_of_name {name} {
    set parts [split [plain $name] .]
    set top [lindex $parts 0]
    if {[llength $parts] < 2 || $top ni $::units} {
        return ""
    }
    if {[dict exists $::unit_parts $top] && [llength $parts] > 2} {
        regsub {\[[0-9]+\]$} [lindex $parts 1] {} part
        if {$part in [dict get $::unit_parts $top]} {
            return $top.$part
        }
    }
    return $top
}

# Synthesis puts the clock gates that it infers at the top level, so such a
# gate takes the unit of the registers behind it, or the parts' own unit
# where they lie in several parts of one.
proc unit_of_instance {name} {
    if {[dict exists $::instance_units $name]} {
        return [dict get $::instance_units $name]
    }
    set unit [unit_of_name $name]
    set inst [$::block findInst $name]
    if {$unit eq "" && $inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
        set gated {}
        set output [$inst findITerm GCLK]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach load [[$output getNet] getITerms] {
                set load_unit [unit_of_name [[$load getInst] getName]]
                if {$load_unit ne "" && $load_unit ni $gated} {
                    lappend gated $load_unit
                }
            }
        }
        set tops [lsort -unique [lmap part $gated {lindex [split $part .] 0}]]
        set unit [expr {[llength $tops] == 1 && [llength $gated] > 1 ? $tops : [join $gated +]}]
    }
    if {$unit eq ""} {
        set unit "(none)"
    }
    dict set ::instance_units $name $unit
    return $unit
}
set instance_units {}

proc is_macro {name} {
    set inst [$::block findInst $name]
    expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}
}

# every timed endpoint's worst late path
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    error "endpoint report: no timed setup path in $mode"
}

# A path of two kinds takes the first of: port, SRAM output, SRAM input, gate
# enable, register. Port budgets are the neighbours' and the macros' access
# times are fixed, so those paths are told apart before the logic between
# registers.
set endpoints {}
set worst {}
set kind_order {port sram_output sram_input gate_enable register other}
foreach path $paths {
    set end_pin [get_property $path endpoint]
    set end [get_full_name $end_pin]
    if {[dict exists $endpoints $end]} {
        continue
    }
    set start_pin [get_property $path startpoint]
    set start [get_full_name $start_pin]
    if {[get_property $start_pin is_port]} {
        set start_unit "(port)"
        set start_type port
    } else {
        set start_cell [get_full_name [get_property $start_pin instance]]
        set start_unit [unit_of_instance $start_cell]
        set start_type [expr {[is_macro $start_cell] ? "sram" : "cell"}]
    }
    if {[get_property $end_pin is_port]} {
        set end_unit "(port)"
        set end_type port
    } else {
        set end_instance [get_property $end_pin instance]
        set end_cell [get_full_name $end_instance]
        set end_unit [unit_of_instance $end_cell]
        if {[is_macro $end_cell]} {
            set end_type sram
        } elseif {[string match ICG* [get_property $end_instance ref_name]] && [get_property $end_pin lib_pin_name] in {ENA SE}} {
            set end_type gate
        } elseif {[get_property $end_instance is_sequential]} {
            set end_type register
        } else {
            set end_type other
        }
    }
    if {$start_type eq "port" || $end_type eq "port"} {
        set kind port
    } elseif {$start_type eq "sram"} {
        set kind sram_output
    } elseif {$end_type eq "sram"} {
        set kind sram_input
    } elseif {$end_type eq "gate"} {
        set kind gate_enable
    } elseif {$end_type eq "register"} {
        set kind register
    } else {
        set kind other
    }
    set start_clock [get_name [get_property $path startpoint_clock]]
    set clocks "$start_clock>[get_name [get_property $path endpoint_clock]]"
    dict set endpoints $end [list [get_property $path slack] $kind $end_unit $start_unit $start $clocks]

    # The worst ten are read point by point here, because any later query
    # of the timer leaves these path objects stale.
    if {[dict size $worst] == 10} {
        continue
    }
    set points {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            set cell ""
            set master port
        } else {
            set cell [get_full_name [get_property $pin instance]]
            set master [get_property [get_property $pin instance] ref_name]
        }
        lappend points [list [get_full_name $pin] $cell $master [get_property $point arrival]]
    }
    set launch_pin ""
    if {$start_type ne "port"} {
        foreach pin [get_pins -of_objects [get_property $start_pin instance] -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                set launch_pin [get_full_name $pin]
            }
        }
        if {$launch_pin eq ""} {
            error "endpoint report: no clock pin on the startpoint [get_full_name $start_pin]"
        }
    }
    dict set worst $end [list $points $launch_pin $start_clock [get_property $path arrival]]
}

# launch time of each of the ten: the clock's late arrival at the start
# register's clock pin, or the input delay at a port
set worst_rows {}
set rank 0
dict for {end record} $worst {
    lassign $record points launch_pin start_clock arrival
    if {[llength $points] < 2} {
        error "endpoint report: the path to $end has [llength $points] points"
    }
    if {$launch_pin eq ""} {
        set launch [lindex $points 0 3]
    } else {
        with_output_to_variable text [list report_arrival -digits 3 [get_pins $launch_pin]]
        if {![regexp "\\($start_clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> launch]} {
            error "endpoint report: no rising arrival of $start_clock at $launch_pin in: $text"
        }
    }
    set data [expr {$arrival - $launch}]
    if {$data <= 0} {
        error "endpoint report: the path to $end has no data delay ($arrival ps against a launch at $launch ps)"
    }
    set net 0.0
    set cells {}
    set flavours {R 0 L 0 SL 0 other 0}
    foreach point [lrange $points 0 end-1] next [lrange $points 1 end] {
        if {[lindex $point 1] eq "" || [lindex $point 1] ne [lindex $next 1]} {
            set net [expr {$net + [lindex $next 3] - [lindex $point 3]}]
        }
    }
    foreach point $points {
        lassign $point pin cell master
        if {$cell eq "" || $cell in $cells} {
            continue
        }
        lappend cells $cell
        set flavour other
        regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour
        dict incr flavours $flavour
    }
    lappend worst_rows [list [incr rank] $end $launch $data $net $flavours $points]
}

# An endpoint goes by its worst path, so an SRAM read into a register that
# a worse path also reaches is counted there. The worst path from the SRAMs'
# outputs is read apart.
set sram_cells [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $sram_cells] != 16} {
    error "endpoint report: [llength $sram_cells] SRAMs found, 16 expected"
}
set sram_read [lindex [find_timing_paths -path_delay max -from $sram_cells -group_path_count 1 -endpoint_path_count 1] 0]
if {$sram_read eq ""} {
    error "endpoint report: no timed path from the SRAM outputs"
}
set sram_read_row [list [get_property $sram_read slack] [get_full_name [get_property $sram_read startpoint]] \
    [get_full_name [get_property $sram_read endpoint]]]

# totals over a set of endpoint slacks
proc totals {slacks} {
    set under 0
    set worst ""
    set tns_threshold 0.0
    set tns 0.0
    foreach slack $slacks {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < $::threshold} {
            incr under
            set tns_threshold [expr {$tns_threshold + $slack - $::threshold}]
        }
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
        }
    }
    list [llength $slacks] $under $worst $tns_threshold $tns
}

set by_unit {}
set by_kind {}
set by_unit_kind {}
set by_pair {}
set all_slacks {}
set unmatched {}
foreach {end record} $endpoints {
    lassign $record slack kind end_unit start_unit start clocks
    lappend all_slacks $slack
    dict lappend by_unit $end_unit $slack
    dict lappend by_kind $kind $slack
    dict lappend by_unit_kind "$end_unit $kind" $slack
    dict lappend by_pair "$end_unit $start_unit" $slack
    if {$end_unit eq "(none)" || $start_unit eq "(none)"} {
        lappend unmatched $end
    }
}
if {[llength [dict keys $by_unit]] - [dict exists $by_unit "(none)"] - [dict exists $by_unit "(port)"] == 0} {
    error "endpoint report: no endpoint of $mode lies in a unit of $top_source"
}

# One table a grouping, worst first, each row also as a FIGURE line. Pairs
# of endpoint and startpoint unit are listed only where they hold endpoints
# under the threshold.
proc table {title label figure groups {order {}}} {
    puts $::report "\n$title"
    puts $::report [format "%-44s %7s %7s %9s %14s %10s" $label timed under worst_ps tns_threshold tns]
    set rows {}
    foreach key [expr {$order eq "" ? [dict keys $groups] : $order}] {
        set slacks [expr {[dict exists $groups $key] ? [dict get $groups $key] : {}}]
        lappend rows [list $key {*}[totals $slacks]]
    }
    if {$order eq ""} {
        set rows [lsort -real -index 3 $rows]
    }
    foreach row $rows {
        lassign $row key timed under worst tns_threshold tns
        if {$figure eq "endpoint_start_units" && $under == 0} {
            continue
        }
        set worst [expr {$timed == 0 ? "none" : [format %.1f $worst]}]
        puts $::report [format "%-44s %7d %7d %9s %14.1f %10.1f" $key $timed $under $worst $tns_threshold $tns]
        puts [format "FIGURE %s %s timed %d under %d worst_ps %s tns_threshold_ps %.1f tns_ps %.1f" \
            $figure $key $timed $under $worst $tns_threshold $tns]
    }
}

set prefix $stage_dir/$mode.$corners.endpoints_[format %.1f $threshold]
set report [open $prefix.rpt w]
set clock_mode [expr {$::clock_tree_built ? "propagated" : "ideal"}]
set wire_mode [expr {$stage in {route route_eco final} ? "extracted" : ($stage eq "global_route" ? "global routes" : "estimated")}]
puts "FIGURE endpoint_report stage $stage mode $mode corner $corners threshold_ps [format %.1f $threshold] clocks $clock_mode wires $wire_mode"
puts $report "Setup endpoints of $stage in $mode at $corners under [format %.1f $threshold] ps of slack, $clock_mode clocks, $wire_mode wires."
puts $report "Units are the instances of $top_source. Each endpoint is counted once, with the kind of its worst path;"
puts $report "paths of other kinds to the same endpoint are not counted. Kinds in order of precedence: [join $kind_order {, }]."
puts $report "timed: endpoints; under: endpoints under the threshold; tns_threshold: slack less the threshold, summed where negative; tns: negative slack summed"
table "all endpoints" "" endpoints [dict create all $all_slacks]
table "by endpoint unit" unit endpoint_unit $by_unit
set idle {}
foreach unit $units {
    set parts [expr {[dict exists $unit_parts $unit] ? [concat $unit [lmap part [dict get $unit_parts $unit] {string cat $unit . $part}]] : $unit}]
    foreach part $parts {
        if {![dict exists $by_unit $part]} {
            lappend idle $part
        }
    }
}
puts $report "units without a timed endpoint: [expr {[llength $idle] ? [join $idle {, }] : "none"}]"
puts [string trim "FIGURE units_without_endpoint [llength $idle] [join $idle]"]
table "by kind" kind endpoint_kind $by_kind $kind_order
table "by endpoint unit and kind" "unit kind" endpoint_unit_kind $by_unit_kind
table "by endpoint unit and startpoint unit, under the threshold only" "endpoint_unit startpoint_unit" endpoint_start_units $by_pair

puts "FIGURE endpoints_without_unit [llength $unmatched]"
puts $report "\nendpoints whose endpoint or startpoint lies in no unit: [llength $unmatched]"
foreach end $unmatched {
    lassign [dict get $endpoints $end] slack kind end_unit start_unit start
    puts $report [format "%9.1f %-12s %s in %s, from %s in %s" $slack $kind $end $end_unit $start $start_unit]
}

puts $report "\nworst ten paths (data: arrival less the launch; wire: net delay share of data, where the wires' load"
puts $report "on their drivers counts as cell delay)"
foreach row $worst_rows {
    lassign $row rank end launch data net flavours points
    lassign [dict get $endpoints $end] slack kind end_unit start_unit start clocks
    set arrival [lindex $points end 3]
    set summary [format "rank %d slack_ps %.1f arrival_ps %.1f launch_ps %.1f data_ps %.1f net_ps %.1f wire_pct %.1f cells_R %d cells_L %d cells_SL %d cells_other %d kind %s clocks %s end_unit %s start_unit %s start %s end %s" \
        $rank $slack $arrival $launch $data $net [expr {100.0 * $net / $data}] \
        [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [dict get $flavours other] \
        $kind $clocks $end_unit $start_unit $start $end]
    puts "FIGURE worst_path $summary"
    puts $report "\n$summary"
    set previous ""
    foreach point $points {
        lassign $point pin cell master time
        set step [expr {$previous eq "" ? $time - $launch : $time - [lindex $previous 3]}]
        set type [expr {$previous ne "" && ([lindex $previous 1] eq "" || [lindex $previous 1] ne $cell) ? "net" : "cell"}]
        puts $report [format "  %8.1f %8.1f %-4s %-28s %s" $step $time $type $master $pin]
        set previous $point
    }
}

puts $report "\nendpoints under the threshold (slack_ps kind end_unit start_unit clocks endpoint startpoint)"
foreach {end record} $endpoints {
    lassign $record slack kind end_unit start_unit start clocks
    if {$slack >= $threshold} {
        break
    }
    puts $report [format "%9.1f %-12s %-22s %-22s %-16s %s %s" $slack $kind $end_unit $start_unit $clocks $end $start]
}

# SLVT share of the instances that carry logic (fill, decap and tap cells
# left out), cell area and utilization
proc physical_only {master} {
    set type [$master getType]
    expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "ENDCAP*" $type]}
}
set counts {R 0 L 0 SL 0 other 0}
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[physical_only $master]} {
        set physical_area [expr {$physical_area + $area}]
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    set flavour other
    regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour
    dict incr counts $flavour
}
set instances [tcl::mathop::+ {*}[dict values $counts]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * [dict get $counts SL] / $instances}]
puts [format "FIGURE sram_read_worst slack_ps %.1f start %s end %s" {*}$sram_read_row]
puts $report [format "Worst path from an SRAM output: %.1f ps, %s to %s" {*}$sram_read_row]
puts [format "FIGURE slvt_share_pct %.2f instances %d R %d L %d SL %d other %d" $slvt_share $instances \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts other]]
puts [format "FIGURE cell_area_um2 %.1f physical_area_um2 %.1f macro_area_um2 %.1f core_area_um2 %.1f utilization_pct %.1f" \
    $cell_area $physical_area $macro_area $core_area $utilization]
puts $report [format "\ninstances %d (R %d, L %d, SL %d, other %d), SLVT share %.2f%%" $instances \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts other] $slvt_share]
puts $report [format "cell area %.1f um2, taps and other physical cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $physical_area $macro_area $core_area $utilization]
close $report
report_design_area >> $prefix.rpt
puts [format "FIGURE endpoint_report_seconds %.1f report %s" [expr {([clock milliseconds] - $started) / 1000.0}] $prefix.rpt]
