# delays of the routed block for the netlist simulation, one corner a run
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set def_file $::env(DEF)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set sdf_file $::env(SDF)
if {$corner ni {SS FF}} {
    error "write sdf: CORNER must be SS or FF"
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
read_def $def_file

# the routed SPEF when it belongs to this DEF, else wires extracted here
if {$spef_file ne ""} {
    read_spef $spef_file
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $sdf_file.spef
    read_spef $sdf_file.spef
}

# every driver with a load must carry parasitics, or its delay would be a
# guess; outputs left open (full adder carries that no gate uses) have no wire
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "write sdf: no parasitic annotation summary read"
}
set open_outputs 0
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "write sdf: unannotated driver $name not found"
    }
    if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        incr open_outputs
    } else {
        lappend missing $name
    }
}
puts "write sdf: $unannotated unannotated drivers, $open_outputs of them with no load"
if {[llength $missing] > 0} {
    error "write sdf: [llength $missing] loaded drivers have no parasitics: [lrange $missing 0 9]"
}

# propagated clocks, as on the built tree; PRELUDE_SDC names files read
# ahead of the constraints, such as a grade's clk_a period
set ::clock_tree_built 1
set prelude [expr {[info exists ::env(PRELUDE_SDC)] ? $::env(PRELUDE_SDC) : ""}]
foreach file $prelude {
    read_sdc $file
}
read_sdc constraints/im2c_func_A.sdc
if {[llength $prelude] > 0} {
    puts "write sdf: $prelude read first, clk_a at [format %.1f [get_property [get_clocks clk_a] period]] ps"
}

write_sdf -digits 3 -no_timestamp -no_version $sdf_file
puts "write sdf: $sdf_file at $corner"
