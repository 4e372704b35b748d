# openroad passes a script no arguments, so the inputs come from the
# environment
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# the platform of the flow, from PLATFORM_DIR or else FLOW_HOME
set platform [setting PLATFORM_DIR ""]
if {$platform eq "" && [setting FLOW_HOME ""] ne ""} {
    set platform $::env(FLOW_HOME)/platforms/asap7
}
if {$platform eq ""} {
    error "neither PLATFORM_DIR nor FLOW_HOME is set, so the ASAP7 platform is unknown"
}
set placed_def [setting CHECK_DEF build/flow/place/im2c.def]
set floorplan_def [setting CHECK_FLOORPLAN_DEF build/flow/floorplan/im2c.def]
set flow_scripts [setting CHECK_FLOW_SCRIPTS flow]
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_256x32.lef \
    $platform/lef/fakeram_256x64.lef]

# The derivative (CHECK_VARIANT=compact) has its own outline and regions.
# The variant gives the defaults of the settings below, and each can be
# given alone.
set variant [setting CHECK_VARIANT release]
if {$variant ni {release compact}} {
    error "CHECK_VARIANT must be release or compact, not $variant"
}
set compact [expr {$variant eq "compact"}]

# targets from the physical design document and the integration notes
set aspect_target 1.4
set aspect_tolerance 0.05
set utilization_target [setting CHECK_UTILIZATION_TARGET [expr {$compact ? "none" : 53.0}]]
set die_area_cap [setting CHECK_DIE_AREA_CAP [expr {$compact ? 25774.6 : "none"}]]
set delay_row_count [setting CHECK_DELAY_ROWS [expr {$compact ? 1 : 2}]]
set delay_gap_min [setting CHECK_DELAY_GAP [expr {$compact ? 8.64 : "none"}]]
set north_strip_min [setting CHECK_NORTH_STRIP [expr {$compact ? 14.04 : "none"}]]
set capture_west_min [setting CHECK_CAPTURE_WEST_ROOM [expr {$compact ? 9.0 : "none"}]]
set pin_table [setting CHECK_PIN_TABLE [expr {$compact ? "doc/pin_order.rst" : "none"}]]
set utilization_tolerance [setting CHECK_UTILIZATION_TOLERANCE 3.0]
set macro_halo 1.08
set capture_channel 8.64
set delay_channel 6.48
set edge_pin_pitch 1.44
set clock_pin_pitch 4.32
set top_layer 7
set chain_count 16

# results
set passed 0
set failed 0

proc pass {item {detail ""}} {
    incr ::passed
    puts [expr {$detail eq "" ? "PASS $item" : "PASS $item: $detail"}]
}

proc fail {item why} {
    incr ::failed
    puts "FAIL $item: $why"
}

proc figure {name value} {
    puts "FIGURE $name $value"
}

# a figure that the variant does not judge
proc note {item text} {
    puts "NOTE $item: $text"
}

proc summary {} {
    puts "SUMMARY check_floorplan: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 ? 1 : 0}]
}

# an item that throws is a failure, never a skip
proc item {name body} {
    if {[catch {uplevel 1 $body} message]} {
        fail $name "could not run: $message"
    }
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc list_head {items {count 5}} {
    set head [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} {
        append head ", ... ([llength $items] in all)"
    }
    return $head
}

# negative run: each case derives one bad input from the good DEFs with
# tests/cases/layout_faults.tcl, runs this check on it and looks for the
# item's line. A fault that is not caught fails the run, and so does one
# whose line the good input already gives. The PASS case shows that an item
# failing on the good input can pass at all.
proc run_openroad {script} {
    set status 0
    if {[catch {exec [setting CHECK_OPENROAD openroad] -threads 1 -exit -no_init $script 2>@1} output options]} {
        set code [dict get $options -errorcode]
        set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
    }
    list $status $output
}

proc item_line {output item} {
    foreach line [split $output "\n"] {
        if {[regexp "^(PASS|FAIL) ${item}(:|\$)" $line]} {
            return $line
        }
    }
    return ""
}

proc judge {name item expect text status output good_output} {
    set line [item_line $output $item]
    set good_line [item_line $good_output $item]
    if {$expect eq "FAIL"} {
        set caught [expr {$status != 0 && [string match "FAIL*" $line] && [string first $text $line] >= 0}]
        set fresh [expr {![string match "FAIL*" $good_line] || [string first $text $good_line] < 0}]
    } else {
        set caught [expr {[string match "PASS*" $line] && [string first $text $line] >= 0}]
        set fresh 1
    }
    if {$caught && $fresh} {
        pass selftest_$name $line
    } elseif {$caught} {
        fail selftest_$name "the good input gives the same line, so the fault is not shown: $good_line"
    } else {
        fail selftest_$name "expected $expect $item with '$text', got exit $status and '$line'"
    }
}

proc selftest {} {
    global placed_def floorplan_def flow_scripts
    set work [setting CHECK_WORK build/checks/selftest]
    file mkdir $work
    set ::env(CHECK_MODE) check

    # every run takes these copies of the two scripts, because openroad reads
    # a script a few kilobytes at a time while it runs, and a script rewritten
    # in place during the self-test would run as two versions spliced together.
    set check_script $work/check_floorplan_[pid].tcl
    set fault_script $work/layout_faults_[pid].tcl
    file copy -force [info script] $check_script
    file copy -force tests/cases/layout_faults.tcl $fault_script

    # case: fault, input it applies to, item, expected result, text of the line
    set cases {
        missing_def         -          read                FAIL "cannot read"
        pin_wrong_side      placed     pin_sides           FAIL "tx_valid on the east edge"
        pin_order_swapped   placed     pin_order_west      FAIL "rx_in_i[4]"
        port_faults         placed     ports_placed        FAIL "apb_pprot[0] has no pin shape"
        port_faults         placed     pin_layers          FAIL "scan_en on M3"
        port_faults         placed     pin_order_east      FAIL "rx_out_q[1]"
        port_faults         placed     pin_order_north     FAIL "apb_psel"
        port_faults         placed     pin_order_south     FAIL "clk_b -4.320 um after clk_a"
        port_faults         placed     west_pins_centred   FAIL "off the middle of the delay-line SRAMs"
        port_faults         placed     clock_pins_centred  FAIL "off the middle of the south edge"
        rx_out_level        placed     rx_in_out_level     PASS "level with its rx_in pin"
        rx_out_one_off      placed     rx_in_out_level     FAIL "up to 4.80 um"
        capture_mirrored    placed     macro_orientation   FAIL "clock pin on the upper end"
        delay_mirrored      placed     macro_orientation   FAIL "faces no partner"
        delay_clock_away    placed     macro_orientation   FAIL "away from the gap between the rows"
        halo_intrusion      placed     keepout             FAIL "within 1.08 um of u_capture"
        blockage_removed    placed     channel_blockages   FAIL "no soft placement blockage"
        die_too_wide        placed     outline_aspect      FAIL "outside 1.40"
        utilization_grown   floorplan  utilization         FAIL "at the floorplan"
        chain_broken        placed     scan_chains         FAIL "selftest_open"
        chain_broken        placed     scan_enable         FAIL "scan enable not from scan_en"
        chain_broken        placed     scan_enable         FAIL "scan enable inverted from scan_en"
        flop_not_scan       placed     scan_flops          FAIL "is not a scan flop"
        sync_reordered      placed     scan_synchronizers  FAIL "not by its second stage"
        sync_at_chain_end   placed     scan_synchronizers  FAIL "ends on the first stage"
        pclk_flop_on_core_chain placed scan_domains        FAIL "chain 0 mixes"
        pclk_chain_moved    placed     scan_domains        FAIL "their share calls for the top chains"
        routing_above_m7    flow       routing_layers      FAIL "above M7"
    }

    # the derivative: its one delay-line row, gap, strip, area and released
    # pins; its utilization is not judged
    if {$::compact} {
        set cases {
            missing_def         -          read                FAIL "cannot read"
            pin_wrong_side      placed     pin_sides           FAIL "tx_valid on the east edge"
            pin_order_swapped   placed     pin_order_west      FAIL "rx_in_i[4]"
            pin_order_swapped   placed     west_pins_released  FAIL "rx_in_i[4] at y"
            port_faults         placed     ports_placed        FAIL "apb_pprot[0] has no pin shape"
            port_faults         placed     pin_layers          FAIL "scan_en on M3"
            port_faults         placed     pin_order_east      FAIL "rx_out_q[1]"
            port_faults         placed     pin_order_north     FAIL "apb_psel"
            port_faults         placed     pin_order_south     FAIL "clk_b -4.320 um after clk_a"
            port_faults         placed     west_pins_released  FAIL "tx_valid at y 85.260 um"
            port_faults         placed     east_pins_released  FAIL "rx_out_q[1] at y"
            port_faults         placed     clock_pins_centred  FAIL "off the middle of the south edge"
            north_shifted       placed     north_pins_centred  FAIL "off the middle of the north edge"
            rx_out_level        placed     rx_in_out_level     PASS "level with its rx_in pin"
            rx_out_one_off      placed     rx_in_out_level     FAIL "up to 4.80 um"
            rx_out_one_off      placed     east_pins_released  FAIL "rx_out_i[7] at y"
            capture_mirrored    placed     macro_orientation   FAIL "clock pin on the upper end"
            delay_mirrored      placed     macro_orientation   FAIL "faces no partner"
            delay_row_mirrored  placed     macro_orientation   FAIL "away from the tree root"
            delay_row_raised    placed     delay_gap           FAIL "under 8.64 um"
            capture_raised      placed     north_strip         FAIL "under 14.04 um"
            capture_west        placed     capture_west_room   FAIL "shifted east"
            halo_intrusion      placed     keepout             FAIL "within 1.08 um of u_capture"
            blockage_removed    placed     channel_blockages   FAIL "no soft placement blockage"
            die_too_wide        placed     outline_aspect      FAIL "outside 1.40"
            die_grown           placed     die_area            FAIL "over 25774.6 um2"
            chain_broken        placed     scan_chains         FAIL "selftest_open"
            chain_broken        placed     scan_enable         FAIL "scan enable not from scan_en"
            chain_broken        placed     scan_enable         FAIL "scan enable inverted from scan_en"
            flop_not_scan       placed     scan_flops          FAIL "is not a scan flop"
            sync_reordered      placed     scan_synchronizers  FAIL "not by its second stage"
            sync_at_chain_end   placed     scan_synchronizers  FAIL "ends on the first stage"
            pclk_flop_on_core_chain placed scan_domains        FAIL "chain 0 mixes"
            pclk_chain_moved    placed     scan_domains        FAIL "their share calls for the top chains"
            routing_above_m7    flow       routing_layers      FAIL "above M7"
        }
    }

    set ::env(CHECK_DEF) $placed_def
    set ::env(CHECK_FLOORPLAN_DEF) $floorplan_def
    set ::env(CHECK_FLOW_SCRIPTS) $flow_scripts
    lassign [run_openroad $check_script] good_status good_output
    puts "good input: check_floorplan exit $good_status"

    set only [setting CHECK_CASES ""]
    set results {}
    foreach {name input item expect text} $cases {
        if {$only ne "" && $name ni $only} continue
        if {[dict exists $results $name]} {
            lassign [dict get $results $name] status output
            judge $name $item $expect $text $status $output $good_output
            continue
        }
        set ::env(CHECK_DEF) $placed_def
        set ::env(CHECK_FLOORPLAN_DEF) $floorplan_def
        set ::env(CHECK_FLOW_SCRIPTS) $flow_scripts
        set bad_def $work/$name.def
        switch $input {
            - {
                set ::env(CHECK_DEF) $work/no_such_file.def
            }
            flow {
                set copy $work/flow_$name
                file delete -force $copy
                file mkdir $copy
                foreach script [glob -directory $flow_scripts *.tcl] {
                    set handle [open $script]
                    set body [read $handle]
                    close $handle
                    set handle [open $copy/[file tail $script] w]
                    puts -nonewline $handle [string map {M2-M7 M2-M8} $body]
                    close $handle
                }
                set ::env(CHECK_FLOW_SCRIPTS) $copy
            }
            default {
                set ::env(CHECK_FAULT) $name
                set ::env(CHECK_GOOD_DEF) [expr {$input eq "floorplan" ? $floorplan_def : $placed_def}]
                set ::env(CHECK_BAD_DEF) $bad_def
                lassign [run_openroad $fault_script] status output
                if {$status != 0 || ![file exists $bad_def]} {
                    fail selftest_$name "the fault could not be applied: [lindex [split [string trim $output] \n] end]"
                    continue
                }
                set ::env([expr {$input eq "floorplan" ? "CHECK_FLOORPLAN_DEF" : "CHECK_DEF"}]) $bad_def
            }
        }
        lassign [run_openroad $check_script] status output
        dict set results $name [list $status $output]
        judge $name $item $expect $text $status $output $good_output
        file delete -force $bad_def
    }
    file delete $check_script $fault_script
    puts "SUMMARY check_floorplan selftest: $::passed cases as expected, $::failed not"
    exit [expr {$::failed > 0 ? 1 : 0}]
}

if {[setting CHECK_MODE check] eq "selftest"} {
    selftest
}

# inputs
foreach message {{ODB 127} {ODB 128} {ODB 130} {ODB 131} {ODB 132} {ODB 133} {ODB 134} {ODB 227} {ODB 394}} {
    suppress_message {*}$message
}
foreach path [concat $lef_files [list $placed_def $floorplan_def]] {
    if {![file readable $path]} {
        fail read "cannot read $path"
        summary
    }
}
if {[catch {
    foreach lef $lef_files {
        read_lef $lef
    }
    read_def $placed_def
} message]} {
    fail read "placed DEF $placed_def: $message"
    summary
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
pass read "$placed_def, [llength [$block getInsts]] instances"

# die and core
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

item outline_aspect {
    set aspect [expr {$die_width / $die_height}]
    figure die_width_um [format %.2f $die_width]
    figure die_height_um [format %.2f $die_height]
    figure die_aspect [format %.3f $aspect]
    if {$die_width <= $die_height} {
        fail outline_aspect [format "die %.2f x %.2f um, long side not horizontal" $die_width $die_height]
    } elseif {abs($aspect - $aspect_target) > $aspect_tolerance} {
        fail outline_aspect [format "die %.2f x %.2f um is %.3f:1, outside %.2f +- %.2f" \
            $die_width $die_height $aspect $aspect_target $aspect_tolerance]
    } else {
        pass outline_aspect [format "die %.2f x %.2f um, %.3f:1, long side horizontal" $die_width $die_height $aspect]
    }
}

if {$die_area_cap ne "none"} {
    item die_area {
        set die_area [expr {$die_width * $die_height}]
        figure die_area_um2 [format %.1f $die_area]
        if {$die_area > $die_area_cap} {
            fail die_area [format "die %.3f x %.3f um is %.1f um2, over %s um2" $die_width $die_height $die_area $die_area_cap]
        } else {
            pass die_area [format "die %.3f x %.3f um is %.1f um2, at most %s um2" $die_width $die_height $die_area $die_area_cap]
        }
    }
}

# utilization as the physical design document counts it: every instance
# (standard cells with scan flops, taps and SRAMs) over the core
proc utilization_of {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $::dbu / $::dbu}]
    list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area
}

item utilization {
    set floorplan_db [odb::dbDatabase_create]
    foreach lef $lef_files {
        odb::read_lef $floorplan_db $lef
    }
    set floorplan_chip [odb::read_def [$floorplan_db getTech] $floorplan_def]
    if {$floorplan_chip eq "NULL" || $floorplan_chip eq ""} {
        error "cannot read $floorplan_def"
    }
    lassign [utilization_of [$floorplan_chip getBlock]] start cells macros core_area
    set placed [lindex [utilization_of $block] 0]
    figure floorplan_cell_area_um2 [format %.1f $cells]
    figure floorplan_macro_area_um2 [format %.1f $macros]
    figure core_area_um2 [format %.1f $core_area]
    figure utilization_floorplan_pct [format %.2f $start]
    figure utilization_placed_pct [format %.2f $placed]
    if {$utilization_target eq "none"} {
        note utilization [format "%.2f%% at the floorplan (%s: cells and taps %.0f um2, SRAMs %.0f um2, core %.0f um2) and %.2f%% after placement and repair, no target, so not judged" \
            $start $floorplan_def $cells $macros $core_area $placed]
    } else {
        set detail [format "%.2f%% at the floorplan (%s: cells and taps %.0f um2, SRAMs %.0f um2, core %.0f um2), target %.0f%% +- %.1f points; %.2f%% after placement and repair, not judged" \
            $start $floorplan_def $cells $macros $core_area $utilization_target $utilization_tolerance $placed]
        if {abs($start - $utilization_target) > $utilization_tolerance} {
            fail utilization $detail
        } else {
            pass utilization $detail
        }
    }
    odb::dbDatabase_destroy $floorplan_db
}

# macros: signal pin edge and clock end, from the pins' placed shapes
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    set clock_y ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
        if {[[$iterm getMTerm] getName] eq "clk"} {
            set clock_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        }
    }
    if {$count == 0 || $clock_y eq ""} {
        error "[$inst getName] has no signal or clock pin"
    }
    set centre_x [expr {$sum / $count}]
    set edge [expr {$centre_x - [$box xMin] < [$box xMax] - $centre_x ? "west" : "east"}]
    set end [expr {$clock_y - [$box yMin] < [$box yMax] - $clock_y ? "lower" : "upper"}]
    list $edge $end
}

# face-to-face pairs: a macro with its pins east and, across the channel, one
# of the same master with its pins west
proc find_pairs {group channel} {
    set faults {}
    set pairs {}
    set paired {}
    foreach left $group {
        if {[lindex [pin_side $left] 0] ne "east"} continue
        set left_box [$left getBBox]
        set partner ""
        foreach right $group {
            set right_box [$right getBBox]
            if {[$right_box yMin] != [$left_box yMin]} continue
            if {[$right_box xMin] <= [$left_box xMax]} continue
            if {$partner eq "" || [$right_box xMin] < [[$partner getBBox] xMin]} {
                set partner $right
            }
        }
        if {$partner eq ""} continue
        if {[lindex [pin_side $partner] 0] ne "west"} continue
        set gap [microns [expr {[[$partner getBBox] xMin] - [$left_box xMax]}]]
        if {abs($gap - $channel) > 0.005} {
            lappend faults [format "%s and %s share a %.3f um channel, not %.2f" [$left getName] [$partner getName] $gap $channel]
        }
        lappend pairs [list $left $partner]
        lappend paired $left $partner
    }
    foreach inst $group {
        if {$inst ni $paired} {
            lappend faults "[$inst getName] ([$inst getOrient], pins [lindex [pin_side $inst] 0]) faces no partner"
        }
    }
    list $pairs $faults
}

set capture {}
set delay {}
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { lappend capture $inst }
        fakeram7_256x32 { lappend delay $inst }
    }
}

item macro_orientation {
    set faults {}
    if {[llength $capture] != 8 || [llength $delay] != 8} {
        lappend faults "[llength $capture] capture and [llength $delay] delay-line macros, not 8 and 8"
    }
    lassign [find_pairs $capture $capture_channel] capture_pairs capture_faults
    lassign [find_pairs $delay $delay_channel] delay_pairs delay_faults
    lappend faults {*}$capture_faults {*}$delay_faults

    # capture row along the north, clock pins on the lower end
    set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    set capture_rows [lsort -unique [lmap inst $capture {[$inst getBBox] yMin}]]
    if {[llength $capture_rows] != 1} {
        lappend faults "capture macros stand in [llength $capture_rows] rows, not one"
    }
    foreach inst $capture {
        if {[[$inst getBBox] yMin] < $die_middle_y} {
            lappend faults "[$inst getName] lies below the middle of the die"
        }
        if {[lindex [pin_side $inst] 1] ne "lower"} {
            lappend faults "[$inst getName] ([$inst getOrient]) has its clock pin on the upper end"
        }
    }

    # delay line: two rows, clock pins facing the gap between them; or one
    # row in the west, clock pins on the lower end towards the tree root
    set delay_rows [lsort -integer -unique [lmap inst $delay {[$inst getBBox] yMin}]]
    if {$delay_row_count == 1} {
        if {[llength $delay_rows] != 1} {
            lappend faults "delay-line macros stand in [llength $delay_rows] rows, not one"
        }
        foreach inst $delay {
            if {[lindex [pin_side $inst] 1] ne "lower"} {
                lappend faults "[$inst getName] ([$inst getOrient]) has its clock pin on the upper end, away from the tree root"
            }
        }
        if {[llength $delay] > 0} {
            set west [tcl::mathfunc::min {*}[lmap inst $delay {[$inst getBBox] xMin}]]
            set east [tcl::mathfunc::max {*}[lmap inst $delay {[$inst getBBox] xMax}]]
            if {$west + $east > [$die xMin] + [$die xMax]} {
                lappend faults [format "delay-line row (x %.2f to %.2f um) centred east of the die's middle" \
                    [microns $west] [microns $east]]
            }
        }
    } elseif {$delay_row_count != 2} {
        error "CHECK_DELAY_ROWS must be 1 or 2, not $delay_row_count"
    } elseif {[llength $delay_rows] != 2} {
        lappend faults "delay-line macros stand in [llength $delay_rows] rows, not two"
    } else {
        set lower_row [lindex $delay_rows 0]
        foreach inst $delay {
            set want [expr {[[$inst getBBox] yMin] == $lower_row ? "upper" : "lower"}]
            if {[lindex [pin_side $inst] 1] ne $want} {
                lappend faults "[$inst getName] ([$inst getOrient]) has its clock pin on the [lindex [pin_side $inst] 1] end, away from the gap between the rows"
            }
        }
    }
    if {[llength $faults] > 0} {
        fail macro_orientation [list_head $faults]
    } else {
        set orients [lmap inst [concat $capture $delay] {$inst getOrient}]
        pass macro_orientation "[llength $capture_pairs] capture and [llength $delay_pairs] delay-line face-to-face pairs, channels $capture_channel and $delay_channel um, clock pins as planned ([join [lsort -unique $orients] {, }])"
    }
}

# the derivative's regions: the north strip above the capture row, the room
# west of it, and the routing gap between it and the delay-line row
proc row_box {group} {
    if {[llength $group] == 0} {
        error "no macro in the group"
    }
    list [tcl::mathfunc::min {*}[lmap inst $group {[$inst getBBox] xMin}]] \
        [tcl::mathfunc::min {*}[lmap inst $group {[$inst getBBox] yMin}]] \
        [tcl::mathfunc::max {*}[lmap inst $group {[$inst getBBox] xMax}]] \
        [tcl::mathfunc::max {*}[lmap inst $group {[$inst getBBox] yMax}]]
}

set core [$block getCoreArea]
if {$north_strip_min ne "none"} {
    item north_strip {
        lassign [row_box $capture] x0 y0 x1 y1
        set strip [microns [expr {[$core yMax] - $y1}]]
        figure north_strip_um [format %.3f $strip]
        if {$strip < $north_strip_min - 0.0005} {
            fail north_strip [format "%.3f um of core above the capture row, under %s um" $strip $north_strip_min]
        } else {
            pass north_strip [format "%.3f um of core above the capture row, at least %s um" $strip $north_strip_min]
        }
    }
}

if {$capture_west_min ne "none"} {
    item capture_west_room {
        lassign [row_box $capture] x0 y0 x1 y1
        set west [microns [expr {$x0 - [$core xMin]}]]
        set east [microns [expr {[$core xMax] - $x1}]]
        figure capture_west_room_um [format %.3f $west]
        figure capture_east_room_um [format %.3f $east]
        set detail [format "%.3f um of core west of the capture row and %.3f um east of it" $west $east]
        if {$west < $capture_west_min - 0.0005 || $west <= $east} {
            fail capture_west_room "$detail, planned at least $capture_west_min um west and the row shifted east"
        } else {
            pass capture_west_room "$detail, at least $capture_west_min um west"
        }
    }
}

if {$delay_gap_min ne "none"} {
    item delay_gap {
        lassign [row_box $capture] x0 capture_bottom x1 y1
        lassign [row_box $delay] x0 y0 x1 delay_top
        set gap [microns [expr {$capture_bottom - $delay_top}]]
        figure delay_gap_um [format %.3f $gap]
        if {$gap < $delay_gap_min - 0.0005} {
            fail delay_gap [format "%.3f um between the capture row and the delay-line row, under %s um" $gap $delay_gap_min]
        } else {
            pass delay_gap [format "%.3f um between the capture row and the delay-line row, at least %s um" $gap $delay_gap_min]
        }
    }
}

# keep-outs: no row and no cell within the halo of a macro, and a soft
# placement blockage over every pin channel
proc grown_box {inst halo} {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

proc overlaps {a x0 y0 x1 y1} {
    lassign $a ax0 ay0 ax1 ay1
    expr {$ax0 < $x1 && $x0 < $ax1 && $ay0 < $y1 && $y0 < $ay1}
}

item keepout {
    set halo [expr {round($macro_halo * $dbu)}]
    set zones [lmap inst $macros {grown_box $inst $halo}]
    set faults {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach zone $zones inst $macros {
            if {[overlaps $zone [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend faults "row [$row getName] within $macro_halo um of [$inst getName]"
            }
        }
    }
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach zone $zones macro $macros {
            if {[overlaps $zone [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend faults "[$inst getName] within $macro_halo um of [$macro getName]"
                incr cells
            }
        }
    }
    if {[llength $macros] == 0} {
        lappend faults "no macro found"
    }
    if {[llength $faults] > 0} {
        fail keepout [list_head $faults]
    } else {
        pass keepout "no row and no cell within $macro_halo um of any of [llength $macros] macros"
    }
}

item channel_blockages {
    set halo [expr {round($macro_halo * $dbu)}]
    set tolerance 5
    set faults {}
    set covered 0
    lassign [find_pairs $capture $capture_channel] capture_pairs
    lassign [find_pairs $delay $delay_channel] delay_pairs
    foreach pair [concat $capture_pairs $delay_pairs] {
        lassign $pair left right
        set x0 [expr {[[$left getBBox] xMax] + $halo}]
        set x1 [expr {[[$right getBBox] xMin] - $halo}]
        set y0 [[$left getBBox] yMin]
        set y1 [[$left getBBox] yMax]
        set found 0
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} continue
            set box [$blockage getBBox]
            if {[$box xMin] <= $x0 + $tolerance && [$box xMax] >= $x1 - $tolerance &&
                [$box yMin] <= $y0 + $tolerance && [$box yMax] >= $y1 - $tolerance} {
                set found 1
            }
        }
        if {$found} {
            incr covered
        } else {
            lappend faults "no soft placement blockage over the channel of [$left getName] and [$right getName]"
        }
    }
    if {$covered == 0 && [llength $faults] == 0} {
        lappend faults "no macro pair found"
    }
    if {[llength $faults] > 0} {
        fail channel_blockages [list_head $faults]
    } else {
        pass channel_blockages "$covered pin channels under soft placement blockages"
    }
}

# ports: edge, layer and position of each
set ports {}
item ports_placed {
    set faults {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach bpin [$bterm getBPins] {
            lappend boxes {*}[$bpin getBoxes]
        }
        if {[llength $boxes] == 0} {
            lappend faults "[$bterm getName] has no pin shape"
            continue
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[$box xMin] <= [$die xMin]} {
            set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
            set edge north
        } else {
            set edge inside
        }
        dict set ports [$bterm getName] [list $edge $layer $x $y]
    }
    if {[llength $faults] > 0} {
        fail ports_placed [list_head $faults]
    } else {
        pass ports_placed "[dict size $ports] signal ports with pin shapes"
    }
}

proc bus {name width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc expected_side {name} {
    foreach {side patterns} {
        west {tx_* rx_in_*}
        east {rx_out_*}
        north {apb_* core_rst_n presetn scan_in* scan_out* scan_en test_mode}
        south {clk_a clk_b pclk scan_clk}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

item pin_sides {
    set faults {}
    set counts {west 0 east 0 north 0 south 0}
    dict for {name place} $ports {
        set want [expected_side $name]
        set edge [lindex $place 0]
        if {$want eq ""} {
            lappend faults "$name is on no list of the plan"
        } elseif {$edge ne $want} {
            lappend faults "$name on the $edge edge, planned $want"
        } else {
            dict incr counts $edge
        }
    }
    if {[dict size $ports] == 0} {
        lappend faults "no port placed"
    }
    if {[llength $faults] > 0} {
        fail pin_sides [list_head $faults]
    } else {
        pass pin_sides [join [lmap {edge count} $counts {format "%s %d" $edge $count}] ", "]
    }
}

item pin_layers {
    set faults {}
    set layers {west M4 east M4 north M5 south M5}
    dict for {name place} $ports {
        lassign $place edge layer
        if {[dict exists $layers $edge] && $layer ne [dict get $layers $edge]} {
            lappend faults "$name on $layer, planned [dict get $layers $edge]"
        }
    }
    if {[llength $faults] > 0} {
        fail pin_layers [list_head $faults]
    } else {
        pass pin_layers "west and east on M4, north and south on M5"
    }
}

# one edge in order: names along the edge (north to south, or west to east),
# each one pitch from the last
proc check_order {item names edge pitch} {
    set faults {}
    set previous ""
    set axis [expr {$edge in {west east} ? 3 : 2}]
    set step [expr {$edge in {west east} ? -1 : 1}]
    foreach name $names {
        if {![dict exists $::ports $name]} {
            lappend faults "$name missing"
            continue
        }
        set place [dict get $::ports $name]
        if {[lindex $place 0] ne $edge} {
            lappend faults "$name not on the $edge edge"
            continue
        }
        set position [lindex $place $axis]
        if {$previous ne ""} {
            set advance [microns [expr {$step * ($position - [lindex $previous 1])}]]
            if {abs($advance - $pitch) > 0.001} {
                lappend faults [format "%s %.3f um after %s, planned %.2f" $name $advance [lindex $previous 0] $pitch]
            }
        }
        set previous [list $name $position]
    }
    set others {}
    dict for {name place} $::ports {
        if {[lindex $place 0] eq $edge && $name ni $names} {
            lappend others $name
        }
    }
    if {[llength $others] > 0} {
        lappend faults "not in the planned order: [list_head $others]"
    }
    if {[llength $faults] > 0} {
        fail $item [list_head $faults]
    } else {
        pass $item "[llength $names] pins in the integration notes' order at $pitch um"
    }
}

set west_order [concat tx_valid [bus tx_i 16] [bus tx_q 16] rx_in_valid [bus rx_in_i 16] [bus rx_in_q 16]]
set east_order [concat rx_out_valid [bus rx_out_i 16] [bus rx_out_q 16]]
set north_order {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend north_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend north_order test_mode scan_en presetn core_rst_n apb_psel apb_penable apb_pwrite
lappend north_order {*}[bus apb_paddr 16] {*}[bus apb_pwdata 32] {*}[bus apb_pstrb 4] {*}[bus apb_pprot 3]
lappend north_order {*}[bus apb_prdata 32] apb_pready apb_pslverr
for {set chain 8} {$chain < 16} {incr chain} {
    lappend north_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}

item pin_order_west {
    check_order pin_order_west $west_order west $edge_pin_pitch
}
item pin_order_east {
    check_order pin_order_east $east_order east $edge_pin_pitch
}
item pin_order_north {
    check_order pin_order_north $north_order north $edge_pin_pitch
}
item pin_order_south {
    check_order pin_order_south {clk_a clk_b pclk scan_clk} south $clock_pin_pitch
}

# RX out level with RX in, bit for bit: rx_out_X at the height of rx_in_X
item rx_in_out_level {
    set offsets {}
    foreach out_name $east_order {
        set in_name [string map {rx_out_ rx_in_} $out_name]
        if {![dict exists $ports $out_name] || ![dict exists $ports $in_name]} {
            error "$out_name or $in_name is not placed"
        }
        lappend offsets [microns [expr {[lindex [dict get $ports $out_name] 3] - [lindex [dict get $ports $in_name] 3]}]]
    }
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    figure rx_in_out_offset_um [format %.2f $worst]
    if {$worst > 0.001} {
        fail rx_in_out_level [format "rx_out pins lie up to %.2f um from the rx_in pins of the same bit (rx_out_valid %.2f um)" \
            $worst [lindex $offsets 0]]
    } else {
        pass rx_in_out_level "each rx_out pin level with its rx_in pin"
    }
}

# The derivative keeps release 1.0's west and east pins. The committed pin
# table gives their centres, the east ones from that release's die edge.
proc read_pin_table {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {from the routed DEF of run ``([^`]+)``} $text -> run]} {
        error "$path names no run"
    }
    if {![regexp {lower left corner of the die \(([0-9.]+) x ([0-9.]+) um\)} $text -> width height]} {
        error "$path gives no die size"
    }
    set section ""
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(West|East) edge$} $line -> side]} {
            set section [string tolower $side]
        } elseif {[regexp {^[A-Z][a-z].* edge$} $line]} {
            set section ""
        } elseif {$section ne "" && [regexp {^[0-9]+ +``([^`]+)`` +(M[0-9]+) +([0-9.]+) +([0-9.]+) *$} $line -> name layer x y]} {
            set distance [expr {$section eq "west" ? $x : $width - $x}]
            dict set pins $name [list $section $distance $y]
        }
    }
    list $run $pins
}

proc released_pins_check {item names edge run table} {
    global ports die
    set faults {}
    foreach name $names {
        if {![dict exists $table $name]} {
            lappend faults "$name is not in the $edge table"
            continue
        }
        lassign [dict get $table $name] table_edge table_distance table_y
        if {![dict exists $ports $name]} {
            lappend faults "$name missing"
            continue
        }
        lassign [dict get $ports $name] place_edge layer x y
        set distance [microns [expr {$edge eq "west" ? $x - [$die xMin] : [$die xMax] - $x}]]
        set y [microns [expr {$y - [$die yMin]}]]
        set differences {}
        if {abs($y - $table_y) > 0.0005} {
            lappend differences [format "at y %.3f um, released %.3f" $y $table_y]
        }
        if {$table_edge ne $edge || abs($distance - $table_distance) > 0.0005} {
            lappend differences [format "%.3f um from the %s edge, released %.3f um from the %s edge" \
                $distance $edge $table_distance $table_edge]
        }
        if {[llength $differences] > 0} {
            lappend faults "$name [join $differences { and }]"
        }
    }
    if {[llength $faults] > 0} {
        fail $item [list_head $faults]
    } else {
        set ys [lmap name $names {lindex [dict get $table $name] 2}]
        pass $item [format "%d pins at release 1.0's coordinates (y %.3f to %.3f um) of run %s, as the pin table gives them" \
            [llength $names] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $run]
    }
}

proc released_pin_items {} {
    global pin_table west_order east_order ports die edge_pin_pitch
    set table {}
    set run ""
    item pin_table {
        if {![file readable $pin_table]} {
            error "cannot read $pin_table"
        }
        lassign [read_pin_table $pin_table] run table
        set counts {west 0 east 0}
        dict for {name row} $table {
            dict incr counts [lindex $row 0]
        }
        pass pin_table "[dict get $counts west] west and [dict get $counts east] east pins of run $run read from $pin_table"
    }
    item west_pins_released {
        released_pins_check west_pins_released $west_order west $run $table
    }
    item east_pins_released {
        released_pins_check east_pins_released $east_order east $run $table
    }

    # north pins centred on the north edge, within one pitch
    item north_pins_centred {
        set xs {}
        dict for {name place} $ports {
            if {[lindex $place 0] eq "north"} {
                lappend xs [lindex $place 2]
            }
        }
        if {[llength $xs] == 0} {
            error "no north pin placed"
        }
        set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set offset [microns [expr {$middle - ([$die xMin] + [$die xMax]) / 2.0}]]
        if {abs($offset) > $edge_pin_pitch} {
            fail north_pins_centred [format "north pins centred %.2f um off the middle of the north edge" $offset]
        } else {
            pass north_pins_centred [format "north pins centred %.2f um from the middle of the north edge" $offset]
        }
    }
}

if {$pin_table eq "none"} {
    # west pins centred on the delay-line SRAMs, within one pitch
    item west_pins_centred {
        set ys [lmap name $west_order {lindex [dict get $ports $name] 3}]
        set pins_middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
        set bottoms [lmap inst $delay {[$inst getBBox] yMin}]
        set tops [lmap inst $delay {[$inst getBBox] yMax}]
        if {[llength $delay] == 0} {
            error "no delay-line macro found"
        }
        set block_middle [expr {([tcl::mathfunc::min {*}$bottoms] + [tcl::mathfunc::max {*}$tops]) / 2.0}]
        set offset [microns [expr {$pins_middle - $block_middle}]]
        if {abs($offset) > $edge_pin_pitch} {
            fail west_pins_centred [format "west pins centred %.2f um off the middle of the delay-line SRAMs" $offset]
        } else {
            pass west_pins_centred [format "west pins centred %.2f um from the middle of the delay-line SRAMs" $offset]
        }
    }
} else {
    released_pin_items
}

# clocks in the south centre: the group's middle within one pitch of the
# die's middle
item clock_pins_centred {
    set xs [lmap name {clk_a clk_b pclk scan_clk} {lindex [dict get $ports $name] 2}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set offset [microns [expr {$middle - ([$die xMin] + [$die xMax]) / 2.0}]]
    if {abs($offset) > $clock_pin_pitch} {
        fail clock_pins_centred [format "clock pins centred %.2f um off the middle of the south edge" $offset]
    } else {
        pass clock_pins_centred [format "clock pins centred %.2f um from the middle of the south edge" $offset]
    }
}

# scan: flops by kind, chains traced from each scan_out back to its scan_in
proc is_register {master_name} {
    regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name
}
proc is_scan_flop {master_name} {
    string match "SDF*" $master_name
}

# flops that the specification keeps off the chains: the clock switch, the
# reset synchronizers, and the asynchronously set or cleared flops (the
# reset retimers' and rx_out_valid)
proc is_listed_exception {inst} {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[string match "u_clk_mux.*" $name] || [string match "*reset_sync*" $name]} {
        return 1
    }
    if {[regexp {^(DFFASR|ASYNC_DFF)} $master_name] &&
        ([string match "*reset_retime*" $name] || [string match "u_rx_path.rx_out_valid*" $name])} {
        return 1
    }
    return 0
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_register $master_name]} continue
    if {[is_scan_flop $master_name]} {
        lappend scan_flops $inst
    } else {
        lappend plain_flops $inst
    }
}

item scan_flops {
    set faults {}
    foreach inst $plain_flops {
        if {![is_listed_exception $inst]} {
            lappend faults "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
        }
    }
    foreach inst $scan_flops {
        set name [$inst getName]
        if {[string match "u_clk_mux.*" $name] || [string match "*reset_sync*" $name]} {
            lappend faults "$name is a scan flop, but the clock switch and reset synchronizers stay off the chains"
        }
    }
    figure scan_flops [llength $scan_flops]
    figure non_scan_flops [llength $plain_flops]
    if {[llength $scan_flops] == 0} {
        lappend faults "no scan flop in the design"
    }
    if {[llength $faults] > 0} {
        fail scan_flops [list_head $faults]
    } else {
        pass scan_flops "[llength $scan_flops] scan flops; [llength $plain_flops] others, all of the clock switch, reset synchronizers or listed asynchronous flops"
    }
}

# the driver of a net, followed back through buffers and inverters:
# {port NAME INVERSIONS}, {pin ITERM INVERSIONS} or {none WHY}
proc source_of {net} {
    set inversions 0
    for {set hops 0} {$hops < 64} {incr hops} {
        if {$net eq "NULL" || $net eq ""} {
            return {none "unconnected"}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return [list none "net [$net getName] has no driver"]
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master_name -> kind]} {
            return [list pin $driver $inversions]
        }
        if {$kind in {INV CKINV}} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return {none "more than 64 buffers"}
}

# clock sources of a net: the clock ports behind it, through buffers,
# inverters, clock gates (their clock input only) and the clock switch
set clock_memo {}
proc clock_sources {net depth} {
    global clock_memo
    if {$net eq "NULL"} {
        return {?unconnected}
    }
    set key [$net getName]
    if {[dict exists $clock_memo $key]} {
        return [dict get $clock_memo $key]
    }
    if {$depth > 40} {
        return {?deep}
    }
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_register $master_name] || [[$inst getMaster] isBlock]} {
            lappend sources "?register"
        } elseif {[string match "ICG*" $master_name]} {
            lappend sources {*}[clock_sources [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
        } else {
            foreach input [$inst getITerms] {
                if {[$input getIoType] ne "INPUT" || [$input getSigType] in {POWER GROUND}} continue
                lappend sources {*}[clock_sources [$input getNet] [expr {$depth + 1}]]
            }
        }
    }
    set sources [lsort -unique $sources]
    dict set clock_memo $key $sources
    return $sources
}

proc clock_domain {inst} {
    set sources [clock_sources [[$inst findITerm CLK] getNet] 0]
    if {"clk_a" in $sources || "clk_b" in $sources} {
        return clk_core
    }
    if {"pclk" in $sources} {
        return pclk
    }
    return "unknown ([join $sources {, }])"
}

# trace each chain from scan_out[k] back to scan_in[k]
set chains {}
set chain_faults {}
set on_chain {}
item scan_chains {
    set scan_names {}
    foreach inst $scan_flops {
        dict set scan_names [$inst getName] $inst
    }
    set unstitched 0
    foreach inst $scan_flops {
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            incr unstitched
        }
    }
    if {$unstitched > 0} {
        lappend chain_faults "$unstitched scan flops have no scan input connected, the chains are not stitched"
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set out_term [$block findBTerm "scan_out\[$chain\]"]
        set in_name "scan_in\[$chain\]"
        if {$out_term eq "NULL" || [$block findBTerm $in_name] eq "NULL"} {
            lappend chain_faults "chain $chain: port scan_in or scan_out missing"
            dict set chains $chain {}
            continue
        }
        set members {}
        set source [source_of [$out_term getNet]]
        set status ""
        while {1} {
            lassign $source kind what
            if {$kind eq "port"} {
                if {$what ne $in_name} {
                    set status "reaches $what, not $in_name"
                } elseif {[llength $members] == 0} {
                    set status "scan_out\[$chain\] is driven straight from $in_name, no flop on the chain"
                }
                break
            }
            if {$kind eq "none"} {
                set status "broken: $what"
                break
            }
            set inst [$what getInst]
            set master_name [[$inst getMaster] getName]
            if {![is_scan_flop $master_name] || [[$what getMTerm] getName] ni {QN Q}} {
                set status "broken: driven by [$inst getName] ($master_name, pin [[$what getMTerm] getName]), not by a scan flop's output"
                break
            }
            set name [$inst getName]
            if {[dict exists $on_chain $name]} {
                set status "[$inst getName] reached twice (on chain [dict get $on_chain $name])"
                break
            }
            dict set on_chain $name $chain
            set members [linsert $members 0 $inst]
            set source [source_of [[$inst findITerm SI] getNet]]
        }
        if {$status ne ""} {
            lappend chain_faults "chain $chain $status"
        }
        dict set chains $chain $members
        figure scan_chain_${chain}_flops [llength $members]
    }
    set loose [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$loose > 0} {
        set names {}
        foreach inst $scan_flops {
            if {![dict exists $on_chain [$inst getName]]} {
                lappend names [$inst getName]
            }
        }
        lappend chain_faults "$loose scan flops on no chain from scan_in to scan_out: [list_head $names 3]"
    }
    if {[llength $chain_faults] > 0} {
        fail scan_chains [list_head $chain_faults 4]
    } else {
        pass scan_chains "$chain_count chains, each from scan_in\[k\] to scan_out\[k\], [dict size $on_chain] scan flops, each on one chain"
    }
}

item scan_enable {
    set faults {}
    foreach inst $scan_flops {
        lassign [source_of [[$inst findITerm SE] getNet]] kind what inversions
        if {$kind ne "port" || $what ne "scan_en"} {
            lappend faults "[$inst getName] scan enable not from scan_en"
        } elseif {$inversions % 2 != 0} {
            lappend faults "[$inst getName] scan enable inverted from scan_en"
        }
    }
    if {[llength $faults] > 0} {
        fail scan_enable [list_head $faults]
    } else {
        pass scan_enable "every scan flop's scan enable comes from scan_en through buffers or pairs of inverters"
    }
}

# one clock domain per chain; the pclk flops on the top chains, as many as
# their share of the scan flops calls for (the integration notes' rule)
item scan_domains {
    if {[dict size $chains] == 0} {
        error "no chain traced"
    }
    set faults {}
    set pclk_found {}
    set pclk_flops 0
    dict for {chain members} $chains {
        set domains {}
        foreach inst $members {
            dict incr domains [clock_domain $inst]
        }
        if {[dict size $domains] > 1} {
            lappend faults "chain $chain mixes [join [lmap {domain count} $domains {format {%d %s} $count $domain}] { and }]"
        }
        if {[dict exists $domains pclk]} {
            lappend pclk_found $chain
            incr pclk_flops [dict get $domains pclk]
        }
        foreach domain [dict keys $domains] {
            if {$domain ni {clk_core pclk}} {
                lappend faults "chain $chain has flops of $domain"
            }
        }
        if {[llength $members] == 0} {
            lappend faults "chain $chain is empty or not traced"
        }
    }
    set share [expr {max(1, round($chain_count * double($pclk_flops) / max(1, [dict size $on_chain])))}]
    set top_chains {}
    for {set chain [expr {$chain_count - $share}]} {$chain < $chain_count} {incr chain} {
        lappend top_chains $chain
    }
    if {$pclk_found ne $top_chains} {
        lappend faults "pclk flops on chains [join $pclk_found {, }], their share calls for the top chains [join $top_chains {, }]"
    }
    if {[llength $faults] > 0} {
        fail scan_domains [list_head $faults]
    } else {
        pass scan_domains "one clock domain per chain, the $pclk_flops pclk flops on chains [join $pclk_found {, }] only"
    }
}

# a synchronizer's first stage is followed on its chain by its second stage,
# and no chain ends on it
item scan_synchronizers {
    set successor {}
    set last {}
    dict for {chain members} $chains {
        foreach inst [lrange $members 0 end-1] next [lrange $members 1 end] {
            dict set successor [$inst getName] $next
        }
        if {[llength $members] > 0} {
            dict set last [[lindex $members end] getName] $chain
        }
    }
    set faults {}
    set firsts 0
    foreach inst $scan_flops {
        set name [$inst getName]
        if {![regexp {^(.*_sync)\.stage\$} $name -> prefix]} continue
        incr firsts
        if {[dict exists $last $name]} {
            lappend faults "chain [dict get $last $name] ends on the first stage $name"
            continue
        }
        if {![dict exists $successor $name]} {
            lappend faults "$name is on no chain"
            continue
        }
        set next [[dict get $successor $name] getName]
        if {![string match "$prefix.data_out\$*" $next]} {
            lappend faults "$name is followed by $next, not by its second stage"
        }
    }
    if {$firsts == 0} {
        lappend faults "no synchronizer first stage found among the scan flops"
    }
    if {[llength $faults] > 0} {
        fail scan_synchronizers [list_head $faults]
    } else {
        pass scan_synchronizers "$firsts synchronizer first stages, each followed by its second stage, none at a chain's end"
    }
}

# routing layers in the flow's settings: every set_routing_layers and every
# top or bottom routing layer option or variable in the flow's scripts
item routing_layers {
    set scripts [lsort [glob -nocomplain -directory $flow_scripts *.tcl]]
    if {[llength $scripts] == 0} {
        error "no script in $flow_scripts"
    }
    set settings {}
    set faults {}
    foreach script $scripts {
        set handle [open $script]
        set number 0
        while {[gets $handle line] >= 0} {
            incr number
            set line [string trim $line]
            if {[string match "#*" $line] ||
                ![regexp -nocase {set_routing_layers|(top|bottom|max|min)_routing_layer} $line]} continue
            set where "[file tail $script]:$number"
            set ranges [regexp -all -inline {\-(signal|clock)\s+M(\d+)-M(\d+)} $line]
            set tops [regexp -all -inline -nocase {(?:-top_routing_layer|max_routing_layer\)?)\s+M(\d+)} $line]
            set bottoms [regexp -all -inline -nocase {(?:-bottom_routing_layer|min_routing_layer\)?)\s+M(\d+)} $line]
            if {[llength $ranges] == 0 && [llength $tops] == 0 && [llength $bottoms] == 0} {
                lappend faults "$where: cannot read '$line'"
                continue
            }
            foreach {all kind bottom top} $ranges {
                lappend settings "$where $kind M$bottom-M$top"
                if {$top > $top_layer || $bottom < 1} {
                    lappend faults "$where: $kind nets on M$bottom-M$top, above M$top_layer"
                }
            }
            foreach {all bottom} $bottoms {
                lappend settings "$where bottom M$bottom"
            }
            foreach {all top} $tops {
                lappend settings "$where top M$top"
                if {$top > $top_layer} {
                    lappend faults "$where: top routing layer M$top, above M$top_layer"
                }
            }
        }
        close $handle
    }
    if {[llength $settings] == 0} {
        lappend faults "no routing layer setting found in $flow_scripts"
    }
    if {[llength $faults] > 0} {
        fail routing_layers [list_head $faults]
    } else {
        pass routing_layers "[join $settings {; }]"
    }
}

summary
