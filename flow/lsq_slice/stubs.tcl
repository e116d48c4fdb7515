# PIN STUBS
# A macro output that nothing reads keeps its pin square alone in the GDS, and the memories' pins
# are 24 nm squares on M4, under the deck's minimum horizontal width of 44 nm (M4.W.5) and the
# layer's minimum area. Each such pin gets a stub of its own net on its track, reaching inside_um
# into the macro (short of its obstruction) and outside_um beyond its edge, where only the pin's own
# wire would run. The route stage lays them before the detailed route, which routes the other nets
# around them. Returns the number of stubs.
proc stub_unread_macro_pins {inside_um outside_um} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inside [expr {round($inside_um * $dbu)}]
    set outside [expr {round($outside_um * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getWire] ne "NULL"
                || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
                continue
            }
            set mpins [[$iterm getMTerm] getMPins]
            if {[llength $mpins] != 1 || [llength [[lindex $mpins 0] getGeometry]] != 1} {
                error "stubs: [$inst getName]/[[$iterm getMTerm] getName] has not one pin shape"
            }
            set pin [$iterm getBBox]
            set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
            set half [expr {[$layer getWidth] / 2}]
            if {[$pin yMax] - [$pin yMin] != 2 * $half} {
                error "stubs: [$inst getName]/[[$iterm getMTerm] getName] is not one track high"
            }
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            # Outwards (+1) or inwards (-1) from the macro's edge along the pin's track
            if {[$pin xMin] == [$outline xMin]} {
                set edge [$pin xMin]
                set out -1
            } elseif {[$pin xMax] == [$outline xMax]} {
                set edge [$pin xMax]
                set out 1
            } else {
                error "stubs: [$inst getName]/[[$iterm getMTerm] getName] is not on the west or east edge"
            }
            set from [expr {$edge - $out * ($inside - $half)}]
            set to [expr {$edge + $out * ($outside - $half)}]
            set wire [odb::dbWire_create $net]
            set encoder [odb::dbWireEncoder]
            $encoder begin $wire
            $encoder newPath $layer ROUTED
            $encoder addPoint $from $y
            $encoder addPoint $to $y
            $encoder end
            incr count
        }
    }
    return $count
}

# The stubs' wires taken off again, for a wiring check that would count them as dead ends. Returns
# the number taken off.
proc remove_stubs {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getWire] ne "NULL"
                && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbWire_destroy [$net getWire]
                incr count
            }
        }
    }
    return $count
}
