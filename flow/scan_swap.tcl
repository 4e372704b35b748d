# Every plain rising-edge flop becomes the scan flop of the same size and
# flavour. The reset synchronizers and the clock switch keep their flops, since
# no ASAP7 scan flop has an asynchronous reset and the switch must never shift.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
        continue
    }
    set name [$inst getName]
    if {[string match "*clk_mux.*" $name] || [string match "*reset_sync*" $name]} {
        incr kept
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept switch and synchronizer flops kept"

# Clock gates hold their gate open while scan_en is high, except the clock
# switch's own, which must follow the switch.
set gates_joined 0
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match "*clk_mux.*" [$inst getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates_joined
    }
}
puts "scan swap: $gates_joined clock gates joined to scan_en"
