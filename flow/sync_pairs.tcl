# Synchronizer pairs of the netlist: each first stage, its second flop and
# the cells between them

proc sync_pairs {} {
    set pairs {}
    set block [ord::get_db_block]
    foreach first [$block getInsts] {
        if {![regexp {^((?:.*\.)?u_[a-z_]*sync[a-z_]*)\.stage\$} [$first getName] -> prefix]
                || ![[$first getMaster] isSequential]} {
            continue
        }
        set second ""
        set between {}
        foreach output [$first getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                set inst [$load getInst]
                if {$inst eq $first || ![$load isInputSignal]} {
                    continue
                }
                if {[[$inst getMaster] isSequential]} {
                    set second $inst
                    continue
                }
                foreach next [$inst getITerms] {
                    if {![$next isOutputSignal] || [$next getNet] eq "NULL"} {
                        continue
                    }
                    foreach far [[$next getNet] getITerms] {
                        set far_inst [$far getInst]
                        if {[$far isInputSignal] && [string match "$prefix.*" [$far_inst getName]]
                                && [[$far_inst getMaster] isSequential]} {
                            set second $far_inst
                            lappend between $inst
                        }
                    }
                }
            }
        }
        if {$second eq "" || ![string match "$prefix.*" [$second getName]]} {
            error "placement: no second flop found for the synchronizer $prefix"
        }
        lappend pairs [list $prefix $first $second $between]
    }
    return $pairs
}

proc pair_distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}
