# usage: tclsh scripts/check_lef_pins.tcl ABSTRACT.lef ROUTED.def

proc fail {message} {
    puts "LEF PINS FAIL: $message"
    exit 1
}

proc read_file {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# microns of the abstract in database units of the DEF
proc to_units {value units where} {
    if {![string is double -strict $value]} {
        fail "$where: $value is not a number"
    }
    set scaled [expr {$value * $units}]
    set whole [expr {round($scaled)}]
    if {abs($scaled - $whole) > 1e-6} {
        fail "$where: $value um is off the DEF grid of 1/$units um"
    }
    return $whole
}

proc missing_from {shapes others} {
    set missing {}
    foreach shape $shapes {
        if {$shape ni $others} {
            lappend missing $shape
        }
    }
    return $missing
}

proc normal_rect {layer x1 y1 x2 y2} {
    list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
}

if {$argc != 2} {
    fail "usage: tclsh scripts/check_lef_pins.tcl ABSTRACT.lef ROUTED.def"
}
lassign $argv lef_file def_file
set lef_text [read_file $lef_file]
set def_text [read_file $def_file]

# DEF header and pins
if {![regexp -line {^\s*UNITS DISTANCE MICRONS (\d+) ;} $def_text -> units]} {
    fail "$def_file has no UNITS DISTANCE MICRONS line"
}
if {![regexp -line {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $def_text -> die_x1 die_y1 die_x2 die_y2]} {
    fail "$def_file has no rectangular DIEAREA"
}
set start [string first "\nPINS " $def_text]
set stop [string first "\nEND PINS" $def_text]
if {$start < 0 || $stop < $start} {
    fail "$def_file has no PINS section"
}
set section [string range $def_text $start+1 $stop]
if {![regexp {^PINS (\d+) ;} $section -> declared]} {
    fail "$def_file: unparsed PINS header"
}
set section [string range $section [string first ";" $section]+1 end]

set def_pins {}
foreach statement [lrange [split $section ";"] 0 end-1] {
    set words [regexp -all -inline {\S+} $statement]
    if {[lindex $words 0] ne "-" || [llength $words] < 2} {
        fail "$def_file: unparsed pin statement: [string trim $statement]"
    }
    set name [lindex $words 1]
    if {[dict exists $def_pins $name]} {
        fail "$def_file: pin $name is listed twice"
    }
    set direction ""
    set use SIGNAL
    set ports {}
    set shapes {}
    set place {}
    set index 2
    while {$index < [llength $words]} {
        set word [lindex $words $index]
        if {$word ne "+"} {
            fail "$def_file: pin $name: unparsed word $word"
        }
        set keyword [lindex $words $index+1]
        switch -- $keyword {
            NET {
                incr index 3
            }
            SPECIAL {
                incr index 2
            }
            DIRECTION {
                set direction [lindex $words $index+2]
                incr index 3
            }
            USE {
                set use [lindex $words $index+2]
                incr index 3
            }
            PORT {
                if {[llength $shapes] || [llength $place]} {
                    lappend ports [list $shapes $place]
                }
                set shapes {}
                set place {}
                incr index 2
            }
            LAYER {
                set fields [lrange $words $index+2 $index+10]
                if {![regexp {^(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $fields -> layer x1 y1 x2 y2]} {
                    fail "$def_file: pin $name: unparsed shape: + LAYER $fields"
                }
                lappend shapes [list $layer $x1 $y1 $x2 $y2]
                incr index 11
            }
            FIXED - PLACED - COVER {
                set fields [lrange $words $index+2 $index+6]
                if {![regexp {^\( (-?\d+) (-?\d+) \) (\S+)$} $fields -> x y orientation]} {
                    fail "$def_file: pin $name: unparsed placement: + $keyword $fields"
                }
                if {$orientation ne "N"} {
                    fail "$def_file: pin $name: orientation $orientation is not handled"
                }
                set place [list $x $y]
                incr index 7
            }
            default {
                fail "$def_file: pin $name: unparsed keyword $keyword"
            }
        }
    }
    lappend ports [list $shapes $place]
    set absolute {}
    foreach port $ports {
        lassign $port shapes place
        if {![llength $shapes] || ![llength $place]} {
            fail "$def_file: pin $name has a port without a shape or a placement"
        }
        lassign $place x y
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            lappend absolute [normal_rect $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    dict set def_pins $name [list $direction $use [lsort $absolute]]
}
if {[dict size $def_pins] != $declared} {
    fail "$def_file declares $declared pins and lists [dict size $def_pins]"
}

# abstract
set lef_pins {}
set macros 0
set state top
set line_number 0
foreach line [split $lef_text "\n"] {
    incr line_number
    set where "$lef_file line $line_number"
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {![llength $words]} {
        continue
    }
    set keyword [lindex $words 0]
    switch -- $state {
        top {
            switch -- $keyword {
                VERSION - BUSBITCHARS - DIVIDERCHAR {
                }
                UNITS {
                    set state units
                }
                MACRO {
                    incr macros
                    set macro [lindex $words 1]
                    set lef_x 0
                    set lef_y 0
                    set state macro
                }
                END {
                    if {$words ne "END LIBRARY"} {
                        fail "$where: unparsed line: $line"
                    }
                    set state done
                }
                default {
                    fail "$where: unparsed line: $line"
                }
            }
        }
        units {
            if {$keyword eq "DATABASE"} {
            } elseif {$words eq "END UNITS"} {
                set state top
            } else {
                fail "$where: unparsed line: $line"
            }
        }
        macro {
            switch -- $keyword {
                FOREIGN - CLASS - SYMMETRY - SITE {
                }
                ORIGIN {
                    lassign [lrange $words 1 2] lef_x lef_y
                }
                SIZE {
                    if {[llength $words] != 5 || [lindex $words 2] ne "BY"} {
                        fail "$where: unparsed line: $line"
                    }
                    set size [list [lindex $words 1] [lindex $words 3]]
                }
                PIN {
                    set pin [lindex $words 1]
                    if {[dict exists $lef_pins $pin]} {
                        fail "$where: pin $pin is listed twice"
                    }
                    set direction ""
                    set use SIGNAL
                    set shapes {}
                    set layer ""
                    set state pin
                }
                OBS {
                    set state obstruction
                }
                END {
                    if {[lindex $words 1] ne $macro} {
                        fail "$where: unparsed line: $line"
                    }
                    set state top
                }
                default {
                    fail "$where: unparsed line: $line"
                }
            }
        }
        pin - port {
            switch -- $keyword {
                DIRECTION {
                    set direction [lindex $words 1]
                }
                USE {
                    set use [lindex $words 1]
                }
                SHAPE {
                }
                PORT {
                    set state port
                }
                LAYER {
                    if {$state ne "port" || [llength $words] != 3} {
                        fail "$where: unparsed line: $line"
                    }
                    set layer [lindex $words 1]
                }
                RECT {
                    if {$state ne "port" || $layer eq "" || [llength $words] != 6 || [lindex $words 5] ne ";"} {
                        fail "$where: unparsed line: $line"
                    }
                    set corners {}
                    foreach value [lrange $words 1 4] offset [list $lef_x $lef_y $lef_x $lef_y] \
                            die [list $die_x1 $die_y1 $die_x1 $die_y1] {
                        lappend corners [expr {[to_units $value $units $where] - [to_units $offset $units $where] + $die}]
                    }
                    lappend shapes [normal_rect $layer {*}$corners]
                }
                END {
                    if {$state eq "port" && [llength $words] == 1} {
                        set state pin
                        set layer ""
                    } elseif {$state eq "pin" && [lindex $words 1] eq $pin} {
                        dict set lef_pins $pin [list $direction $use [lsort $shapes]]
                        set state macro
                    } else {
                        fail "$where: unparsed line: $line"
                    }
                }
                default {
                    fail "$where: unparsed line: $line"
                }
            }
        }
        obstruction {
            if {$keyword in {LAYER RECT}} {
            } elseif {$words eq "END"} {
                set state macro
            } else {
                fail "$where: unparsed line: $line"
            }
        }
        done {
            fail "$where: text after END LIBRARY: $line"
        }
    }
}
if {$state ne "done" || $macros != 1} {
    fail "$lef_file: expected one macro ending in END LIBRARY, found $macros macros and stopped in state $state"
}

# outline
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set lef_width [to_units [lindex $size 0] $units "$lef_file SIZE"]
set lef_height [to_units [lindex $size 1] $units "$lef_file SIZE"]
set differences {}
if {$lef_width != $die_width || $lef_height != $die_height} {
    lappend differences "outline: abstract $lef_width x $lef_height, DEF die $die_width x $die_height (database units)"
}

# pins by name, then direction, use, and every shape with its layer
foreach name [lsort [dict keys $def_pins]] {
    if {![dict exists $lef_pins $name]} {
        lappend differences "pin $name: in the DEF only"
    }
}
set shape_count 0
foreach name [lsort [dict keys $lef_pins]] {
    if {![dict exists $def_pins $name]} {
        lappend differences "pin $name: in the abstract only"
        continue
    }
    lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
    lassign [dict get $def_pins $name] def_direction def_use def_shapes
    if {$lef_direction ne $def_direction} {
        lappend differences "pin $name: direction $lef_direction in the abstract, $def_direction in the DEF"
    }
    if {$lef_use ne $def_use} {
        lappend differences "pin $name: use $lef_use in the abstract, $def_use in the DEF"
    }
    if {$lef_shapes ne $def_shapes} {
        set only_lef [missing_from $lef_shapes $def_shapes]
        set only_def [missing_from $def_shapes $lef_shapes]
        lappend differences "pin $name: shapes in the abstract only {$only_lef}, in the DEF only {$only_def} (layer and database units)"
    }
    incr shape_count [llength $lef_shapes]
}

set compared [dict size $lef_pins]
foreach difference $differences {
    puts $difference
}
if {[llength $differences]} {
    fail "[llength $differences] differences between $lef_file and the pins of $def_file"
}
puts "LEF PINS PASS: $compared pins and $shape_count shapes of $lef_file equal the pins of $def_file in name, direction, use, layer and position"
