# openroad passes a script no arguments, so the inputs come from the
# environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# the platform of the flow, from PLATFORM_DIR or else FLOW_HOME
set platform [setting PLATFORM_DIR ""]
if {$platform eq "" && [setting FLOW_HOME ""] ne ""} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
if {$platform eq ""} {
    error "neither PLATFORM_DIR nor FLOW_HOME is set, so the ASAP7 platform is unknown"
}
set netlist [setting CHECK_NETLIST ""]
set def_file [setting CHECK_DEF build/flow/place/im2c.def]
set top [setting CHECK_TOP im2c]
set cap [setting CHECK_SLVT_CAP 32]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_256x32.lef \
    $platform/lef/fakeram_256x64.lef]
set clock_ports {clk_a clk_b pclk scan_clk}

set passed 0
set failed 0

proc pass {item {detail ""}} {
    incr ::passed
    puts [expr {$detail eq "" ? "PASS $item" : "PASS $item: $detail"}]
}

proc fail {item why} {
    incr ::failed
    puts "FAIL $item: $why"
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

proc summary {} {
    puts "SUMMARY check_slvt: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 ? 1 : 0}]
}

proc item {name body} {
    if {[catch {uplevel 1 $body} message]} {
        fail $name "could not run: $message"
    }
}

proc run_openroad {script} {
    set status 0
    if {[catch {exec [setting CHECK_OPENROAD openroad] -threads 1 -exit -no_init $script 2>@1} output options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
    }
    list $status $output
}

proc item_line {output item} {
    foreach line [split $output "\n"] {
        if {[regexp "^(PASS|FAIL) ${item}(:|\$)" $line]} {
            return $line
        }
    }
    return ""
}

# negative run: the cap lowered under the measured share, one clock cell
# of the switch turned back to RVT, and a missing input
proc selftest {} {
    global def_file
    set work [setting CHECK_WORK build/checks/selftest]
    file mkdir $work
    set ::env(CHECK_MODE) check
    set ::env(CHECK_DEF) $def_file
    unset -nocomplain ::env(CHECK_NETLIST)

    lassign [run_openroad [info script]] good_status good_output
    puts "good input: check_slvt exit $good_status"
    if {![regexp {FIGURE slvt_share_pct ([0-9.]+)} $good_output -> share]} {
        fail selftest_good "no slvt_share_pct figure from the good input"
        summary
    }
    set cases [list \
        cap_lowered [format %.1f [expr {$share / 2.0}]] slvt_share "above the cap" \
        clock_cell_rvt 32 clock_path_slvt "u_clk_mux.u_gate_a.u_cell" \
        missing_def 32 read "cannot read"]

    foreach {name cap item text} $cases {
        set ::env(CHECK_DEF) $def_file
        set ::env(CHECK_SLVT_CAP) $cap
        if {$name eq "missing_def"} {
            set ::env(CHECK_DEF) $work/no_such_file.def
        } elseif {$name eq "clock_cell_rvt"} {
            set ::env(CHECK_FAULT) $name
            set ::env(CHECK_GOOD_DEF) $def_file
            set ::env(CHECK_BAD_DEF) $work/$name.def
            lassign [run_openroad tests/cases/layout_faults.tcl] status output
            if {$status != 0} {
                fail selftest_$name "the fault could not be applied: [lindex [split [string trim $output] \n] end]"
                continue
            }
            set ::env(CHECK_DEF) $work/$name.def
        }
        lassign [run_openroad [info script]] status output
        set line [item_line $output $item]
        set good_line [item_line $good_output $item]
        set caught [expr {$status != 0 && [string match "FAIL*" $line] && [string first $text $line] >= 0}]
        set fresh [expr {![string match "FAIL*" $good_line] || [string first $text $good_line] < 0}]
        if {$caught && $fresh} {
            pass selftest_$name $line
        } elseif {$caught} {
            fail selftest_$name "the good input gives the same line, so the fault is not shown: $good_line"
        } else {
            fail selftest_$name "expected FAIL $item with '$text', got exit $status and '$line'"
        }
        file delete -force $work/$name.def
    }
    puts "SUMMARY check_slvt selftest: $::passed cases as expected, $::failed not"
    exit [expr {$::failed > 0 ? 1 : 0}]
}

if {[setting CHECK_MODE check] eq "selftest"} {
    selftest
}

# inputs
foreach message {{ODB 127} {ODB 128} {ODB 130} {ODB 131} {ODB 132} {ODB 133} {ODB 134} {ODB 227} {ODB 394} {ORD 2011}} {
    suppress_message {*}$message
}
set design [expr {$netlist ne "" ? $netlist : $def_file}]
foreach path [concat $lef_files [list $design]] {
    if {![file readable $path]} {
        fail read "cannot read $path"
        summary
    }
}
if {![string is double -strict $cap]} {
    fail read "cap '$cap' is not a number"
    summary
}
if {[catch {
    foreach lef $lef_files {
        read_lef $lef
    }
    if {$netlist ne ""} {
        read_verilog $netlist
        link_design $top
    } else {
        read_def $def_file
    }
} message]} {
    fail read "$design: $message"
    summary
}
set block [ord::get_db_block]
pass read "$design, [llength [$block getInsts]] instances"

# share of the instances that carry logic: fill, decap, tap and end cap
# cells are left out of both counts, since the routed design holds several
# times more fill cells than logic and they would hide the share
proc physical_only {master} {
    set type [$master getType]
    expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "ENDCAP*" $type]}
}

item slvt_share {
    set counts {R 0 L 0 SL 0 other 0}
    set physical 0
    set physical_slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set flavour other
        regexp {_(R|L|SL)$} [$master getName] -> flavour
        if {[physical_only $master]} {
            incr physical
            if {$flavour eq "SL"} {
                incr physical_slvt
            }
            continue
        }
        dict incr counts $flavour
    }
    set all [llength [$block getInsts]]
    set instances [expr {$all - $physical}]
    if {$instances == 0} {
        error "no instance in $design"
    }
    set slvt [dict get $counts SL]
    set share [expr {100.0 * $slvt / $instances}]
    set all_share [expr {100.0 * ($slvt + $physical_slvt) / $all}]
    figure instances $instances
    dict for {flavour count} $counts {
        figure instances_$flavour $count
    }
    figure physical_only_cells $physical
    figure slvt_share_pct [format %.2f $share]
    figure slvt_share_with_physical_cells_pct [format %.2f $all_share]
    set detail [format "%d of %d instances SLVT, %.2f%% against the cap of %s%% (fill, decap and tap cells left out, %.2f%% with them)" \
        $slvt $instances $share $cap $all_share]
    if {$share > $cap} {
        fail slvt_share "$detail, above the cap"
    } else {
        pass slvt_share $detail
    }
}

# clock path: every cell between a clock port and the registers and SRAMs,
# through the switch, buffers, inverters and clock gates (clock input only)
proc is_endpoint {master} {
    expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]}
}

item clock_path_slvt {
    set queue {}
    foreach name $clock_ports {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $name missing or unconnected"
        }
        lappend queue [$bterm getNet]
    }
    set seen_nets {}
    set cells {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen_nets [$net getName]]} continue
        dict set seen_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_endpoint $master]} continue
            if {[string match "ICG*" [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set cells [$inst getName] [$master getName]
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set others {}
    dict for {name master_name} $cells {
        if {![string match "*_SL" $master_name]} {
            lappend others "$name ($master_name)"
        }
    }
    set count [dict size $cells]
    figure clock_path_cells $count
    if {$count == 0} {
        error "no cell found on the clock path"
    }
    set share [expr {100.0 * ($count - [llength $others]) / $count}]
    figure clock_path_slvt_pct [format %.1f $share]
    if {[llength $others] > 0} {
        set head [join [lrange $others 0 4] ", "]
        if {[llength $others] > 5} {
            append head ", ..."
        }
        fail clock_path_slvt [format "%d of %d clock path cells are not SLVT (%.1f%% SLVT): %s" \
            [llength $others] $count $share $head]
    } else {
        pass clock_path_slvt "all $count clock path cells SLVT"
    }
}

summary
