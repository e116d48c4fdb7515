# Moves a placed macro down by less than one track pitch, so that the centre of PIN lies on a track of
# LAYER, since the router finds no way into a memory pin off the track grid (DRT-0073). The macro's
# supply vias still land on its rails, which are wider than the move.
proc snap_to_pin_tracks {inst pin layer} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternY 0] origin - step
    set box [[$inst findITerm $pin] getBBox]
    set off [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
    if {$off} {
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - $off}]
        $inst setPlacementStatus $status
    }
    return $off
}
