set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
# the routed block, or with STAGE=cts the placed tree on estimated wires
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final"}]
set stage_dir $::env(FLOW_DIR)/$stage
# limits in ps, each open to a lower figure for a test of the script itself
proc limit {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set insertion_limit [limit INSERTION_LIMIT 380]
set skew_limit [limit SKEW_LIMIT 80]
set port_limit [limit PORT_SPREAD_LIMIT 30]
if {$mode ni {func_A func_B} || $corner ni {SS FF}} {
    error "clock report: MODE must be func_A or func_B and CORNER SS or FF"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_def $stage_dir/im2c.def

# SRAM_CLOCK_GATES=1 adds the SRAM gate item below. For its negative,
# SRAM_CLOCK_GATE_BYPASS names a macro whose clock pin is moved from its
# gate's output to the gate's input before timing.
set sram_gates_checked [expr {[info exists ::env(SRAM_CLOCK_GATES)] && $::env(SRAM_CLOCK_GATES) eq "1"}]
if {[info exists ::env(SRAM_CLOCK_GATE_BYPASS)] && $::env(SRAM_CLOCK_GATE_BYPASS) ne ""} {
    set bypassed ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq $::env(SRAM_CLOCK_GATE_BYPASS)} {
            set bypassed $inst
        }
    }
    if {$bypassed eq ""} {
        error "clock report: no macro $::env(SRAM_CLOCK_GATE_BYPASS) to bypass"
    }
    set macro_clock [$bypassed findITerm clk]
    set gate_input ""
    foreach iterm [[$macro_clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate_input [[[$iterm getInst] findITerm CLK] getNet]
        }
    }
    $macro_clock disconnect
    $macro_clock connect $gate_input
    puts "clock report: $::env(SRAM_CLOCK_GATE_BYPASS)/clk moved to [$gate_input getName], ahead of its gate"
}

# PRELUDE_SDC names files read ahead of the mode's constraints, such as a
# grade's clk_a period.
proc read_mode_constraints {mode} {
    set prelude [expr {[info exists ::env(PRELUDE_SDC)] ? $::env(PRELUDE_SDC) : ""}]
    foreach file $prelude {
        read_sdc $file
    }
    read_sdc constraints/im2c_$mode.sdc
    if {[llength $prelude] > 0} {
        puts "clock report: $prelude read first, clk_a at [format %.1f [get_property [get_clocks clk_a] period]] ps"
    }
}

# The port budgets in the constraints refer to the mean arrival, which needs
# the parasitics; the SPEF is read again after the loads that the
# constraints set.
set ::clock_tree_built 1
if {$stage eq "final"} {
    read_spef $stage_dir/im2c.spef
    read_mode_constraints $mode
    read_spef $stage_dir/im2c.spef
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    read_mode_constraints $mode
    estimate_parasitics -placement
}

# sinks: every rising-edge register of clk_core and the SRAM clock pins
set register_pins [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
if {[llength $register_pins] < 1000} {
    error "clock report: only [llength $register_pins] register clock pins found on clk_core"
}
if {[llength $sram_pins] != 16} {
    error "clock report: [llength $sram_pins] SRAM clock pins found, 16 expected"
}

# arrival of a clock's rising edge at a pin, early and late, in ps
proc arrival {pin {clock clk_core}} {
    sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        error "clock report: no $clock arrival read at [get_full_name $pin]: $text"
    }
    list $early $late
}

set early_all {}
set late_all {}
set late_by_pin {}
foreach pin [concat $register_pins $sram_pins] {
    lassign [arrival $pin] early late
    lappend early_all $early
    lappend late_all $late
    dict set late_by_pin [get_full_name $pin] [list $early $late]
}
set sink_count [llength $late_all]
set late_sorted [lsort -real $late_all]
set insertion_max [lindex $late_sorted end]
set insertion_min [lindex [lsort -real $early_all] 0]
set insertion_mean [expr {[tcl::mathop::+ {*}$late_all] / $sink_count}]
set skew [expr {$insertion_max - [lindex $late_sorted 0]}]

set sram_late [lmap pin $sram_pins {lindex [dict get $late_by_pin [get_full_name $pin]] 1}]
set sram_max [tcl::mathfunc::max {*}$sram_late]
set sram_min [tcl::mathfunc::min {*}$sram_late]

# port registers: the first registers behind tx_* and rx_in_*, and the last
# registers ahead of rx_out_*
set port_cells {}
foreach path_end [find_timing_paths -from [get_ports {tx_* rx_in_*}] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [[$path_end pin] instance]] 1
}
foreach path_end [find_timing_paths -to [get_ports rx_out_*] -path_delay max \
        -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {$name ne "" && [get_pins -quiet $name/CLK] ne ""} {
            dict set port_cells $name 1
            break
        }
    }
}
set port_middle {}
foreach name [dict keys $port_cells] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
        error "clock report: port register $name has no CLK pin"
    }
    lassign [dict get $late_by_pin [get_full_name $clock_pin]] early late
    lappend port_middle [expr {($early + $late) / 2.0}]
}
if {[llength $port_middle] < 99} {
    error "clock report: only [llength $port_middle] port registers found, 99 expected"
}
set port_mean [expr {[tcl::mathop::+ {*}$port_middle] / [llength $port_middle]}]
set port_spread 0.0
foreach time $port_middle {
    set port_spread [expr {max($port_spread, abs($time - $port_mean))}]
}

proc figure {name value} {
    puts [format "FIGURE %s %s %s %.1f" $::mode $::corner $name $value]
}
figure sinks $sink_count
figure insertion_max_ps $insertion_max
figure insertion_min_ps $insertion_min
figure insertion_mean_ps $insertion_mean
figure skew_ps $skew
figure sram_insertion_max_ps $sram_max
figure sram_insertion_min_ps $sram_min
figure port_registers [llength $port_middle]
figure port_mean_ps $port_mean
figure port_spread_ps $port_spread

# pclk, from its pin through the pclk test multiplexer to every APB register,
# reported for balancing with the APB fabric and held to no limit
set pclk_pins [all_registers -clock pclk -rise_clock pclk -edge_triggered -clock_pins]
if {[llength $pclk_pins] < 500} {
    error "clock report: only [llength $pclk_pins] register clock pins found on pclk"
}
set pclk_early {}
set pclk_late {}
foreach pin $pclk_pins {
    lassign [arrival $pin pclk] early late
    lappend pclk_early $early
    lappend pclk_late $late
}
set pclk_sorted [lsort -real $pclk_late]
figure pclk_sinks [llength $pclk_pins]
figure pclk_insertion_max_ps [lindex $pclk_sorted end]
figure pclk_insertion_min_ps [lindex [lsort -real $pclk_early] 0]
figure pclk_insertion_mean_ps [expr {[tcl::mathop::+ {*}$pclk_late] / [llength $pclk_late]}]
figure pclk_skew_ps [expr {[lindex $pclk_sorted end] - [lindex $pclk_sorted 0]}]

set missed {}

# Each SRAM clock pin must be driven by a clock gate of its own wrapper that
# drives nothing else, and the gate's clock input must be a net that feeds
# register leaves, so the pin sits at the depth of those leaves' registers.
# Depth counts the cells from the clk_core root.
proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            return $pin
        }
    }
    return ""
}

proc clock_input {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] in {A CLK}} {
            return $pin
        }
    }
    return ""
}

proc plain {name} {
    string map {\\ {}} $name
}

set clock_roots [lmap pin [get_property [get_clocks clk_core] sources] {get_full_name $pin}]
set net_depth {}
proc clock_depth {pin} {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $::net_depth $name]} {
        return [dict get $::net_depth $name]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        set depth -1
    } elseif {[get_full_name $driver] in $::clock_roots} {
        set depth 0
    } else {
        set input [clock_input [$driver instance]]
        set depth [expr {$input eq "" ? -1 : [clock_depth $input]}]
        if {$depth >= 0} {
            incr depth
        }
    }
    dict set ::net_depth $name $depth
    return $depth
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {$sram_gates_checked} {
    set register_names {}
    foreach pin $register_pins {
        dict set register_names [get_full_name $pin] 1
    }
    set gate_misses {}
    set gates_used {}
    set gated 0
    set offsets {}
    foreach pin $sram_pins {
        set macro [plain [get_full_name [$pin instance]]]
        set net [get_nets -of_objects $pin]
        set driver [net_driver $net]
        if {$driver eq ""} {
            lappend gate_misses "$macro/clk has no driver"
            continue
        }
        set gate [$driver instance]
        set gate_name [plain [get_full_name $gate]]
        set master [get_property $gate ref_name]
        if {![string match "ICG*" $master]} {
            lappend gate_misses "$macro/clk is driven by $gate_name ($master), not a clock gate"
            continue
        }
        set others [expr {[llength [get_pins -of_objects $net]] - 2}]
        set wrapper [regsub {\.u_macro$} $macro ""]
        if {$others != 0} {
            lappend gate_misses "$macro/clk shares its gate $gate_name with $others other pins"
            continue
        }
        if {[string first "$wrapper." $gate_name] != 0 || [dict exists $gates_used $gate_name]} {
            lappend gate_misses "$macro/clk is behind $gate_name, not the gate of its own wrapper"
            continue
        }
        dict set gates_used $gate_name 1
        set input_net [get_nets -of_objects [clock_input $gate]]
        set leaves 0
        set leaf_registers {}
        foreach load [get_pins -of_objects $input_net] {
            if {[get_property $load direction] ne "input" || [$load instance] eq $gate} {
                continue
            }
            set registers {}
            foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
                foreach sink [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output]] {
                    if {[dict exists $register_names [get_full_name $sink]]} {
                        lappend registers $sink
                    }
                }
            }
            if {[llength $registers] > 0} {
                incr leaves
                lappend leaf_registers {*}$registers
            }
        }
        set input_name [plain [get_full_name $input_net]]
        if {$leaves == 0} {
            lappend gate_misses "$macro/clk: gate $gate_name takes its clock from $input_name, which feeds no register leaf"
            continue
        }
        set depth [clock_depth $pin]
        set leaf_depths [lsort -unique -integer [lmap register $leaf_registers {clock_depth $register}]]
        set late [lindex [dict get $late_by_pin [get_full_name $pin]] 1]
        set leaf_late [lmap register $leaf_registers {lindex [dict get $late_by_pin [get_full_name $register]] 1}]
        set offset [expr {$late - [mean $leaf_late]}]
        puts [format "sram gate: %s/clk behind %s (%s), clock from %s, depth %d; arrival %.1f ps, %d registers on its %d sibling leaves %.1f to %.1f ps (depth %s), %+.1f ps from their mean" \
            $macro $gate_name $master $input_name $depth $late [llength $leaf_registers] $leaves \
            [tcl::mathfunc::min {*}$leaf_late] [tcl::mathfunc::max {*}$leaf_late] [join $leaf_depths ,] $offset]
        if {$depth < 0 || $leaf_depths ne [list $depth]} {
            lappend gate_misses "$macro/clk at depth $depth, its sibling leaves' registers at [join $leaf_depths ,]"
            continue
        }
        lappend offsets [expr {abs($offset)}]
        incr gated
    }
    figure sram_gated_pins $gated
    if {[llength $offsets] > 0} {
        figure sram_gate_offset_max_ps [tcl::mathfunc::max {*}$offsets]
    }
    if {[llength $gate_misses] > 0} {
        foreach miss $gate_misses {
            puts "sram gate miss: $miss"
        }
        lappend missed "[llength $gate_misses] of 16 SRAM clock pins not behind their own gate at leaf depth"
    }
}

if {$insertion_max > $insertion_limit} {
    lappend missed [format "insertion %.1f ps over %s ps" $insertion_max $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend missed [format "skew %.1f ps over %s ps" $skew $skew_limit]
}
if {$port_spread > $port_limit} {
    lappend missed [format "port registers %.1f ps from their mean, over %s ps" $port_spread $port_limit]
}
if {[llength $missed] > 0} {
    error "clock report: $mode $corner misses: [join $missed {; }]"
}
puts "clock report: $mode $corner meets insertion $insertion_limit ps, skew $skew_limit ps, port spread $port_limit ps"
if {$sram_gates_checked} {
    puts "clock report: $mode $corner has each of the 16 SRAM clock pins behind its own gate at leaf depth"
}
