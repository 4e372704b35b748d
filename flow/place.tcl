set platform $::env(PLATFORM_DIR)
read_db $::env(FLOW_DIR)/floorplan/im2c.odb
source flow/setup.tcl
read_sdc constraints/im2c_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# The clock switch is the root of every tree. Left to the placer, it follows
# its small nets, and once the APB registers sat behind a gate of their own
# the pclk test multiplexer drew it 50 um north of the die's centre, which cost
# the core tree 65 ps. With clock_switch_at set, the cells of its clock path
# are held there through global placement.
set switch_at [flow_setting clock_switch_at {}]
set switch_cells {}
if {$switch_at ne ""} {
    set block [ord::get_db_block]
    lassign $switch_at switch_x switch_y
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match "u_clk_mux.*" [$inst getName]]
                && (![$master isSequential] || [string match "ICG*" [$master getName]])} {
            $inst setLocation [ord::microns_to_dbu $switch_x] [ord::microns_to_dbu $switch_y]
            $inst setPlacementStatus FIRM
            lappend switch_cells $inst
        }
    }
    puts "placement: [llength $switch_cells] clock switch cells held at $switch_x $switch_y um"
}

# first placement, then the chains by location
global_placement -timing_driven -routability_driven -density [flow_setting placement_density 0.62]
foreach inst $switch_cells {
    $inst setPlacementStatus PLACED
}

# Synchronizers
# The timing-driven placer follows a synchronizer's second flop towards its
# loads, and on the grade's first trial it put one pair 51 um apart, about
# 120 ps of resolution time at 678.2 ps. With sync_pairs_together set, the
# two flops and the inverter between them go to the midpoint of the pair
# here, and legalization puts them side by side.
source flow/sync_pairs.tcl

if {[flow_setting sync_pairs_together 0]} {
    set sync_list [sync_pairs]
    foreach pair $sync_list {
        lassign $pair prefix first second between
        lassign [$first getLocation] x1 y1
        lassign [$second getLocation] x2 y2
        set x [expr {($x1 + $x2) / 2}]
        set y [expr {($y1 + $y2) / 2}]
        foreach inst [concat [list $first $second] $between] {
            $inst setLocation $x $y
        }
    }
    puts "placement: [llength $sync_list] synchronizer pairs moved to their midpoints"
}
source flow/scan_stitch.tcl

# a buffer at every port that switches, as the block's pins need
buffer_ports -inputs -outputs

# The port nets keep that buffer as their only load. Repair after the tree
# rebuilds logic cones and otherwise hangs gates straight on an input pin.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni {clk_a clk_b pclk scan_clk}} {
        [$bterm getNet] setDoNotTouch 1
    }
}

if {[flow_setting port_buffers_at_pins 0]} {
    source flow/port_buffers.tcl
}

estimate_parasitics -placement
repair_design
if {[flow_setting place_setup_repair 0]} {
    repair_timing -setup
}
detailed_placement
check_placement
if {[flow_setting sync_pairs_together 0]} {
    foreach pair $sync_list {
        lassign $pair prefix first second
        puts [format "placement: synchronizer %s, flops %.2f um apart" $prefix [pair_distance $first $second]]
    }
}

# supply pins of the buffers and resized cells that repair added
global_connect

write_stage im2c
