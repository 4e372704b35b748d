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

# SRAM_CLOCK_GATES=1: the gate on each SRAM clock pin, its enable traced
# back through buffers and inverters to the source of the macro's ce_in, its
# test enable to scan_en, and the setup and hold of its enable
if {![info exists ::env(SRAM_CLOCK_GATES)] || $::env(SRAM_CLOCK_GATES) ne "1"} {
    return
}

proc plain {name} {
    string map {\\ {}} $name
}

# the first cell ahead of a pin that is neither a buffer nor an inverter (or
# the input port), followed by " inverted" after an odd number of inverters
proc net_source {pin} {
    set net [get_nets -of_objects $pin]
    set inverted 0
    for {set step 0} {$step < 40} {incr step} {
        set port [get_ports -quiet -of_objects $net]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            return "[get_full_name $port][expr {$inverted ? { inverted} : {}}]"
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver instance]
        set master [get_property $cell ref_name]
        if {[string match "INV*" $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match "BUF*" $master] && ![string match "HB*" $master]} {
            return "[plain [get_full_name $driver]][expr {$inverted ? { inverted} : {}}]"
        }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return ""
}

proc slack_text {value} {
    if {[string is double -strict $value]} {
        return [format "%.1f ps" $value]
    }
    return "untimed"
}

set gate_misses {}
set sram_gates 0
set sram_setup ""
set sram_hold ""
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    set name [plain [get_full_name $macro]]
    set clock_net [get_nets -of_objects [get_pins -of_objects $macro -filter "lib_pin_name == clk"]]
    set gate ""
    foreach pin [get_pins -quiet -of_objects $clock_net] {
        if {[get_property $pin direction] eq "output"} {
            set gate [$pin instance]
        }
    }
    if {$gate eq "" || ![string match "ICG*" [get_property $gate ref_name]]} {
        set driver [expr {$gate eq "" ? "nothing" : "[plain [get_full_name $gate]] ([get_property $gate ref_name])"}]
        lappend gate_misses "$name/clk is driven by $driver, not a clock gate"
        continue
    }
    set gate_name [plain [get_full_name $gate]]
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    set test_enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
    set macro_enable [get_pins -of_objects $macro -filter "lib_pin_name == ce_in"]
    set enable_source [net_source $enable]
    set ce_source [net_source $macro_enable]
    set test_source [net_source $test_enable]
    set setup [get_property $enable slack_max]
    set hold [get_property $enable slack_min]
    puts [format "sram gate: %s (%s) on %s/clk: enable %s from %s, ce_in from %s; test enable from %s; enable setup %s, hold %s" \
        $gate_name [get_property $gate ref_name] $name [plain [get_full_name [get_nets -of_objects $enable]]] \
        $enable_source $ce_source $test_source [slack_text $setup] [slack_text $hold]]
    set faults {}
    if {$enable_source eq "" || $enable_source ne $ce_source} {
        lappend faults "enable not from the source of ce_in"
    }
    if {$test_source ne "scan_en"} {
        lappend faults "test enable not from scan_en"
    }
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        lappend faults "enable untimed"
    } else {
        if {$setup < 0} {
            lappend faults [format "enable setup %.1f ps" $setup]
        }
        if {$hold < 0} {
            lappend faults [format "enable hold %.1f ps" $hold]
        }
        if {$sram_setup eq "" || $setup < $sram_setup} {
            set sram_setup $setup
            set sram_setup_pin [plain [get_full_name $enable]]
        }
        if {$sram_hold eq "" || $hold < $sram_hold} {
            set sram_hold $hold
            set sram_hold_pin [plain [get_full_name $enable]]
        }
    }
    if {[llength $faults] > 0} {
        lappend gate_misses "$gate_name: [join $faults {, }]"
    } else {
        incr sram_gates
    }
}
puts [format "FIGURE sram_clock_gates %d of %d mode %s corner %s" $sram_gates \
    [llength [get_cells -filter "ref_name =~ fakeram*" *]] $mode $corners]
if {$sram_setup ne ""} {
    puts [format "FIGURE sram_gate_enable_setup_ps %.1f at %s" $sram_setup $sram_setup_pin]
    puts [format "FIGURE sram_gate_enable_hold_ps %.1f at %s" $sram_hold $sram_hold_pin]
}
if {[llength $gate_misses] > 0 || $sram_gates != 16} {
    foreach miss $gate_misses {
        puts "sram gate miss: $miss"
    }
    error "clock gate report: $mode $corners: [llength $gate_misses] SRAM clock pins without a sound gate of their own, 16 gates expected"
}
