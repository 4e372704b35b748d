# tclsh scripts/flat_sdc.tcl NAME OUT: constraints/NAME as one file, each
# piece that it sources from constraints/ written in its place, as the views
# stage writes a mode's hand-off constraints. A grade's mode file sources its
# period ahead of the shared mode file, so its hand-off file carries both.
if {[llength $argv] != 2} {
    error "flat sdc: usage NAME OUT"
}
lassign $argv name out

proc flat_sdc {name} {
    set file constraints/$name
    if {![file isfile $file]} {
        error "flat sdc: $file not found"
    }
    set text ""
    set channel [open $file]
    foreach line [split [read -nonewline $channel] "\n"] {
        if {[regexp {^\s*source\s+constraints/(\S+\.sdc)\s*$} $line -> piece]} {
            append text "# from $piece\n" [flat_sdc $piece]
        } else {
            append text $line "\n"
        }
    }
    close $channel
    return $text
}

set channel [open $out.part w]
puts -nonewline $channel [flat_sdc $name]
close $channel
file rename -force $out.part $out
