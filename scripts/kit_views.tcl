# The kit's technology, cell and SRAM LEFs and one corner's Liberty, for the
# scripts that read a DEF into openroad.
proc read_kit_views {platform corner} {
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
}
