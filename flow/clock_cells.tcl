# The whole clock path is SLVT: the switch's gates, OR and test multiplexers,
# and every clock gate. Only the flavour changes; footprint and pins stay.
set block [ord::get_db_block]
set db [ord::get_db]
set moved 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set on_clock_path [expr {[string match "ICG*" $master_name] ||
        ([string match "*clk_mux.*" [$inst getName]] && [regexp {^(AO22|OR2|INV)} $master_name])}]
    if {!$on_clock_path || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> base flavour]} {
        continue
    }
    $inst swapMaster [$db findMaster ${base}SL]
    incr moved
}
puts "clock cells: $moved moved to SLVT"
