# openroad passes a script no arguments, so the inputs come from the
# environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set step [setting COMPARE_STEP ""]
set mode [setting MODE func_A]
set corner [setting CORNER SS]
set platform [setting PLATFORM_DIR ""]
set final_dir [setting FINAL_DIR build/flow/final]
set spef [setting SPEF $final_dir/im2c.spef]
set views_dir [setting VIEWS_DIR build/flow/views]
set work_dir [setting COMPARE_DIR $views_dir/compare]
set model_lib [setting MODEL_LIB $views_dir/im2c_${mode}_$corner.lib]
set tolerance [setting COMPARE_TOLERANCE 5.0]
# files read ahead of the mode's constraints, such as a grade's clk_a period
set prelude [setting PRELUDE_SDC ""]
if {$step ni {mode plain opensta model}} {
    error "compare views: COMPARE_STEP must be mode, plain, opensta or model"
}
if {$mode ni {func_A func_B shift} || $corner ni {SS FF}} {
    error "compare views: MODE must be func_A, func_B or shift and CORNER SS or FF"
}
if {$platform eq ""} {
    error "compare views: PLATFORM_DIR is not set"
}
file mkdir $work_dir
set run ${mode}_$corner

# port groups: name, direction, port patterns, and the reason when the model
# is not judged on the group
set groups {
    tx       input  {tx_*}               {}
    rx_in    input  {rx_in_*}            {}
    rx_out   output {rx_out_*}           {}
    apb_in   input  {apb_*}              {}
    apb_out  output {apb_*}              {}
    scan_in  input  {scan_in*}           {}
    scan_out output {scan_out*}          {}
    resets   input  {core_rst_n presetn} {the reset bound ignores clock latency, which a setup arc of the model cannot hold}
}

proc need {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        error "compare views: $file is missing or empty"
    }
}

proc read_kit_liberty {platform corner} {
    set lib_dir $platform/lib/NLDM
    foreach flavour {RVT LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
}

proc read_routed_block {platform corner final_dir spef} {
    need $final_dir/im2c.def
    need $spef
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram7_256x32.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_kit_liberty $platform $corner
    read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    read_def $final_dir/im2c.def
}

# {slack startpoint endpoint} of the worst path of a group, or {} when no
# path of the group is constrained
proc worst_path {direction patterns side} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {![llength $ports]} {
        error "compare views: no $direction port matches $patterns"
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

proc write_slacks {groups file} {
    set channel [open $file.part w]
    foreach {name direction patterns reason} $groups {
        puts $channel [list $name setup [worst_path $direction $patterns max]]
        puts $channel [list $name hold [worst_path $direction $patterns min]]
    }
    close $channel
    file rename -force $file.part $file
}

proc read_slacks {file} {
    need $file
    set found {}
    set channel [open $file]
    foreach line [split [read -nonewline $channel] "\n"] {
        if {[llength $line] != 3 || [lindex $line 1] ni {setup hold}} {
            error "compare views: unparsed line in $file: $line"
        }
        dict set found [lindex $line 0] [lindex $line 1] [lindex $line 2]
    }
    close $channel
    return $found
}

# the worst path of every group and check, for the record
proc report_groups {groups file} {
    close [open $file w]
    foreach {name direction patterns reason} $groups {
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        set ports [get_ports -filter "direction == $direction" $patterns]
        foreach side {max min} {
            report_checks $option $ports -path_delay $side -format full_clock_expanded -digits 2 >> $file
        }
    }
}

# early and late arrival of a clock's rising edge at a pin
proc clock_arrival {pin clock} {
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $object] != 1} {
        error "compare views: [llength $object] pins named $pin"
    }
    sta::with_output_to_variable text [list report_arrival -digits 4 $object]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "compare views: no rising edge of $clock at $pin in\n$text"
    }
    return [list $early $late]
}

# one SDC command a line
proc sdc_commands {file} {
    set channel [open $file]
    set text [string map [list "\\\n" " "] [read $channel]]
    close $channel
    set commands {}
    foreach line [split $text "\n"] {
        set line [regsub -all {\s+} [string trim $line] " "]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lappend commands $line
    }
    return $commands
}

# A port budget that counts from a reference register becomes a plain delay
# on the master of its clock, moved by that register's late arrival for the
# late check and by its early arrival for the early one. These are the
# arrivals that the timer takes for a reference pin.
proc plain_port_delay {command references masters} {
    if {![regexp {^(\S+) (-?[0-9.]+) (.*)\[get_ports \{([^\}]+)\}\]$} $command -> name value options ports]} {
        error "compare views: unparsed port delay: $command"
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
        error "compare views: port delay without a clock: $command"
    }
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
    set rest [regsub -all {\-clock \[get_clocks \{[^\}]+\}\]|\-reference_pin \[get_pins \{[^\}]+\}\]|\-add_delay|\-min|\-max} $options ""]
    if {[string trim $rest] ne ""} {
        error "compare views: option [string trim $rest] of a port delay is not handled: $command"
    }
    set sides {}
    foreach side {min max} {
        if {[regexp "(^| )-${side}( |\$)" $options]} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {min max}
    }
    set source [expr {[dict exists $masters $clock] ? [dict get $masters $clock] : $clock}]
    set lines {}
    foreach side $sides {
        set delay $value
        if {$reference ne ""} {
            lassign [dict get $references [list $reference $clock]] early late
            set arrival [expr {$side eq "max" ? $late : $early}]
            set delay [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        }
        lappend lines [format "%s %.4f -clock \[get_clocks {%s}\] -%s -add_delay \[get_ports {%s}\]" \
            $name $delay $source $side $ports]
    }
    return $lines
}

# The sign-off constraints with every port budget as a plain delay, for the
# flat block (inner lines kept) or for the top (inner lines left out, since
# they have nothing to act on there, and generated clocks named by their
# masters, since the model's arcs refer to the source pins).
proc plain_constraints {commands references top} {
    set masters {}
    foreach command $commands {
        if {[regexp {^create_generated_clock .*-name (\S+) .*-master_clock \[get_clocks \{([^\}]+)\}\]} $command -> clock master]} {
            dict set masters $clock $master
        }
    }
    set kept {}
    set left_out {}
    foreach command $commands {
        set name [lindex [split $command " "] 0]
        switch -- $name {
            current_design {
                if {!$top} {
                    lappend kept $command
                }
            }
            create_generated_clock {
                if {$top} {
                    lappend left_out $command
                } else {
                    lappend kept $command
                }
            }
            create_clock - set_load - set_driving_cell - set_max_transition - set_max_fanout - set_max_capacitance -
            set_input_transition {
                lappend kept $command
            }
            set_clock_uncertainty - set_propagated_clock - set_clock_latency - set_clock_transition {
                set words [string map {\{ " " \} " " \[ " " \] " "} $command]
                if {$top && [dict exists $masters [lindex $words end]]} {
                    lappend left_out $command
                } else {
                    lappend kept $command
                }
            }
            set_case_analysis - set_timing_derate - set_max_delay - set_min_delay - set_false_path -
            set_multicycle_path - set_clock_groups - set_disable_timing - set_clock_gating_check {
                if {!$top} {
                    lappend kept $command
                } elseif {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $command]} {
                    lappend left_out $command
                } else {
                    dict for {clock master} $masters {
                        set command [string map [list "\{$clock\}" "\{$master\}"] $command]
                    }
                    lappend kept $command
                }
            }
            set_input_delay - set_output_delay {
                lappend kept {*}[plain_port_delay $command $references $masters]
            }
            default {
                error "compare views: no rule for this command of the sign-off constraints: $command"
            }
        }
    }
    return [list $kept $left_out]
}

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
}

if {$step eq "mode"} {
    read_routed_block $platform $corner $final_dir $spef

    # The port budgets count from the mean clock arrival, which needs the
    # parasitics while the constraints are read. The SPEF is read again after
    # the loads that the constraints set.
    set ::clock_tree_built 1
    read_spef $spef
    foreach file $prelude {
        read_sdc $file
    }
    read_sdc constraints/im2c_$mode.sdc
    if {[llength $prelude] > 0} {
        puts "compare views: $prelude read first, clk_a at [format %.1f [get_property [get_clocks clk_a] period]] ps"
    }
    set_propagated_clock [all_clocks]
    read_spef $spef
    write_sdc -digits 4 $work_dir/mode_$run.sdc
    set commands [sdc_commands $work_dir/mode_$run.sdc]

    # reference registers of the port budgets
    set references {}
    set channel [open $work_dir/references_$run.txt w]
    foreach command $commands {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
                $command -> kind clock pin] && ![dict exists $references [list $pin $clock]]} {
            set arrivals [clock_arrival $pin $clock]
            dict set references [list $pin $clock] $arrivals
            puts $channel [list $pin $clock {*}$arrivals]
        }
    }
    close $channel
    if {![dict size $references]} {
        error "compare views: the $mode constraints give no port budget a reference register"
    }

    lassign [plain_constraints $commands $references 0] kept
    write_lines $work_dir/plain_$run.sdc $kept
    lassign [plain_constraints $commands $references 1] kept left_out
    write_lines $work_dir/top_$run.sdc $kept
    write_lines $work_dir/top_$run.left_out.sdc $left_out

    write_slacks $groups $work_dir/mode_$run.txt
    report_groups $groups $work_dir/mode_$run.paths
    puts "compare views: sign-off constraints of $mode at $corner timed"
    exit 0
}

if {$step eq "plain"} {
    need $work_dir/plain_$run.sdc
    read_routed_block $platform $corner $final_dir $spef
    read_spef $spef
    read_sdc $work_dir/plain_$run.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    write_slacks $groups $work_dir/plain_$run.txt
    report_groups $groups $work_dir/plain_$run.paths
    puts "compare views: flat block of $mode at $corner timed with plain port delays"
    exit 0
}

# The flat block of step plain again in OpenSTA, for the record only. It
# passes no rising edge through a clock gate whose enable or test enable is
# held at 1, so in shift the registers behind the gates are not timed here.
if {$step eq "opensta"} {
    need $work_dir/plain_$run.sdc
    read_routed_block $platform $corner $final_dir $spef
    read_spef $spef
    read_sdc $work_dir/plain_$run.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    write_slacks $groups $work_dir/opensta_$run.txt
    report_groups $groups $work_dir/opensta_$run.paths

    # The timer leaves out the arcs of asynchronous clears unless asked, and
    # the model has none, so the reset pins' paths through clears to the
    # outputs are reported here for the integration notes.
    sta::set_preset_clr_arcs_enabled 1
    sta::with_output_to_variable text {report_checks -from [get_ports {core_rst_n presetn}] -to [all_outputs] \
        -unconstrained -path_delay max -group_path_count 100 -endpoint_path_count 1 -digits 2}
    set channel [open $work_dir/opensta_$run.clears w]
    puts $channel $text
    close $channel
    set start ""
    foreach line [split $text "\n"] {
        regexp {^Startpoint: (\S+)} $line -> start
        regexp {^Endpoint: (\S+)} $line -> end
        if {$start ne "" && [regexp {^\s*([0-9.]+)\s+data arrival time} $line -> arrival]} {
            puts "compare views: $start to $end through asynchronous clears, $arrival ps"
            set start ""
        }
    }
    puts "compare views: flat block of $mode at $corner timed in OpenSTA with plain port delays"
    exit 0
}

# the model of the block in a top of its own
need $model_lib
need $views_dir/im2c.lef
need $views_dir/im2c.v
need $work_dir/top_$run.sdc
set as_read [read_slacks $work_dir/mode_$run.txt]
set flat [read_slacks $work_dir/plain_$run.txt]
set opensta [read_slacks $work_dir/opensta_$run.txt]

set declarations {}
set channel [open $views_dir/im2c.v]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend declarations [list $direction [string trim $range] $name]
    } elseif {[llength $declarations] && ![regexp {^\s*$} $line]} {
        break
    }
}
close $channel
if {[llength $declarations] < 10} {
    error "compare views: only [llength $declarations] port declarations found in $views_dir/im2c.v"
}
set top_file $work_dir/top_$run.v
set channel [open $top_file w]
puts $channel "module im2c_model_top ([join [lmap item $declarations {lindex $item 2}] {, }]);"
foreach item $declarations {
    lassign $item direction range name
    puts $channel "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $channel "  im2c u_block ([join [lmap item $declarations {format ".%s(%s)" [lindex $item 2] [lindex $item 2]}] {, }]);"
puts $channel "endmodule"
close $channel

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views_dir/im2c.lef
read_kit_liberty $platform $corner
read_liberty $model_lib
read_verilog $top_file
link_design im2c_model_top
read_sdc $work_dir/top_$run.sdc
set_propagated_clock [all_clocks]

# The top derates the model like any other cell. The second set of figures
# leaves the block's instance out, to show what the derate adds.
write_slacks $groups $work_dir/model_$run.txt
report_groups $groups $work_dir/model_$run.paths
set model [read_slacks $work_dir/model_$run.txt]
set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
set_timing_derate -cell_delay -late 1.0 [get_cells u_block]
write_slacks $groups $work_dir/model_underated_$run.txt
set underated [read_slacks $work_dir/model_underated_$run.txt]

# table and verdict
proc figure {path} {
    expr {[llength $path] ? [format %.1f [lindex $path 0]] : "none"}
}
set failed 0
set judged 0
set rows {}
set format "%-9s %-5s %9s %9s %9s %9s %9s %7s  %s"
puts [format $format group check "mode sdc" opensta flat model underated delta verdict]
foreach {name direction patterns reason} $groups {
    foreach check {setup hold} {
        set reference [dict get $flat $name $check]
        set path [dict get $model $name $check]
        set delta ""
        if {[llength $reference] && [llength $path]} {
            set delta [format %+.1f [expr {[lindex $path 0] - [lindex $reference 0]}]]
        }
        if {![llength $reference] && ![llength $path]} {
            set verdict "no path in either"
        } elseif {$reason ne ""} {
            set verdict "not judged: $reason"
        } elseif {$delta eq ""} {
            set verdict "MISS: a path in one view only"
            incr judged
            incr failed
        } elseif {abs($delta) <= $tolerance} {
            set verdict pass
            incr judged
        } else {
            set verdict MISS
            incr judged
            incr failed
        }
        puts [format $format $name $check [figure [dict get $as_read $name $check]] \
            [figure [dict get $opensta $name $check]] [figure $reference] \
            [figure $path] [figure [dict get $underated $name $check]] $delta $verdict]
        lappend rows [list $name $check [figure [dict get $as_read $name $check]] \
            [figure [dict get $opensta $name $check]] [figure $reference] \
            [figure $path] [figure [dict get $underated $name $check]] $delta $verdict \
            [lrange $reference 1 2] [lrange $path 1 2]]
    }
}
write_lines $work_dir/compare_$run.txt $rows
if {!$judged} {
    puts "COMPARE FAIL $mode $corner: no group check could be judged"
    exit 1
}
if {$failed} {
    puts "COMPARE FAIL $mode $corner: $failed of $judged judged group checks differ by more than $tolerance ps"
    exit 1
}
puts "COMPARE PASS $mode $corner: $judged judged group checks within $tolerance ps of the flat block"
