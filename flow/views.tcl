set final_dir $::env(FLOW_DIR)/final
set views_dir $::env(VIEWS_DIR)
set stage_dir $::env(STAGE_DIR)

# A mode's constraints as one file, each piece that it sources from
# constraints/ written in its place, less the lines that match drop.
proc flat_sdc {name drop} {
    set text ""
    set channel [open constraints/$name]
    foreach line [split [read -nonewline $channel] "\n"] {
        if {[regexp {^\s*source\s+constraints/(\S+\.sdc)\s*$} $line -> piece]} {
            append text "# from $piece\n" [flat_sdc $piece $drop]
        } elseif {$drop eq "" || ![regexp $drop $line]} {
            append text $line "\n"
        }
    }
    close $channel
    return $text
}

proc write_text {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

# abstract and constraints
if {$::env(CORNER) eq ""} {
    read_db $final_dir/im2c.odb

    # Signals use M1 to M7, so each of them is closed over the whole block
    # and the chip routes over it from M8. The M7 supply straps are the pins.
    write_abstract_lef -bloat_occupied_layers $views_dir/im2c.lef

    # sign-off constraints by mode, driving cells included
    foreach mode {func_A func_B shift} {
        write_text $views_dir/im2c_$mode.sdc [flat_sdc im2c_$mode.sdc ""]
    }

    # The model writer counts the driving cell of the clock ports into every
    # arc, so the constraints of the timing models leave out every
    # set_driving_cell line.
    foreach mode {func_A func_B shift} {
        set full [flat_sdc im2c_$mode.sdc ""]
        set model [flat_sdc im2c_$mode.sdc {^\s*set_driving_cell\s}]
        set dropped [expr {[llength [split $full "\n"]] - [llength [split $model "\n"]]}]
        if {$dropped == 0 || [string first set_driving_cell $model] >= 0} {
            error "views: $dropped set_driving_cell lines taken out of $mode, and [regexp -all set_driving_cell $model] left"
        }
        write_text $stage_dir/im2c_$mode.model.sdc $model
        puts "views: $dropped set_driving_cell lines left out of the $mode constraints of the timing model"
    }
} else {
    # One mode and one corner a session. With a second corner loaded, every
    # model gets the slow corner's clock-to-output.
    set mode $::env(MODE)
    set corners $::env(CORNER)
    read_db $final_dir/im2c.odb
    source flow/setup.tcl

    # The port budgets count from the mean clock arrival, which needs the
    # parasitics while the constraints are read. The SPEF is read again after
    # the loads that the constraints set.
    set ::clock_tree_built 1
    read_spef $final_dir/im2c.spef
    read_sdc $stage_dir/im2c_$mode.model.sdc
    set_propagated_clock [all_clocks]
    read_spef $final_dir/im2c.spef

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_timing_model -library_name im2c_${mode}_$corners -cell_name im2c $views_dir/im2c_${mode}_$corners.lib
}
