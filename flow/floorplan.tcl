set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
source flow/setup.tcl

read_verilog $flow_dir/synth/im2c.v
link_design im2c
read_sdc constraints/im2c_flow.sdc
source $platform/setRC.tcl

# outline
# The core holds the measured cell area, scan flops and taps included, with the
# SRAMs at 53% utilization, 1.4 times as wide as high. The physical design
# document derives these figures.
set core_width 214.92
set core_height 153.63
set core_margin 2.16
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/macros.tcl
source flow/pins.tcl

# taps within reach of every cell, none in the thin rows beside the SRAMs
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/power.tcl
source flow/scan_swap.tcl
source flow/clock_cells.tcl

# utilization as the plan counts it: cells, taps and SRAMs over the core
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report [format "cells and taps %.0f um2, SRAMs %.0f um2, utilization %.1f%%" $cell_area $macro_area $utilization]
puts $report [format "instances %d" [llength [$block getInsts]]]
close $report
puts [format "floorplan: utilization %.1f%%" $utilization]

write_stage im2c

# The outline was sized for 53%. A netlist that moves it by more than three
# points needs a new outline before anything else is judged.
if {abs($utilization - 53.0) > 3.0} {
    error [format "floorplan: utilization %.1f%% is off the planned 53%%" $utilization]
}
