lassign $argv out_dir platform threads flow_sdc
if {$flow_sdc eq ""} {
    set flow_sdc constraints/im2c_flow.sdc
}
file mkdir $out_dir
set_thread_count $threads

# slow corner, RVT first so the time unit and the base flavour are RVT
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram_256x64.lef

# cell choice
# Scan flops are swapped in after the floorplan, so synthesis maps to DFFHQN,
# which has an SDFH twin of the same polarity; DFFHQx4 has none.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Vt plan: the leakier twins count as larger, so RVT stays the base and
# LVT then SLVT are taken only where a path needs them
set_layout_estimate -figures {leak_price 0.35}

# registers as written, for the register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates from register enables, on the kit's gate with a test enable;
# the floorplan stage ties each test enable to scan_en
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 4

read_rtl -top im2c {*}[lsort [glob rtl/*.sv]]
read_sdc -read_dir /opt/signoff $flow_sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/im2c.v
write_register_record $out_dir/registers.tsv

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_memories > $out_dir/memories.rpt
