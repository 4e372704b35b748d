# Sixteen chains, stitched by location after global placement. The APB
# registers (pclk) get the last chain of their own. Each chain takes
# a vertical strip of its domain's flops and snakes through it in bands, top
# to bottom, so that neighbours in the chain are neighbours on the die.
set block [ord::get_db_block]
set chain_count 16
set band_height 10.0

proc flop_xy {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# A synchronizer's first stage (and a reset retimer's) must be followed in
# its chain by the flop that it feeds, so that its output reaches nothing
# else and no chain ends on it.
proc stage_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    set followers {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match "SDFH*" $master] && [[$load getMTerm] getName] eq "D"} {
            lappend followers $cell
        } elseif {[regexp {^(INV|BUF)} $master]} {
            foreach next [[[$cell findITerm Y] getNet] getITerms] {
                if {[[$next getMTerm] getName] eq "D" && [string match "SDFH*" [[[$next getInst] getMaster] getName]]} {
                    lappend followers [$next getInst]
                }
            }
        }
    }
    if {[llength $followers] == 1} {
        return [lindex $followers 0]
    }
    return ""
}

set apb_names [lmap pin [all_registers -clock pclk -cells] {get_full_name $pin}]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# pair first stages with their successors; a pair moves as one unit
set successor {}
set followed {}
foreach inst $scan_flops {
    if {![string match "*stage*" [$inst getName]]} continue
    set next [stage_successor $inst]
    if {$next ne ""} {
        dict set successor [$inst getName] $next
        dict set followed [$next getName] 1
    }
}

set units {apb {} core {}}
foreach inst $scan_flops {
    set name [$inst getName]
    if {[dict exists $followed $name]} continue
    set domain [expr {[string map {\\ ""} $name] in $apb_names ? "apb" : "core"}]
    set members [list $inst]
    while {[dict exists $successor [[lindex $members end] getName]]} {
        lappend members [dict get $successor [[lindex $members end] getName]]
    }
    dict lappend units $domain [list {*}[flop_xy $inst] $members]
}

set apb_count [llength [dict get $units apb]]
set core_count [llength [dict get $units core]]
# The APB registers (about 570, as many as a core chain holds) take the last
# chain alone; the constraints time scan_in[15] and scan_out[15] on the APB
# clock for that reason.
set apb_chains 1
set core_chains [expr {$chain_count - $apb_chains}]

# strips by x; each strip runs down its west half and back up its east half
# in bands, so that both ends of a chain lie near its ports on the north edge
proc snake {units band_height downwards} {
    set bands {}
    foreach unit $units {
        dict lappend bands [expr {int(floor([lindex $unit 1] / $band_height))}] $unit
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$downwards} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set eastwards 1
    foreach band $keys {
        set row [lsort -real -index 0 [dict get $bands $band]]
        if {!$eastwards} {
            set row [lreverse $row]
        }
        set eastwards [expr {!$eastwards}]
        foreach unit $row {
            lappend ordered {*}[lindex $unit 2]
        }
    }
    return $ordered
}

proc order_chains {units chains band_height} {
    set units [lsort -real -index 0 $units]
    set per_chain [expr {double([llength $units]) / $chains}]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {int(round($chain * $per_chain))}]
        set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
        set strip [lrange $units $first $last]
        set half [expr {[llength $strip] / 2}]
        lappend result [concat \
            [snake [lrange $strip 0 [expr {$half - 1}]] $band_height 1] \
            [snake [lrange $strip $half end] $band_height 0]]
    }
    return $result
}

set chains [concat \
    [order_chains [dict get $units core] $core_chains $band_height] \
    [order_chains [dict get $units apb] $apb_chains $band_height]]

# wire the chains between their ports
set chain_index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]

    set previous [$scan_in getNet]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan_out"]
        }
        set previous [$output getNet]
    }

    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getITerms]] <= 1 && [llength [$tied getBTerms]] == 0} {
        foreach driver [$tied getITerms] {
            odb::dbInst_destroy [$driver getInst]
        }
        odb::dbNet_destroy $tied
    }

    set domain [expr {$chain_index < $core_chains ? "clk_core" : "pclk"}]
    puts [format "scan chain %2d: %4d flops, %s" $chain_index [llength $chain] $domain]
    incr chain_index
}

# checks: every scan flop on a chain, no chain ends on a first stage
set loose 0
foreach inst $scan_flops {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr loose
    }
}
foreach chain $chains {
    if {[dict exists $successor [[lindex $chain end] getName]]} {
        error "scan stitch: a chain ends on [[lindex $chain end] getName]"
    }
}
if {$loose > 0} {
    error "scan stitch: $loose scan flops left off the chains"
}
puts "scan stitch: [dict size $successor] first stages kept ahead of their second stage"
