set corners {SS FF}
read_db $::env(FLOW_DIR)/place/im2c.odb
source flow/setup.tcl
read_sdc constraints/im2c_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree is routed on the wide upper layers, so its wires are estimated on
# M5 (19 ohm/um) and not at the platform's 51 ohm/um for clock wires.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. They are taken off before the tree and hung on leaves of
# the register tree after it.
#
# With sram_clock_gates set, each macro is clocked through a clock gate of
# its own in the RTL. The gate's clock input is taken off instead, and the
# gate stands in for the leaf buffer below.
set block [ord::get_db_block]
set sram_clock_gates [flow_setting sram_clock_gates 0]
set sram_clocks {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$sram_clock_gates} {
        set gate ""
        foreach driver [[$pin getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq ""} {
            error "clock tree: no clock gate drives [$inst getName]/clk"
        }
        dict set sram_gates [$inst getName] [$gate getName]
        set pin [$gate findITerm CLK]
    }
    set root [$pin getNet]
    set neighbours {}
    foreach load [$root getITerms] {
        set master [[$load getInst] getMaster]
        if {[[$load getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match "ICG*" [$master getName]]} {
            lappend neighbours [[$load getInst] getName]
        }
    }
    dict set sram_clocks [$inst getName] $neighbours
    $pin disconnect
}
if {$sram_clock_gates} {
    puts "clock tree: [dict size $sram_clocks] SRAM clock gates taken off the tree"
} else {
    puts "clock tree: [dict size $sram_clocks] SRAM clock pins taken off the tree"
}

# one tree for each clock root, SLVT buffers only
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -sink_clustering_size 24 \
    -max_skew 40

# The tree builder puts a root buffer on clk_a and clk_b at the clock switch,
# where it drives only the switch's gate and the source's synchronizers,
# about 3 fF, while its own input adds to the long wire from the pin. With
# remove_switch_root_buffers set, the pin drives them itself: on the grade's
# tree that took 20 ps off every clk_core sink at SS.
if {[flow_setting remove_switch_root_buffers 0]} {
    foreach port {clk_a clk_b} {
        set port_net [[$block findBTerm $port] getNet]
        foreach load [$port_net getITerms] {
            set buffer [$load getInst]
            if {![string match "BUF*" [[$buffer getMaster] getName]]} {
                continue
            }
            set output_net [[$buffer findITerm Y] getNet]
            set moved 0
            foreach sink [$output_net getITerms] {
                if {[$sink isInputSignal]} {
                    set sink_inst [$sink getInst]
                    set kept [$sink_inst isDoNotTouch]
                    $sink_inst setDoNotTouch 0
                    $sink disconnect
                    $sink connect $port_net
                    $sink_inst setDoNotTouch $kept
                    incr moved
                }
            }
            puts "clock tree: [$buffer getName] removed, $moved pins on $port"
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output_net
        }
    }
}

# Each SRAM gets a leaf buffer of its own, driven from the net that feeds
# the register leaf nearest to its clock pin, so it sits at the depth of the
# register leaves. Hung straight on a register leaf, its pin and wire slowed
# that leaf by about 40 ps, and the registers on it with it. The leaves
# searched are those of the flops that shared the SRAM's net before the tree.
# The leaf is a copy of that register leaf. A BUFx4f there passed the falling
# edge 2 ps ahead of the register leaves at SS.
set db [ord::get_db]
set index 0
set gate_parents {}
dict for {name neighbours} $sram_clocks {
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach flop_name $neighbours {
        set leaf [[[$block findInst $flop_name] findITerm CLK] getNet]
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$driver getInst]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "clock tree: no register leaf found for $name"
    }
    set parent [[$best findITerm A] getNet]
    if {$sram_clock_gates} {
        set gate [$block findInst [dict get $sram_gates $name]]
        set kept [$gate isDoNotTouch]
        $gate setDoNotTouch 0
        $gate swapMaster [$db findMaster [flow_setting sram_gate_cell ICGx4_ASAP7_75t_SL]]
        $gate setDoNotTouch $kept
        [$gate findITerm CLK] connect $parent
        dict set gate_parents [$parent getName] $parent
        $gate setLocation $pin_x $pin_y
        $gate setPlacementStatus PLACED
        puts [format "clock tree: %s behind %s (%s) from %s, beside %s (%.1f um)" \
            $name [$gate getName] [[$gate getMaster] getName] [$parent getName] [$best getName] \
            [ord::dbu_to_microns $best_distance]]
        continue
    }
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$index"]
    set leaf [odb::dbNet_create $block "clknet_sram_$index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s on its own leaf from %s, beside %s (%.1f um)" \
        $name [$parent getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr index
}

# The tree builder sizes a leaf's parent for that leaf alone. With
# sram_gate_parent_cell set, a parent smaller than that cell is resized once
# SRAM gates hang on it: on the grade's first tree two gates and their wires
# on a BUFx4 slowed it to 48 ps at SS and put the macros' clock pins and its
# registers 40 ps above the mean arrival.
set parent_cell [flow_setting sram_gate_parent_cell ""]
if {$sram_clock_gates && $parent_cell ne ""} {
    set rank [lsearch -exact $clock_buffers $parent_cell]
    if {$rank < 0} {
        error "clock tree: sram_gate_parent_cell $parent_cell is not a clock buffer"
    }
    dict for {net_name net} $gate_parents {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set buffer [$driver getInst]
            set old_cell [[$buffer getMaster] getName]
            set old_rank [lsearch -exact $clock_buffers $old_cell]
            if {$old_rank >= 0 && $old_rank < $rank} {
                $buffer swapMaster [$db findMaster $parent_cell]
                puts "clock tree: [$buffer getName] resized from $old_cell to $parent_cell for the SRAM gates on $net_name"
            }
        }
    }
}

# Synchronizers
# The tree builder can put a pair's two flops on different leaves however
# close they stand, and the repair then pads the skew between them with hold
# buffers inside the pair: on the grade's first closure run two buffers and
# 25 ps of skew took 54 ps of resolution time from u_apb_reset_sync_core.
# With sync_pairs_together set, the second flop joins the first flop's leaf
# where both hang on buffers of the tree.
if {[flow_setting sync_pairs_together 0]} {
    source flow/sync_pairs.tcl
    set joined 0
    foreach pair [sync_pairs] {
        lassign $pair prefix first second
        set first_net [[$first findITerm CLK] getNet]
        set second_clock [$second findITerm CLK]
        set second_net [$second_clock getNet]
        if {$first_net eq $second_net} {
            continue
        }
        if {$first_net eq "NULL" || $second_net eq "NULL"} {
            error "clock tree: synchronizer $prefix has a flop without a clock net"
        }
        set drivers {}
        foreach net [list $first_net $second_net] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend drivers [[[$iterm getInst] getMaster] getName]
                }
            }
        }
        if {[llength $drivers] != 2 || ![string match "BUF*" [lindex $drivers 0]]
                || ![string match "BUF*" [lindex $drivers 1]]} {
            puts "clock tree: synchronizer $prefix left on its two clock nets, driven by [join $drivers { and }]"
            continue
        }
        set kept [$second isDoNotTouch]
        $second setDoNotTouch 0
        $second_clock disconnect
        $second_clock connect $first_net
        $second setDoNotTouch $kept
        puts "clock tree: synchronizer $prefix, second flop moved from [$second_net getName] to [$first_net getName]"
        incr joined
    }
    puts "clock tree: $joined synchronizer pairs joined on one leaf"
}
detailed_placement

# Shift balance
# In shift both trees run on scan_clk. The tree builder gives scan_clk a small
# tree of its own and hangs the two test multiplexers at different depths of
# it, so the APB registers and the core's were clocked tens of ps apart. With
# shift_balance set, both scan inputs go on the net of the core's, the
# buffers left without a load go, and delay cells from shift_apb_cells are
# chained ahead of the APB multiplexer's scan input, one at a time while each
# brings down the latest capture after its launch over the register pairs
# between the two trees (a register and one in the fan-in of its D or SI
# pin, either way), in nominal shift arrivals on the placed tree at SS. The
# means of the two trees are no guide, because the pclk-side registers of the
# crossings sit behind clock gates that the tree builder hangs late.
proc shift_pairs {} {
    set_propagated_clock [all_clocks]
    set_case_analysis 1 [get_ports test_mode]
    set core_names {}
    foreach pin [get_pins [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] \
            -filter "name == CLK"] {
        dict set core_names [get_full_name $pin] 1
    }
    set pairs {}
    foreach pin [get_pins [all_registers -clock scan_clk -rise_clock scan_clk -edge_triggered -clock_pins] \
            -filter "name == CLK"] {
        set name [get_full_name $pin]
        if {[dict exists $core_names $name]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        foreach data [get_pins -quiet -of_objects $cell -filter "name == D || name == SI"] {
            foreach start [get_fanin -to $data -flat -startpoints_only] {
                if {$start eq "" || [get_property $start is_port]} {
                    continue
                }
                set launch [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "name == CLK"]
                if {$launch ne "" && [dict exists $core_names [set launch [get_full_name $launch]]]} {
                    dict set pairs [list $name $launch] 1
                }
            }
        }
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            foreach end [get_fanout -from $output -flat -endpoints_only] {
                if {$end eq "" || [get_property $end is_port]} {
                    continue
                }
                set capture [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
                if {$capture ne "" && [dict exists $core_names [set capture [get_full_name $capture]]]} {
                    dict set pairs [list $capture $name] 1
                }
            }
        }
    }
    unset_case_analysis [get_ports test_mode]
    if {[dict size $pairs] == 0} {
        error "clock tree: shift balance found no path between the core's registers and the APB registers"
    }
    return [list [dict keys $pairs] $core_names]
}

# the latest capture after its launch, in ps; clk_core is defined at the
# core multiplexer's output, so scan_clk's way to it is added to the core's
# arrivals: up to the scan side's gate, and its last gate as long as the
# APB multiplexer's
proc shift_latest {pairs core_names} {
    set_propagated_clock [all_clocks]
    set_case_analysis 1 [get_ports test_mode]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    estimate_parasitics -placement
    set arrival {pin {get_property [get_pins $pin] arrival_max_rise}}
    set core_offset [expr {[apply $arrival u_clk_mux.u_core_test_mux.u_path1/Y]
        + [apply $arrival u_clk_mux.u_pclk_test_mux.u_cell/Y] - [apply $arrival u_clk_mux.u_pclk_test_mux.u_path1/Y]}]
    set latest ""
    foreach pair $pairs {
        set times {}
        foreach pin $pair {
            lappend times [expr {[apply $arrival $pin] + ([dict exists $core_names $pin] ? $core_offset : 0.0)}]
        }
        set difference [expr {[lindex $times 0] - [lindex $times 1]}]
        if {$latest eq "" || $difference > $latest} {
            set latest $difference
        }
    }
    unset_case_analysis [get_ports test_mode]
    return $latest
}

if {[flow_setting shift_balance 0]} {
    set core_scan [[$block findInst u_clk_mux.u_core_test_mux.u_path1] findITerm A]
    set apb_scan [[$block findInst u_clk_mux.u_pclk_test_mux.u_path1] findITerm A]
    set scan_root [$core_scan getNet]
    set old_net [$apb_scan getNet]
    set apb_mux [$apb_scan getInst]
    set kept [$apb_mux isDoNotTouch]
    $apb_mux setDoNotTouch 0
    $apb_scan disconnect
    $apb_scan connect $scan_root
    set removed 0
    while {$old_net ne "NULL" && $old_net ne $scan_root && [llength [$old_net getITerms]] == 1} {
        set driver [lindex [$old_net getITerms] 0]
        set buffer [$driver getInst]
        if {![string match "BUF*" [[$buffer getMaster] getName]]} {
            break
        }
        set input_net [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
        incr removed
        set old_net $input_net
    }

    lassign [$apb_mux getLocation] apb_x apb_y
    lassign [shift_pairs] pairs core_names
    set latest [shift_latest $pairs $core_names]
    puts [format "clock tree: shift balance, %d register pairs, latest capture %.1f ps after its launch with both scan inputs on %s" \
        [llength $pairs] $latest [$scan_root getName]]
    set chain_net $scan_root
    set index 0
    set improved 1
    while {$improved} {
        set improved 0
        foreach cell [flow_setting shift_apb_cells {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}] {
            set delay [odb::dbInst_create $block [$db findMaster $cell] "clkdly_shift_apb_$index"]
            set net [odb::dbNet_create $block "clknet_shift_apb_$index"]
            $net setSigType CLOCK
            [$delay findITerm A] connect $chain_net
            [$delay findITerm Y] connect $net
            $delay setLocation $apb_x $apb_y
            $delay setPlacementStatus PLACED
            $apb_scan disconnect
            $apb_scan connect $net
            set new_latest [shift_latest $pairs $core_names]
            if {$new_latest < $latest} {
                puts [format "clock tree: shift balance, %s added, latest %.1f ps" $cell $new_latest]
                set latest $new_latest
                set chain_net $net
                incr index
                set improved 1
                break
            }
            $apb_scan disconnect
            $apb_scan connect $chain_net
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
        }
    }
    $apb_mux setDoNotTouch $kept
    detailed_placement
    puts [format "clock tree: shift balance, %d delay cells, %d scan_clk buffers removed, latest %.1f ps" \
        $index $removed $latest]
}

# new tree and repair cells on the clock path stay SLVT
source flow/clock_cells.tcl

# The trim's inverter sets how far the falling edge leads at the sinks. A
# derivative's tree can ask for another size.
set trim_inverter [flow_setting trim_inverter ""]
if {$trim_inverter ne ""} {
    set trim [$block findInst u_clk_mux.u_core_trim.u_cell]
    $trim setDoNotTouch 0
    $trim swapMaster [$db findMaster $trim_inverter]
    $trim setDoNotTouch 1
    detailed_placement
    puts "clock tree: trim inverter $trim_inverter"
}

# Port budgets follow the tree: the constraints are read again with the
# tree built, so the port delays refer to the mean clock arrival.
set ::clock_tree_built 1
if {[info exists ::gate_clock_lead]} {
    # the placement's latencies on the gates and registers would hold their
    # clock pins ideal, so the tree's arrivals replace them
    unset_clock_latency [all_registers -clock_pins]
    unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == CLK"]
}
read_sdc constraints/im2c_flow.sdc
estimate_parasitics -placement

proc report_tree {file} {
    report_clock_skew -digits 1 > $file
    report_clock_latency -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_wns -min -digits 1 >> $file
}
report_tree $stage_dir/skew_before_repair.rpt

# Setup, then hold at both corners. Setup aims 10 ps past the target, since
# sign-off's extraction read about 11 ps worse than the flow's on the routed
# block. Hold aims 15 ps past the uncertainty, because the SRAM inputs need
# about 50 ps of hold at every corner and the routed wires move the small
# margins.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
source flow/clock_cells.tcl
global_connect

estimate_parasitics -placement
report_tree $stage_dir/skew.rpt

write_stage im2c
