# Nominal arrival of the SRAM clock pins against the registers' mean on a
# placed tree, with every SRAM clock gate swapped to each cell of CELLS in
# turn, at one corner; DEF is the tree stage's DEF.
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
if {$corner ni {SS FF}} {
    error "sram gate sizes: CORNER must be SS or FF"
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
read_def $::env(DEF)

set ::clock_tree_built 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_sdc constraints/im2c_func_A.sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0
estimate_parasitics -placement

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set registers [get_pins [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] \
    -filter "name == CLK"]
set register_mean [mean [lmap pin $registers {get_property $pin arrival_max_rise}]]
puts [format "registers: %d clock pins, mean rise %.1f ps" [llength $registers] $register_mean]

set srams [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set gates [get_cells -hier *u_clock_gate.u_cell]
if {[llength $srams] != 16 || [llength $gates] != 16} {
    error "sram gate sizes: [llength $srams] SRAM clock pins and [llength $gates] SRAM gates found, 16 each expected"
}
foreach cell $::env(CELLS) {
    foreach gate $gates {
        replace_cell $gate $cell
    }
    set rise [lmap pin $srams {get_property $pin arrival_max_rise}]
    set fall [lmap pin $srams {get_property $pin arrival_max_fall}]
    puts [format "FIGURE %s %s sram_offset_ps %.1f (latest %.1f) high_phase_ps %.1f" $corner $cell \
        [expr {[mean $rise] - $register_mean}] [expr {[tcl::mathfunc::max {*}$rise] - $register_mean}] \
        [expr {[mean $fall] - [mean $rise]}]]
}
