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
# switch's own, which must follow the switch. Synthesis ties the test enable
# of the gates that it infers low, and the tie cells go with it.
set gates_joined 0
set clock_gates 0
set gated_registers 0
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match "*clk_mux.*" [$inst getName]]} {
        continue
    }
    incr clock_gates
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "CLK" && [string match "SDFH*" [[[$load getInst] getMaster] getName]]} {
            incr gated_registers
        }
    }
    set test_enable [$inst findITerm SE]
    set tie [$test_enable getNet]
    if {$tie eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates_joined
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
        set pins [$tie getITerms]
        if {[llength $pins] == 1 && [[lindex $pins 0] isOutputSignal]} {
            odb::dbInst_destroy [[lindex $pins 0] getInst]
            odb::dbNet_destroy $tie
        }
    }
}
set register_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match "ICG*" [$master getName]]} {
        incr register_count
    }
}
puts "scan swap: $gates_joined clock gates joined to scan_en"
puts "scan swap: $clock_gates clock gates in front of $gated_registers of $register_count registers"
