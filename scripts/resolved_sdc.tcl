# Every constraint of one SDC file as the timer holds it, written back out,
# so that two versions of the constraints can be compared on one layout.
# Run from the folder whose constraints/ is read.
set platform $::env(PLATFORM_DIR)
set def $::env(DEF)
set sdc $::env(SDC)
set out $::env(OUT)

source [file join [file dirname [info script]] kit_views.tcl]
read_kit_views $platform SS
read_def $def

# settings that the flow may hold when it reads the file
foreach name {clock_tree_built shift_balance gate_clock_lead} {
    if {[info exists ::env(SDC_[string toupper $name])]} {
        set ::$name $::env(SDC_[string toupper $name])
    }
}
read_sdc $sdc
write_sdc -digits 4 $out
