# GRID TRIAL: static drop of another power grid on a routed top
# A trial, not a check: it rebuilds the top's grid on a copy of a routed database, from the grid
# commands in GRID_FILE, and estimates the static drop on VDD with the instance powers of a sign-off
# run's drop analysis, so that grids can be compared without a new layout. The signal wires are
# taken off first, so the straps are laid as on an empty floorplan. The feed points follow
# flow/bumps.tcl: each VDD bump's 16 um pad on the 40 um chequerboard feeds the M9 straps under it,
# through a square of SOURCE_UM a side at the bump's height.
# Run in the layout tool with FLOW_INPUT (a routed .odb), GRID_FILE, POWER_SCRIPT (the sign-off
# run's ir/VDD.tcl, whose instance powers and layer resistances are read), SOURCE_UM and
# FLOW_OUTPUT (stem of the voltage CSV written).
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]

foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
pdngen -ripup
pdngen -reset
source $::env(GRID_FILE)
pdngen

# Instance powers and layer resistances as the sign-off run's analysis took them
set channel [open $::env(POWER_SCRIPT)]
set text [read $channel]
close $channel
foreach {name variable} {watts powers ohms resistances} {
    if {![regexp "set ::so::$name (\\\[list \[^\\n\]*\\\])\\n" $text -> value]} {
        error "grid_drop: $::env(POWER_SCRIPT) gives no $name"
    }
    eval "set $variable $value"
}
dict for {layer ohms} $resistances {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set power 0.0
    if {[dict exists $powers $name]} {
        set power [dict get $powers $name]
        incr powered
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
puts "grid_drop: powers of $powered of [dict size $powers] instances"

# Feed points, as flow/bumps.tcl places them, on the new M9 straps
set notches [lmap obstruction [$block getObstructions] { $obstruction getBBox }]
set die [$block getDieArea]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
}
set half [expr {$::env(SOURCE_UM) / 2.0}]
set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set points 0
for {set column 0} {20.0 + $column * 40.0 + 8.0 <= [$die xMax] / $dbu} {incr column} {
    for {set row 0} {20.0 + $row * 40.0 + 8.0 <= [$die yMax] / $dbu} {incr row} {
        if {($column + $row) % 2} {
            continue
        }
        set x [expr {20.0 + $column * 40.0}]
        set y [expr {20.0 + $row * 40.0}]
        set over_notch 0
        foreach box $notches {
            if {$x + 8.0 > [$box xMin] / $dbu && $y - 8.0 < [$box yMax] / $dbu} {
                set over_notch 1
            }
        }
        if {$over_notch} {
            continue
        }
        foreach strap $straps {
            lassign $strap centre bottom top
            if {abs($centre - $x) <= 8.0 && $y >= $bottom && $y <= $top} {
                odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($centre - $half) * $dbu)}] \
                    [expr {round(($y - $half) * $dbu)}] [expr {round(($centre + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
                incr points
            }
        }
    }
}
$pin setPlacementStatus FIRM
puts "grid_drop: $points feed points"
analyze_power_grid -net VDD -voltage_file $::env(FLOW_OUTPUT).voltage.csv
