# ECO 1.1 on the released routed database: the copied cones of the changed
# registers, the new flops and clock gates on the scan chains and clock
# leaves, each signal port's buffer beside its pin, repair of the changed and
# moved nets, and an incremental route.
set corners {SS FF}
read_db $::env(ECO_START)/im2c.odb
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set eco_nets {}
set eco_cells {}
set report [open $stage_dir/eco.rpt w]

proc note {text} {
    global report
    puts $text
    puts $report $text
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mark_net {net} {
    global eco_nets
    dict set eco_nets [$net getName] $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the released database"
    }
    return $inst
}

# released state, for the counts of the record
set released_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "FILLER*" [$master getName]]} continue
    dict set released_cells [$inst getName] [list [$master getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# the edit
set records {cell {} register {} gate {} endpoint {} twins {}}
set edit [open $::env(ECO_EDIT)]
foreach line [split [read $edit] "\n"] {
    if {$line eq ""} continue
    dict lappend records [lindex $line 0] [lrange $line 1 end]
}
close $edit

# a tie cell of its own for each constant pin
set tie_count 0
proc tie_net {value} {
    global block db tie_count eco_cells
    set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set inst [odb::dbInst_create $block $master "eco_tie_$tie_count"]
    set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
    incr tie_count
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    dict set eco_cells [$inst getName] $inst
    mark_net $net
    return $net
}

# new flops are created first, as their outputs feed the cones
set new_flops {}
foreach record [dict get $records register] {
    lassign $record name instance master
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
        error "eco: new register $name maps to $master, which has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}] $instance]
    dict set new_flops $name $flop
    dict set eco_cells $instance $flop
}

# new clock gates, SLVT like the released clock path, test enable on scan_en
set new_gates {}
foreach record [dict get $records gate] {
    lassign $record key instance master
    regsub {_(R|L)$} $master _SL master
    set gate [odb::dbInst_create $block [$db findMaster $master] "eco_gate_[dict size $new_gates]"]
    dict set new_gates $key $gate
    dict set eco_cells [$gate getName] $gate
}

set new_nets {}
proc resolve {reference} {
    global block new_nets new_flops
    if {[dict exists $reference new_net]} {
        set name [dict get $reference new_net]
        if {![dict exists $new_nets $name]} {
            set net [odb::dbNet_create $block $name]
            dict set new_nets $name $net
            mark_net $net
        }
        return [dict get $new_nets $name]
    }
    if {[dict exists $reference const]} {
        return [tie_net [dict get $reference const]]
    }
    if {[dict exists $reference port]} {
        # an input port reaches the logic through its buffer
        set port [$block findBTerm [dict get $reference port]]
        set net [$port getNet]
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            error "eco: port [$port getName] has [llength $loads] loads, not one buffer"
        }
        set output [[[lindex $loads 0] getInst] findITerm Y]
        return [$output getNet]
    }
    if {[dict exists $reference new_register]} {
        set iterm [[dict get $new_flops [dict get $reference new_register]] findITerm [dict get $reference pin]]
    } elseif {[dict exists $reference register]} {
        set iterm [[find_inst [dict get $reference register]] findITerm [dict get $reference pin]]
    } else {
        set iterm [[find_inst [dict get $reference instance]] findITerm [dict get $reference pin]]
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_out_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
        mark_net $net
    }
    return $net
}

# copied cones
foreach record [dict get $records cell] {
    lassign $record name master source pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    dict set eco_cells $name $inst
}
foreach record [dict get $records cell] {
    lassign $record name master source pins
    set inst [dict get $eco_cells $name]
    foreach {pin reference} $pins {
        set net [resolve $reference]
        [$inst findITerm $pin] connect $net
        mark_net $net
    }
}

# data endpoints: the register, gate, SRAM or output buffer pin takes its new cone
set clock_endpoints {}
foreach record [dict get $records endpoint] {
    lassign $record kind name layout pin type reference
    if {$type eq "clock"} {
        lappend clock_endpoints $record
        continue
    }
    if {$kind eq "register" && $layout eq ""} {
        set iterm [[dict get $new_flops $name] findITerm $pin]
    } elseif {$kind eq "gate" && $layout eq ""} {
        if {$pin eq "SE"} continue
        set iterm [[dict get $new_gates $name] findITerm $pin]
    } elseif {$kind eq "port"} {
        set port [$block findBTerm $name]
        set driver ""
        foreach candidate [[$port getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        set iterm [$driver findITerm A]
    } else {
        if {$kind eq "gate" && $pin eq "SE"} continue
        set iterm [[find_inst $layout] findITerm $pin]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        mark_net $old
    }
    set net [resolve $reference]
    $iterm connect $net
    mark_net $net
}

# first places: each new cell at the middle of the placed cells that it reaches
proc place_near {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [location $neighbour] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        return 0
    }
    set x [expr {int(([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {int(([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return 1
}
for {set round 0} {$round < 4} {incr round} {
    dict for {name inst} $eco_cells {
        place_near $inst
    }
}
dict for {name inst} $eco_cells {
    if {![$inst isPlaced]} {
        error "eco: $name reaches no placed cell"
    }
}

# scan_en reaches the new flops and gates from the branch of its buffer tree
# that serves their nearest scan flop
proc nearest_scan_flop {inst} {
    global block eco_cells
    lassign [location $inst] x y
    set best ""
    set best_distance 0
    foreach other [$block getInsts] {
        if {![string match "SDFH*" [[$other getMaster] getName]] || [dict exists $eco_cells [$other getName]]} continue
        lassign [location $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}
foreach inst [concat [dict values $new_flops] [dict values $new_gates]] {
    set net [[[nearest_scan_flop $inst] findITerm SE] getNet]
    [$inst findITerm SE] connect $net
    mark_net $net
}

# twins: registers that keep their clock, by clock source
set twins {}
foreach record [dict get $records twins] {
    lassign $record key names
    dict set twins $key $names
}
proc nearest_twin {key inst} {
    global twins
    if {![dict exists $twins $key]} {
        error "eco: no register of the layout shares clock $key"
    }
    lassign [location $inst] x y
    set best ""
    set best_distance 0
    foreach name [dict get $twins $key] {
        set twin [find_inst $name]
        if {![string match "SDFH*" [[$twin getMaster] getName]]} continue
        lassign [location $twin] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $twin
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no scan register of the layout shares clock $key"
    }
    return $best
}

# clocks: a new gate takes the place of the nearest leaf buffer of its source,
# from that buffer's input net, so its registers sit at leaf depth; a register
# hangs on the leaf of its nearest twin, or on its new gate
set gated_flops {}
foreach record $clock_endpoints {
    lassign $record kind name layout pin type reference
    set id [dict get $reference id]
    if {$kind eq "register" && [string match "new_gate:*" $id]} {
        set flop [expr {$layout eq "" ? [dict get $new_flops $name] : [find_inst $layout]}]
        dict lappend gated_flops [dict get $reference key] $flop
    }
}
dict for {key flops} $gated_flops {
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [location $flop] x y
        lappend xs $x
        lappend ys $y
    }
    set gate [dict get $new_gates $key]
    $gate setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
foreach record $clock_endpoints {
    lassign $record kind name layout pin type reference
    if {$kind eq "gate"} {
        set gate [dict get $new_gates $name]
        set twin [nearest_twin [dict get $reference id] $gate]
        set leaf [[$twin findITerm CLK] getNet]
        set leaf_driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_driver [$iterm getInst]
            }
        }
        set source [[$leaf_driver findITerm A] getNet]
        [$gate findITerm CLK] connect $source
        mark_net $source
        note [format "eco clock: gate %s (%s) on %s beside leaf buffer %s" [$gate getName] $name [$source getName] [$leaf_driver getName]]
        continue
    }
    if {$kind ne "register"} {
        error "eco: clock change of $kind $name is not handled"
    }
    set flop [expr {$layout eq "" ? [dict get $new_flops $name] : [find_inst $layout]}]
    set clock_pin [$flop findITerm CLK]
    foreach data_pin {D SI QN} {
        set net [[$flop findITerm $data_pin] getNet]
        if {$net ne "NULL"} {
            mark_net $net
        }
    }
    set old [$clock_pin getNet]
    if {$old ne "NULL"} {
        $clock_pin disconnect
        mark_net $old
    }
    set id [dict get $reference id]
    if {[string match "new_gate:*" $id]} {
        set gate [dict get $new_gates [dict get $reference key]]
        set output [$gate findITerm GCLK]
        if {[$output getNet] eq "NULL"} {
            set gclk [odb::dbNet_create $block "[$gate getName]_gclk"]
            $gclk setSigType CLOCK
            $output connect $gclk
        }
        $clock_pin connect [$output getNet]
    } else {
        set twin [nearest_twin $id $flop]
        $clock_pin connect [[$twin findITerm CLK] getNet]
    }
    mark_net [$clock_pin getNet]
}

# every new flop on a scan chain of its clock, after its nearest scan neighbour
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        if {[string match "u_clk_mux.*" [$driver getName]]} {
            return [$driver getName]
        }
        set input [expr {[string match "ICG*" [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    error "eco: no clock root for [$inst getName]"
}

# The scan path from a net leads through buffers and inverters (repair's
# hold buffers among them) to exactly one scan input or scan_out port.
proc scan_sinks {net} {
    set sinks {}
    set pending [list $net 0]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current depth]
        foreach bterm [$current getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match "SDFH*" $master]} {
                lappend sinks [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 8} {
                lappend pending [[$inst findITerm Y] getNet] [expr {$depth + 1}]
            }
        }
    }
    return $sinks
}

set stitches {}
dict for {name flop} $new_flops {
    set domain [clock_root $flop]
    lassign [location $flop] x y
    set best ""
    set best_distance 0
    foreach inst [$block getInsts] {
        if {![string match "SDFH*" [[$inst getMaster] getName]] || [dict exists $eco_cells [$inst getName]]} continue
        if {[string match "*stage*" [$inst getName]]} continue
        lassign [location $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[clock_root $inst] ne $domain} continue
        set sinks [scan_sinks [[$inst findITerm QN] getNet]]
        if {[llength $sinks] != 1 || [lindex $sinks 0 0] ne "flop"} continue
        set best $inst
        set best_distance $distance
    }
    if {$best eq ""} {
        error "eco: no scan neighbour for $name"
    }
    # the new flop goes in front of the successor's scan input, behind any
    # buffers that repair put on that scan path
    set successor [lindex [scan_sinks [[$best findITerm QN] getNet]] 0 1]
    set successor_input [$successor findITerm SI]
    set chain_net [$successor_input getNet]
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_out"]
    }
    set flop_out [$output getNet]
    $successor_input disconnect
    $successor_input connect $flop_out
    [$flop findITerm SI] connect $chain_net
    mark_net $chain_net
    mark_net $flop_out
    lappend stitches [list $name [$flop getName] [$best getName] $domain]
}

# dead gates: cells whose outputs reach nothing, until none is left
set removed {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] && ![string match "ICG*" [$master getName]]} continue
        if {[string match "TAPCELL*" [$master getName]] || [$inst isDoNotTouch]} continue
        set outputs 0
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set used 1
            }
        }
        if {$outputs == 0 || $used} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                mark_net $net
            }
        }
        lappend removed [$inst getName]
        dict unset eco_cells [$inst getName]
        odb::dbInst_destroy $inst
        set sweeping 1
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
        dict unset eco_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
note "eco edit: [dict size $eco_cells] cells added, [llength $removed] removed, [dict size $new_flops] flops and [dict size $new_gates] clock gates new"

# each signal port's buffer beside its pin
set clock_ports {clk_a clk_b pclk scan_clk}
set core [$block getCoreArea]
set port_buffers {}
set unread {}
set shared {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {[$net getITerms] eq ""} {
        lappend unread [$bterm getName]
        continue
    }
    set buffer ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match "BUF*" [[$inst getMaster] getName]]} {
            set buffer $inst
        }
    }
    if {$buffer eq "" || [llength [$net getITerms]] != 1} {
        lappend shared [$bterm getName]
        continue
    }
    set box [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    dict set port_buffers [$buffer getName] [list [$bterm getName] [$buffer getLocation]]
    $buffer setLocation $x $y
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            mark_net [$iterm getNet]
        }
    }
}
note "eco ports: [dict size $port_buffers] port buffers moved beside their pins, [llength $unread] unread inputs without one ([join $unread { }]), [llength $shared] with other loads than one buffer left in place ([join $shared { }])"

# Only new and moved cells may move: every other placed cell is locked
# while they are legalized, and placed again after.
proc legalize {} {
    global block eco_cells port_buffers
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $eco_cells $name] || [dict exists $port_buffers $name]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
legalize

# moved distances of the port buffers
set distances {}
dict for {name record} $port_buffers {
    lassign $record port old
    set inst [find_inst $name]
    set box [[$block findBTerm $port] getBBox]
    lassign [location $inst] x y
    lappend distances [list [ord::dbu_to_microns [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]] $port $name]
}
set distances [lsort -real -index 0 -decreasing $distances]
note [format "eco ports: largest buffer distance from its pin %.2f um (%s), median %.2f um" \
    [lindex $distances 0 0] [lindex $distances 0 1] [lindex $distances [expr {[llength $distances] / 2}] 0]]

# Repair touches only the changed and moved nets and the new cells: every
# other net and cell is held while it runs. The released margins apply.
set held {}
proc hold_unchanged {} {
    global block eco_nets eco_cells port_buffers held
    set held {}
    foreach net [$block getNets] {
        if {[dict exists $eco_nets [$net getName]] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $eco_cells $name] || [dict exists $port_buffers $name] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
proc release_unchanged {} {
    global held
    foreach object $held {
        $object setDoNotTouch 0
    }
    set held {}
}

# repair's new and resized cells join the edit under names of their own
set repair_count 0
set resized {}
proc snapshot {} {
    global block
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}
proc adopt_repairs {before prefix} {
    global block eco_cells eco_nets repair_count resized released_cells
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            set new_name "${prefix}_$repair_count"
            incr repair_count
            $inst rename $new_name
            dict set eco_cells $new_name $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    mark_net [$iterm getNet]
                }
            }
            incr added
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName] && [dict exists $released_cells $name]} {
            dict set resized $name [[$inst getMaster] getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    mark_net [$iterm getNet]
                }
            }
        }
    }
    return $added
}

proc repair_round {setup_margin hold_margin} {
    hold_unchanged
    set before [snapshot]
    repair_design
    set design [adopt_repairs $before eco_repair]
    set before [snapshot]
    repair_timing -setup -setup_margin $setup_margin
    set setup [adopt_repairs $before eco_repair]
    set before [snapshot]
    repair_timing -hold -hold_margin $hold_margin
    set hold [adopt_repairs $before eco_hold]
    release_unchanged
    note "eco repair: $design design, $setup setup and $hold hold cells added"
}

# new clock gates and any cell that repair put on the clock path are SLVT,
# and the switch cells stay as sized
source flow/clock_cells.tcl

estimate_parasitics -placement
repair_round 10 15
legalize
source flow/clock_cells.tcl
global_connect
global_route -end_incremental -congestion_report_file $stage_dir/congestion_eco.rpt

# the changed and moved nets are routed again
proc reroute_changed {} {
    global eco_nets block
    set count 0
    dict for {name net} $eco_nets {
        if {[$block findNet $name] eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}
note "eco route: [reroute_changed] changed nets without their released wires"
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage_dir/route_drc.rpt \
    -droute_end_iter 64 -verbose 1

# repair again on extracted wires, since the moved buffers drive longer wires
# and the copied cones lack the released hold buffers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set before_repair [dict size $eco_cells]
global_route -start_incremental
repair_round 12 10
legalize
source flow/clock_cells.tcl
global_connect
global_route -end_incremental
if {[dict size $eco_cells] > $before_repair || [dict size $resized] > 0} {
    note "eco route: [reroute_changed] changed nets routed again after the routed repair"
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $stage_dir/route_drc_repair.rpt \
        -droute_end_iter 64 -verbose 1
}

# The kit's technology LEF states no antenna rules, so the check finds
# nothing to repair; it still runs, and a violation stops the stage.
set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antenna_violations > 0} {
    error "eco: $antenna_violations antenna violations, see $stage_dir/antenna.rpt"
}

filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
detailed_route -check_only -output_drc $stage_dir/drc.rpt

# the stitch record: each chain's length from its ports, and each new flop
set stitch [open $stage_dir/stitch.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            error "eco: chain $chain after $length flops reaches [llength $sinks] scan inputs or ports"
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                error "eco: chain $chain ends on $object"
            }
            break
        }
        incr length
        if {$length > 10000} {
            error "eco: chain $chain does not end"
        }
        set net [[$object findITerm QN] getNet]
    }
    puts $stitch [format "chain %d %d" $chain $length]
}
foreach record $stitches {
    lassign $record name instance neighbour domain
    puts $stitch [format "flop %s after %s on %s" $instance $neighbour $domain]
}
close $stitch

# what the edit changed, against the released database
set counts {added 0 removed 0 resized 0 moved 0}
set present {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "FILLER*" $master]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $released_cells $name]} {
        dict incr counts added
        continue
    }
    lassign [dict get $released_cells $name] old_master old_location
    if {$old_master ne $master} {
        dict incr counts resized
    }
    if {$old_location ne [$inst getLocation]} {
        dict incr counts moved
    }
}
dict for {name record} $released_cells {
    if {![dict exists $present $name]} {
        dict incr counts removed
    }
}
note [format "eco cells: %d added, %d removed, %d resized, %d moved; %d nets routed again" \
    [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] [dict size $eco_nets]]
set lists [open $stage_dir/eco_cells.txt w]
foreach name [lsort [dict keys $eco_cells]] {
    puts $lists "added $name"
}
foreach name [lsort $removed] {
    puts $lists "removed $name"
}
dict for {name master} $resized {
    puts $lists "resized $name $master"
}
dict for {name record} $port_buffers {
    puts $lists "moved $name [lindex $record 0]"
}
close $lists
close $report

write_stage im2c
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R TAPCELL_ASAP7_75t_R} $stage_dir/im2c.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/im2c.spef

# figures of the layout, as the final stage gives them
set counts {cells 0 slvt 0 fill 0 taps 0 macros 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match "FILLER*" $name]} {
        dict incr counts fill
    } elseif {[string match "TAPCELL*" $name]} {
        dict incr counts taps
        set cell_area [expr {$cell_area + $area}]
    } else {
        dict incr counts cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match "*_SL" $name]} {
            dict incr counts slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set instances [expr {[dict get $counts cells] + [dict get $counts macros]}]
set figures [open $stage_dir/final.rpt w]
puts $figures [format "instances %d (%d cells, %d SRAMs), %d taps, %d fillers" $instances \
    [dict get $counts cells] [dict get $counts macros] [dict get $counts taps] [dict get $counts fill]]
puts $figures [format "cell area %.0f um2 with taps, SRAMs %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $figures [format "SLVT %d of %d instances, %.1f%%" [dict get $counts slvt] $instances \
    [expr {100.0 * [dict get $counts slvt] / $instances}]]
close $figures
