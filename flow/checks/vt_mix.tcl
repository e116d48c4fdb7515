source flow/checks/design.tcl

# Standard cells by threshold flavour. Tap, fill and decap cells are physical only and do not
# count, nor do macros and hardened blocks, whose cells count at their own level.
set limit 0.32
set counts {L 0 R 0 SL 0}
set physical 0
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend other $name
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
verdict flavours [expr {$cells > 0 && ![llength $other]}] \
    [expr {[llength $other] ? "[llength $other] cells of no known flavour, such as [lindex $other 0]" : "$cells standard cells, $physical tap, fill and decap cells left out"}]
if {$cells > 0} {
    set share [expr {double([dict get $counts SL]) / $cells}]
    verdict slvt_share [expr {$share <= $limit}] \
        [format "%.1f%% SLVT (at most %.0f%%): LVT %d, RVT %d, SLVT %d" [expr {100 * $share}] [expr {100 * $limit}] \
            [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
}

finish vt_mix
