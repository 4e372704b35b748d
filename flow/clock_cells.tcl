# The whole clock path is SLVT: the switch's gates, OR and test multiplexers,
# the clock gates and the tree. The network is followed from the four clock
# pins through every cell up to the register and SRAM clock pins, and each
# cell on it moves to its SLVT twin, with the same footprint and pins.
set block [ord::get_db_block]
set db [ord::get_db]
set pending {}
foreach port {clk_a clk_b pclk scan_clk} {
    lappend pending [[$block findBTerm $port] getNet]
}
set clock_cells {}
set moved 0
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master_name [[$inst getMaster] getName]
        set pin_name [[$pin getMTerm] getName]
        if {[[$inst getMaster] isBlock] || ($pin_name eq "CLK" && ![string match "ICG*" $master_name])} {
            continue
        }
        if {[string match "ICG*" $master_name] && $pin_name ne "CLK"} {
            continue
        }
        if {[dict exists $clock_cells [$inst getName]]} {
            continue
        }
        dict set clock_cells [$inst getName] $master_name
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> base flavour]} {
            $inst swapMaster [$db findMaster ${base}SL]
            incr moved
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "clock cells: [dict size $clock_cells] on the clock path, $moved moved to SLVT"

# The switch's cells are sized for equal rise and fall delay, so repair must
# neither resize nor remove them.
set switch_cells 0
dict for {name master_name} $clock_cells {
    if {[string match "u_clk_mux.*" $name]} {
        [$block findInst $name] setDoNotTouch 1
        incr switch_cells
    }
}
puts "clock cells: $switch_cells switch cells kept as sized"
