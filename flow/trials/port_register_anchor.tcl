# PORT REGISTER TRIAL: west-port output registers held beside their pins
# A trial, not part of the flow: sourced in flow/lsq_top/place.tcl after the first global placement
# (with the block, dbu and the release loop below after the timing-driven placement), it moves each
# register of u_west_port whose output reaches an output port through buffers and inverters alone,
# with those cells, beside its pin, and holds them FIRM through the timing-driven placement. It was
# run on the RTL of commit d9868f3 and of 55ac964 (run record "Top: entry choice after the register").
set core_box [$block getCoreArea]
set inset [expr {2 * $dbu}]
set anchor_distance [expr {20 * $dbu}]
set anchored {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"
        || [string match scan_out* [$bterm getName]]} {
        continue
    }
    set path {}
    set register ""
    for {set step 0} {$step < 4} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[[$driver getMaster] isSequential]} {
            set register $driver
            break
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            break
        }
        lappend path $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$register eq "" || [$register getPlacementStatus] eq "FIRM" || ![string match u_west_port.* [$register getName]]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin] + $inset), [$core_box xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin] + $inset), [$core_box yMax] - $inset)}]
    lassign [$register getLocation] register_x register_y
    if {abs($register_x - $x) + abs($register_y - $y) < $anchor_distance} {
        continue
    }
    foreach inst [list {*}$path $register] {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend anchored $inst
    }
}
puts "place: [llength $anchored] port registers and their drivers moved beside their pins"

# After the timing-driven placement:
#   foreach inst $anchored { $inst setPlacementStatus PLACED }
