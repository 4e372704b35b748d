proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set stage [setting STAGE final]
if {$mode ni {func_A func_B} || $stage ni {place final}} {
    error "sync resolution: MODE must be func_A or func_B and STAGE place or final"
}
set stage_dir [file normalize $::env(FLOW_DIR)/$stage]
set rtl_dir [file normalize [setting SYNC_RTL rtl]]
set report_dir [file normalize [setting REPORT_DIR $stage_dir]]
set sdc_root [file normalize [setting SDC_ROOT .]]
set prelude [lmap file [setting PRELUDE_SDC ""] {file normalize $file}]
foreach file [concat $stage_dir/im2c.def $prelude] {
    if {![file exists $file]} {
        error "sync resolution: $file not found"
    }
}
if {$stage eq "final" && ![file exists $stage_dir/im2c.spef]} {
    error "sync resolution: $stage_dir/im2c.spef not found, the routed layout is timed on its extracted wires only"
}

# synchronizers of the RTL, by their flattened names below the top
# The registers are the two flops of each module, first stage then second.
set sync_registers {
    im2c_sync {stage data_out}
    im2c_reset_sync {stage release_n}
}
set module_text {}
foreach file [glob -nocomplain -directory $rtl_dir *.sv] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    foreach {match name} [regexp -all -inline {\mmodule\s+(\w+)} $text] {
        dict set module_text $name $text
    }
}
foreach name [concat im2c [dict keys $sync_registers]] {
    if {![dict exists $module_text $name]} {
        error "sync resolution: module $name not found in $rtl_dir"
    }
}

proc find_synchronizers {module prefix} {
    set found {}
    set pattern {\m(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\m(\w+)\s*\(}
    foreach {match type instance} [regexp -all -inline $pattern [dict get $::module_text $module]] {
        if {[dict exists $::sync_registers $type]} {
            lappend found [list $prefix$instance $type]
        } elseif {[dict exists $::module_text $type] && $type ne $module} {
            lappend found {*}[find_synchronizers $type $prefix$instance.]
        }
    }
    return $found
}
set synchronizers [lsort -index 0 [find_synchronizers im2c ""]]
if {[llength $synchronizers] == 0} {
    error "sync resolution: no synchronizer found in the RTL of $rtl_dir"
}

# layout and kit views, SS
source [file join [file dirname [info script]] kit_views.tcl]
read_kit_views $platform SS
read_def $stage_dir/im2c.def

# The constraints source their parts by paths relative to SDC_ROOT, and the
# prelude files set globals (the grade's clk_a period) ahead of the mode file.
proc read_constraints {} {
    set here [pwd]
    cd $::sdc_root
    foreach file $::prelude {
        read_sdc $file
    }
    read_sdc constraints/im2c_$::mode.sdc
    cd $here
}

set ::clock_tree_built [expr {$stage eq "final"}]
if {$stage eq "final"} {
    read_spef $stage_dir/im2c.spef
    read_constraints
    read_spef $stage_dir/im2c.spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    read_constraints
    estimate_parasitics -placement
}

# each synchronizer's two flops in the netlist
proc clocked_cell {name} {
    set cells {}
    foreach cell [get_cells -quiet "$name\$*"] {
        if {[get_pins -quiet [get_full_name $cell]/CLK] ne ""} {
            lappend cells [get_full_name $cell]
        }
    }
    return $cells
}

set missing {}
set stages {}
foreach entry $synchronizers {
    lassign $entry instance type
    lassign [dict get $sync_registers $type] first second
    set first_cells [clocked_cell $instance.$first]
    set second_cells [clocked_cell $instance.$second]
    if {[llength $first_cells] != 1 || [llength $second_cells] != 1} {
        lappend missing "$instance ($type): [llength $first_cells] cells for $first, [llength $second_cells] for $second, 1 each expected"
        continue
    }
    dict set stages $instance [list $type [lindex $first_cells 0] [lindex $second_cells 0]]
}
if {[llength $missing] > 0} {
    foreach miss $missing {
        puts "sync resolution: not in the netlist: $miss"
    }
    error "sync resolution: [llength $missing] of [llength $synchronizers] synchronizers of the RTL not found in $stage_dir/im2c.def"
}

# and no synchronizer in the netlist that the RTL does not name
set extra {}
foreach cell [get_cells -quiet *.stage\$*] {
    set name [get_full_name $cell]
    if {![regexp {^(.*)\.stage\$} $name -> prefix] || [get_pins -quiet $name/CLK] eq ""} {
        continue
    }
    if {([llength [clocked_cell $prefix.data_out]] > 0 || [llength [clocked_cell $prefix.release_n]] > 0)
            && ![dict exists $stages $prefix]} {
        dict set extra $prefix 1
    }
}
if {[dict size $extra] > 0} {
    error "sync resolution: synchronizers in the netlist that the RTL of $rtl_dir does not name: [dict keys $extra]"
}

# The setup check from the first flop's clock pin to the second flop's D,
# read from the timer's full report with clock paths and input pins. Every
# line of the report must be understood.
proc time_synchronizer {instance first second} {
    sta::with_output_to_variable text [list report_checks -path_delay max \
        -from [get_pins $first/CLK] -to [get_pins $second/D] \
        -format full_clock_expanded -fields {input_pins} -digits 3]
    puts $::paths_channel "### $instance\n$text"
    if {![regexp {Endpoint: (\S+)} $text -> endpoint] || $endpoint ne $second} {
        error "sync resolution: $instance cannot be timed from $first/CLK to $second/D"
    }
    set section launch
    set edges {}
    set data {}
    set values {}
    set previous ""
    foreach line [split $text "\n"] {
        set line [string trimright $line]
        if {[regexp {^\[(WARNING|INFO) } $line]} {
            # messages of the first timing update land in the report's text
            puts $line
            continue
        }
        if {$line eq "" || [regexp {^(Startpoint|Endpoint|Path Group|Path Type):|^\s+\(|^\s+Delay\s+Time\s+Description$|^-+$} $line]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> delay time clock edge]} {
            lappend edges [list $clock $edge $time]
            if {[llength $edges] == 2} {
                set section capture
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay \(ideal\)$} $line -> delay time]} {
            dict set values ${section}_ideal $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock source latency$} $line]} {
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v]) (\S+) \(([^)]+)\)$} $line -> delay time transition pin cell]} {
            if {$section eq "launch" && $pin eq "$first/CLK"} {
                dict set values launch_clock $time
                set data [list [list $pin $time]]
            } elseif {$section eq "launch" && [llength $data] > 0} {
                lappend data [list $pin $time]
            } elseif {$section eq "capture" && $pin eq "$second/CLK"} {
                dict set values capture_clock $time
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+[\^v] (\S+) \(([^)]+)\)$} $line -> time pin cell]
                && $section eq "capture" && $pin eq "$second/CLK" && [dict exists $values capture_ideal]} {
            # ideal clocks: the pin line comes after the uncertainty
            dict set values capture_clock [expr {[lindex $edges 1 2] + [dict get $values capture_ideal]}]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)$} $line -> delay time item]} {
            dict set values $item $delay
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(data arrival time|data required time)$} $line -> time item]} {
            # the summary below the path repeats both, arrival negated
            if {![dict exists $values $item]} {
                dict set values $item $time
            }
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(data arrival time|data required time)$} $line]} {
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line -> time]} {
            dict set values slack $time
        } else {
            error "sync resolution: $instance, line not understood in its report: '$line'"
        }
    }
    foreach item {launch_clock capture_clock {clock uncertainty} {library setup time} {data arrival time} slack} {
        if {![dict exists $values $item]} {
            error "sync resolution: $instance has no '$item' in its report, so it is not a setup check between its two flops"
        }
    }
    if {[llength $edges] != 2 || [lindex $edges 0 0] ne [lindex $edges 1 0] || [llength $data] < 3} {
        error "sync resolution: $instance is not timed as one clock from $first to $second"
    }
    if {[lindex $data end 0] ne "$second/D"} {
        error "sync resolution: $instance's path does not end at $second/D"
    }
    set clock [lindex $edges 1 0]
    set launch_edge [lindex $edges 0 2]
    set period [expr {[lindex $edges 1 2] - $launch_edge}]
    set library_period [get_property [get_clocks $clock] period]
    if {abs($period - $library_period) > 0.01} {
        error "sync resolution: $instance is captured $period ps after launch, not one $clock period of $library_period ps"
    }

    # clock to Q, then the net and cell delays up to D
    set launch [expr {[dict get $values launch_clock] - $launch_edge}]
    set clock_to_q [expr {[lindex $data 1 1] - [dict get $values launch_clock]}]
    set wire 0.0
    set cells 0.0
    set cell_names {}
    for {set index 2} {$index < [llength $data]} {incr index} {
        lassign [lindex $data $index] pin time
        set step [expr {$time - [lindex $data $index-1 1]}]
        if {[get_property [get_pins $pin] direction] eq "input"} {
            set wire [expr {$wire + $step}]
        } else {
            set cells [expr {$cells + $step}]
            lappend cell_names [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
        }
    }
    set setup [expr {-[dict get $values {library setup time}]}]
    set crpr [expr {[dict exists $values {clock reconvergence pessimism}] ? [dict get $values {clock reconvergence pessimism}] : 0.0}]
    set capture [expr {[dict get $values capture_clock] - [lindex $edges 1 2]}]
    set skew [expr {$capture + $crpr - $launch}]
    set uncertainty [expr {-[dict get $values {clock uncertainty}]}]
    set resolution [expr {$period - $clock_to_q - $wire - $cells - $setup}]
    set slack [dict get $values slack]

    # the parts must add up to the timer's own arrival and slack
    set arrival [expr {$launch + $clock_to_q + $wire + $cells}]
    if {abs($arrival - ([dict get $values {data arrival time}] - $launch_edge)) > 0.01} {
        error "sync resolution: $instance's parts add up to $arrival ps, the timer's arrival is [dict get $values {data arrival time}] ps"
    }
    if {abs($resolution + $skew - $uncertainty - $slack) > 0.02} {
        error "sync resolution: $instance's resolution time $resolution ps with skew $skew ps and uncertainty $uncertainty ps does not give the timer's slack $slack ps"
    }
    return [dict create clock $clock period $period clock_to_q $clock_to_q wire $wire cells $cells \
        cell_names $cell_names setup $setup skew $skew resolution $resolution slack $slack \
        first_cell [get_property [get_cells $first] ref_name] second_cell [get_property [get_cells $second] ref_name]]
}

file mkdir $report_dir
set paths_channel [open $report_dir/sync_resolution_$mode.paths w]
set results {}
foreach instance [dict keys $stages] {
    lassign [dict get $stages $instance] type first second
    dict set results $instance [time_synchronizer $instance $first $second]
}
close $paths_channel

# table and figures
set clock_kind [expr {$stage eq "final" ? "propagated" : "ideal"}]
set table [open $report_dir/sync_resolution_$mode.rpt w]
puts $table "synchronizer resolution time, $mode, SS, $stage layout ([file tail $::env(FLOW_DIR)]), clocks $clock_kind"
puts $table "constraints: [file join $sdc_root constraints im2c_$mode.sdc], prelude: [expr {[llength $prelude] > 0 ? [join $prelude { }] : "none"}]"
puts $table "resolution = period - clock-to-Q - wire - cells - setup; skew (capture minus launch, with CRPR) is outside it"
puts $table "slack = resolution + skew - setup uncertainty, as timed"
puts $table ""
set format "%-36s %-6s %-9s %8s %7s %6s %6s %6s %7s %10s %8s  %s"
puts $table [format $format synchronizer kind clock period clk-q wire cells setup skew resolution slack "first/second flop, cells between"]
foreach instance [dict keys $results] {
    set result [dict get $results $instance]
    set kind [expr {[lindex [dict get $stages $instance] 0] eq "im2c_reset_sync" ? "reset" : "data"}]
    dict with result {
        puts $table [format $format $instance $kind $clock [format %.2f $period] [format %.1f $clock_to_q] \
            [format %.1f $wire] [format %.1f $cells] [format %.1f $setup] [format %+.1f $skew] \
            [format %.1f $resolution] [format %.1f $slack] "$first_cell/$second_cell, [join $cell_names { }]"]
    }
}
close $table

proc figure {name value} {
    puts [format "FIGURE %s SS %s %.1f" $::mode $name $value]
}
figure synchronizers [dict size $results]
set by_clock {}
dict for {instance result} $results {
    figure resolution_ps.$instance [dict get $result resolution]
    dict lappend by_clock [dict get $result clock] [dict get $result resolution]
}
dict for {clock times} $by_clock {
    figure resolution_min_ps.$clock [tcl::mathfunc::min {*}$times]
}
puts "sync resolution: $mode, [dict size $results] synchronizers timed, table in $report_dir/sync_resolution_$mode.rpt"
