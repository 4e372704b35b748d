# Register bits behind a clock gate on a layout's DEF: each flop's clock pin
# is traced back through the tree's buffers and inverters to the first other
# driver. The clock switch's two gates feed every register, so a trace that
# ends on them, or on any cell of the switch, counts as ungated.
set platform $::env(PLATFORM_DIR)
set def $::env(DEF)
if {![file isfile $def]} {
    error "gated registers: $def not found"
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $def

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

set gated 0
set ungated 0
set gates {}
set untraced {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    set sink [$inst findITerm CLK]
    set driver [driver_of $sink]
    set steps 0
    while {$driver ne "" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]] && $steps < 64} {
        set sink [[$driver getInst] findITerm A]
        set driver [driver_of $sink]
        incr steps
    }
    if {$driver eq ""} {
        # the clock switch's own flops take clk_a and clk_b from the pins
        set net [$sink getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            lappend untraced [$inst getName]
        } else {
            incr ungated
        }
        continue
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]] && ![string match u_clk_mux.* [$source getName]]} {
        incr gated
        dict incr gates [$source getName]
    } else {
        incr ungated
    }
}
if {[llength $untraced] > 0} {
    error "gated registers: [llength $untraced] clock pins without a driver, such as [lrange $untraced 0 4]"
}
set total [expr {$gated + $ungated}]
if {$total == 0} {
    error "gated registers: no flop found in $def"
}
puts [format "FIGURE gated_registers %d of %d (%.1f%%) behind %d gates" $gated $total \
    [expr {100.0 * $gated / $total}] [dict size $gates]]
