# Every constraint of one SDC file as the timer holds it, written back out,
# so that two versions of the constraints can be compared on one layout.
# Run from the folder whose constraints/ is read.
set platform $::env(PLATFORM_DIR)
set def $::env(DEF)
set sdc $::env(SDC)
set out $::env(OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef
set lib_dir $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_def $def

# settings that the flow may hold when it reads the file
foreach name {clock_tree_built shift_balance gate_clock_lead} {
    if {[info exists ::env(SDC_[string toupper $name])]} {
        set ::$name $::env(SDC_[string toupper $name])
    }
}
read_sdc $sdc
write_sdc -digits 4 $out
