set platform $::env(PLATFORM_DIR)
# the routed block, or with STAGE=cts the placed tree on estimated wires
set stage [expr {[info exists ::env(STAGE)] && $::env(STAGE) ne "" ? $::env(STAGE) : "final"}]
set stage_dir $::env(FLOW_DIR)/$stage
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "FF"}]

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

set ::clock_tree_built 1
if {$stage eq "final"} {
    read_spef $stage_dir/im2c.spef
    read_sdc constraints/im2c_shift.sdc
    read_spef $stage_dir/im2c.spef
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    read_sdc constraints/im2c_shift.sdc
    estimate_parasitics -placement
}

# nominal arrivals in shift at one corner: the derates of the constraints
# taken off
# flops only: the SRAM clock pins are not timed in shift
set core_pins [get_pins -quiet [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] \
    -filter "name == CLK"]
# clk_core is generated from scan_clk in shift, so the APB registers are those
# of scan_clk that clk_core does not reach
set core_names {}
foreach pin $core_pins {
    dict set core_names [get_full_name $pin] 1
}
set apb_pins {}
foreach pin [get_pins -quiet [all_registers -clock scan_clk -rise_clock scan_clk -edge_triggered -clock_pins] \
        -filter "name == CLK"] {
    if {![dict exists $core_names [get_full_name $pin]]} {
        lappend apb_pins $pin
    }
}
if {[llength $core_pins] < 1000 || [llength $apb_pins] < 100} {
    error "shift balance: [llength $core_pins] core and [llength $apb_pins] APB register clock pins found"
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# A clock gate whose test enable is held at 1 passes no rising edge in this
# timer, so scan_en is left free for the arrivals.
unset_case_analysis [get_ports scan_en]
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            error "shift balance: [get_full_name $pin] has no clock arrival ($value)"
        }
        lappend values $value
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end] [llength $values]]
}
lassign [arrivals $core_pins] core_mean core_min core_max core_count
lassign [arrivals $apb_pins] apb_mean apb_min apb_max apb_count
puts [format "FIGURE shift %s core_mean_ps %.1f (%d pins, %.1f to %.1f)" $corner $core_mean $core_count $core_min $core_max]
puts [format "FIGURE shift %s apb_mean_ps %.1f (%d pins, %.1f to %.1f)" $corner $apb_mean $apb_count $apb_min $apb_max]
puts [format "FIGURE shift %s apb_minus_core_ps %.1f" $corner [expr {$apb_mean - $core_mean}]]

# the registers at either end of the paths between the trees, one path an
# endpoint
proc crossing {from to} {
    set starts {}
    set ends {}
    foreach path [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property [get_property $path startpoint] full_name]
        set end [get_property [get_property $path endpoint] full_name]
        set start_cell [get_cells -of_objects [get_pins $start]]
        set end_cell [get_cells -of_objects [get_pins $end]]
        dict set starts [get_full_name [get_pins -of_objects $start_cell -filter "name == CLK"]] 1
        dict set ends [get_full_name [get_pins -of_objects $end_cell -filter "name == CLK"]] 1
    }
    return [list [get_pins [dict keys $starts]] [get_pins [dict keys $ends]]]
}
foreach {from to name} {clk_core scan_clk core_to_apb scan_clk clk_core apb_to_core} {
    lassign [crossing $from $to] starts ends
    if {[llength $starts] == 0 || [llength $ends] == 0} {
        error "shift balance: no path from $from to $to"
    }
    lassign [arrivals $starts] launch_mean launch_min launch_max launch_count
    lassign [arrivals $ends] capture_mean capture_min capture_max capture_count
    puts [format "FIGURE shift %s %s_launch_ps %.1f (%d registers, %.1f to %.1f)" $corner $name \
        $launch_mean $launch_count $launch_min $launch_max]
    puts [format "FIGURE shift %s %s_capture_ps %.1f (%d registers, %.1f to %.1f)" $corner $name \
        $capture_mean $capture_count $capture_min $capture_max]
    puts [format "FIGURE shift %s %s_capture_minus_launch_ps %.1f" $corner $name [expr {$capture_mean - $launch_mean}]]
}
