# How far each clock gate's clock pin leads the registers that it gates, on
# a routed layout at one corner in func_A
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set stage_dir $::env(STAGE_DIR)
set report_dir $::env(REPORT_DIR)

source [file join [file dirname [info script]] kit_views.tcl]
read_kit_views $platform $corner
read_def $stage_dir/im2c.def
set ::clock_tree_built 1
read_spef $stage_dir/im2c.spef
read_sdc constraints/im2c_func_A.sdc
read_spef $stage_dir/im2c.spef

proc late_arrival {pin} {
    sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return $late
}

# registers and macros below a gate, through the tree's buffers and inverters
proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[gated_sinks [$out getNet]]
                }
            }
        } else {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

set block [ord::get_db_block]
set leads {}
set other_clock 0
set report [open $report_dir/gate_lead_$corner.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clk_mux.* $name]} {
        continue
    }
    set gclk ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set gclk [$iterm getNet]
        }
    }
    set sinks [gated_sinks $gclk]
    if {[llength $sinks] == 0} {
        error "gate lead: $name gates nothing"
    }
    # gates on the APB clock alone have 10 ns and are left out
    set gate_arrival [late_arrival [get_pins $name/CLK]]
    if {$gate_arrival eq ""} {
        incr other_clock
        continue
    }
    set total 0.0
    set macros 0
    foreach sink $sinks {
        set arrival [late_arrival [get_pins $sink]]
        if {$arrival eq ""} {
            error "gate lead: $sink below $name has no clk_core arrival"
        }
        set total [expr {$total + $arrival}]
        if {[string match */clk $sink]} {
            incr macros
        }
    }
    set lead [expr {$total / [llength $sinks] - $gate_arrival}]
    set kind [expr {$macros > 0 ? "sram" : "register"}]
    lappend leads [list $lead $kind $name [llength $sinks]]
    puts $report [format "%-8s %7.1f %5d %s" $kind $lead [llength $sinks] $name]
}
close $report
if {[llength $leads] == 0} {
    error "gate lead: no clock gate on clk_core found"
}

puts "FIGURE gate_lead other_clock_gates $other_clock"
foreach kind {register sram} {
    set values [lsort -real [lmap item $leads {expr {[lindex $item 1] eq $kind ? [lindex $item 0] : [continue]}}]]
    if {[llength $values] == 0} {
        puts "FIGURE gate_lead kind $kind gates 0"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set median [lindex $values [expr {[llength $values] / 2}]]
    set p90 [lindex $values [expr {int(0.9 * [llength $values])}]]
    puts [format "FIGURE gate_lead kind %s gates %d min_ps %.1f median_ps %.1f mean_ps %.1f p90_ps %.1f max_ps %.1f" \
        $kind [llength $values] [lindex $values 0] $median $mean $p90 [lindex $values end]]
}
