# LEF CHECK
# The LEF is read back as text and held to the database. Any miss stops the session.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc lef_box {values} {
    lmap value $values { expr {round($value * $::dbu)} }
}

# LEF AS WRITTEN
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel
set size {}
set pin_shapes {}
set pin_uses {}
set obstructions {}
set pin ""
set in_obstruction 0
set layer ""
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            set size [lef_box [list [lindex $words 1] [lindex $words 3]]]
        }
        PIN {
            set pin [lindex $words 1]
            dict set pin_shapes $pin {}
        }
        USE {
            if {$pin ne ""} {
                dict set pin_uses $pin [string trimright [lindex $words 1] " ;"]
            }
        }
        OBS {
            set in_obstruction 1
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            set box [lef_box [lrange $words 1 4]]
            if {$in_obstruction} {
                dict lappend obstructions $layer $box
            } elseif {$pin ne ""} {
                dict lappend pin_shapes $pin [list $layer {*}$box]
            }
        }
        END {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                set pin ""
            } elseif {$in_obstruction && [llength $words] == 1} {
                set in_obstruction 0
            }
        }
    }
}

# OUTLINE
set die [$block getDieArea]
if {$size ne [list [$die dx] [$die dy]]} {
    error "check_lef: $lef is [join $size { x }] dbu, the die [$die dx] x [$die dy]"
}

# PINS BY SIDE AND LAYER
# A pin lies on a side of the die or, at the top, on an edge of the notch.
set floorplan_obstructions [$block getObstructions]
set counts {}
set faults {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pin_shapes $name]} {
        lappend faults "pin $name is missing"
        continue
    }
    set use [expr {[dict exists $pin_uses $name] ? [dict get $pin_uses $name] : "SIGNAL"}]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$use ne [$bterm getSigType]} {
            lappend faults "supply pin $name has USE $use"
        }
        continue
    }
    incr signal_pins
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$shape ni [dict get $pin_shapes $name]} {
                lappend faults "pin $name has no shape $shape"
            }
            if {[$box xMin] == [$die xMin]} {
                set side west
            } elseif {[$box xMax] == [$die xMax]} {
                set side east
            } elseif {[$box yMax] == [$die yMax]} {
                set side north
            } elseif {[$box yMin] == [$die yMin]} {
                set side south
            } else {
                set side ""
                foreach obstruction $floorplan_obstructions {
                    set edge [$obstruction getBBox]
                    if {[$box xMin] <= [$edge xMax] && [$box xMax] >= [$edge xMin] &&
                        [$box yMin] <= [$edge yMax] + $dbu && [$box yMax] >= [$edge yMin]} {
                        set side notch
                    }
                }
                if {$side eq ""} {
                    lappend faults "pin $name lies inside the die, on no edge"
                    continue
                }
            }
            dict incr counts "$side $layer"
        }
    }
}
set bterm_names [lmap bterm [$block getBTerms] { $bterm getName }]
foreach name [dict keys $pin_shapes] {
    if {$name ni $bterm_names} {
        lappend faults "pin $name is not a port of $level"
    }
}

# OBSTRUCTIONS
# Each one of the floorplan must lie inside an obstruction of the LEF on its layer. The top's
# floorplan closes its notch on every routing layer, so there they cannot be missing.
if {$level eq "lsq_top" && ![llength $floorplan_obstructions]} {
    lappend faults "the database has no obstruction over the notch"
}
set covered 0
foreach obstruction $floorplan_obstructions {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set inside 0
    if {[dict exists $obstructions $layer]} {
        foreach rect [dict get $obstructions $layer] {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= [$box xMin] && $y0 <= [$box yMin] && $x1 >= [$box xMax] && $y1 >= [$box yMax]} {
                set inside 1
            }
        }
    }
    if {$inside} {
        incr covered
    } else {
        lappend faults "obstruction on $layer at [$box xMin] [$box yMin] [$box xMax] [$box yMax] is open in the LEF"
    }
}

# REPORT
set report [open $reports/lef.rpt w]
puts $report "$lef: $signal_pins signal pins, [llength $floorplan_obstructions] obstructions of the floorplan, $covered inside the LEF's"
foreach key [lsort [dict keys $counts]] {
    puts $report "pins $key [dict get $counts $key]"
}
foreach fault $faults {
    puts $report "fault: $fault"
}
close $report
puts "check_lef: $signal_pins signal pins, [llength $faults] faults; $covered of [llength $floorplan_obstructions] obstructions closed in the LEF"
if {[llength $faults]} {
    error "check_lef: [llength $faults] faults in $lef, the first: [lindex $faults 0]; see $reports/lef.rpt"
}
