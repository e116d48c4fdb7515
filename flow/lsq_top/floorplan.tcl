source flow/lsq_top/setup.tcl
source flow/common/scan.tcl
source flow/common/tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set site_width 0.054
set row_height 0.270

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# BLOCKS
# Slices by their index, memories of the committed-store buffer by theirs.
set slices {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "lsq_slice" && [regexp {slice\D*(\d)} [$inst getName] -> index]} {
        dict set slices $index $inst
    } elseif {[regexp {g_memory\\?\[(\d)\\?\]} [$inst getName] -> index]} {
        dict set memories $index $inst
    } else {
        error "floorplan: [$inst getName] ([$master getName]) has no place in the floorplan"
    }
}
if {[dict size $slices] != 4 || [dict size $memories] != 2} {
    error "floorplan: found [dict size $slices] slices and [dict size $memories] memories, not 4 and 2"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# OUTLINE
# The slices form a 2 x 2 cluster in the south-west, with channels just under 12 um. The north band
# above it carries the broadcast buses and the merged results; its height comes from its routing
# demand, checked at the first global route. The die is then a 2:1 rectangle, with the data TLB's
# notch (a third of the width, 40% of the height) in the south-east.
set margin 1.08
set channel 12.0
set band 60.0

# SLICE GRID
# A slice's pins stand on its own M3 and M5 tracks and hold an M4 track. The router reaches them only
# where they do so on the top's tracks too, so the slices stand on a grid of 0.144 um in x and
# 0.192 um in y, on which the tracks of M3 to M6 of both levels coincide.
# The global router's gcells are 0.57 um squares from the die's origin (the boxes of its congestion
# report). Where a slice's north edge falls in the upper half of a gcell, the router counts that
# gcell's edge above as closed on M3 and M5, so every pin's wire overflows it. Each row therefore
# takes the grid step whose north edge lies in the lower half of a gcell, at least 0.05 um above its
# lower edge, the south row the first above the core's edge and the north row the last within the
# channel.
set grid_x 0.144
set grid_y 0.192
set gcell 0.57
proc open_edge {bottom} {
    set depth [expr {fmod($bottom + $::slice_height, $::gcell)}]
    return [expr {$depth >= 0.05 && $depth < $::gcell / 2}]
}
set west_x [expr {ceil($margin / $grid_x) * $grid_x}]
set east_x [expr {floor(($west_x + $slice_width + $channel) / $grid_x) * $grid_x}]
set south_y [expr {ceil($margin / $grid_y) * $grid_y}]
while {![open_edge $south_y]} {
    set south_y [expr {$south_y + $grid_y}]
}
set north_y [expr {floor(($south_y + $slice_height + $channel) / $grid_y) * $grid_y}]
while {![open_edge $north_y]} {
    set north_y [expr {$north_y - $grid_y}]
}
set channel_x [expr {$east_x - $west_x - $slice_width}]
set channel_y [expr {$north_y - $south_y - $slice_height}]
set cluster_width [expr {$east_x + $slice_width - $margin}]
set cluster_height [expr {$north_y + $slice_height - $margin}]
set rows [expr {int(ceil(($cluster_height + $band) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set sites [expr {int(round((2 * $die_height - 2 * $margin) / $site_width))}]
set die_width [expr {$sites * $site_width + 2 * $margin}]
floorplan_rows asap7sc7p5t $rows $sites $margin
source $platform/openRoad/make_tracks.tcl
align_tracks_to_cells

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set band_bottom [expr {$core_bottom + $cluster_height}]

# NOTCH
# Its corner lies on the site and row grid. The rows beside it are cut back, so that it keeps the
# same margin as a die edge; a placement blockage and obstructions on every layer keep cells, wires
# and straps out of it.
set notch_x [expr {$core_left + round(($die_width * 2.0 / 3 - $core_left) / $site_width) * $site_width}]
set notch_y [expr {$core_bottom + round((0.4 * $die_height - $core_bottom) / $row_height) * $row_height}]
if {$core_left + $cluster_width > $notch_x - $margin} {
    error "floorplan: the cluster ([format %.2f $cluster_width] um) does not fit west of the notch"
}
set row_end [expr {round(($notch_x - $margin) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round(($notch_y + $margin) * $dbu) || [$box xMax] <= $row_end} {
        continue
    }
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set count [expr {($row_end - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count [$site getWidth]
}
create_blockage -region [list [expr {$notch_x - $margin}] 0 $die_width [expr {$notch_y + $margin}]]
# The TLB's pins meet ours on M5 at the notch's north edge, so there the obstruction stops two
# tracks short of the edge.
set pin_gap 0.096
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set top [expr {[$layer getName] eq "M5" ? $notch_y - $pin_gap : $notch_y}]
    odb::dbObstruction_create $block $layer {*}[lmap value [list $notch_x 0 $die_width $top] { expr {round($value * $dbu)} }]
}

# CLUSTER CHANNELS AND EAST STRIP
# The channels inside the cluster are left to the slices' wires: the south row's pins open into the
# middle channel, and from there climb to M7 over the north row. Between the cluster and the notch,
# below the band, lies the only way from the middle channel to the NE block. The south row's wires to
# the port stage and the buffer take it, and fan out over the first 30 um of the NE block. Rows below
# the band therefore start 30 um east of the notch's west edge, and those beside the notch go.
set halo 1.0
set fan_out 30.0
set row_start [expr {round(($core_left + ceil(($notch_x + $fan_out - $core_left) / $site_width) * $site_width) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($band_bottom * $dbu) || [$box xMin] >= $row_start} {
        continue
    }
    set site [$row getSite]
    set count [expr {([$box xMax] - $row_start) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    if {$count > 0} {
        odb::dbRow_create $block $name $site $row_start $y $orient HORIZONTAL $count [$site getWidth]
    }
}

# PIN STRIP
# About 3,400 wires a column leave the cluster through the band's lower edge, the north row's own
# pins and the south row's M7 wires. Cells in the strip above that edge are held to a fifth of its
# area, so that the wires can turn there.
set strip 15.0
create_blockage -region [list $core_left $band_bottom [expr {$core_left + $cluster_width}] [expr {$band_bottom + $strip}]] -max_density 20

# SLICES
# Slices 0 and 1 form the north row and 2 and 3 the south row, so that each column holds the pair
# that its column merge joins. All are R0 with their pins on the north edge: the north row faces the
# band, the south row the middle channel, from where its wires climb to M7 over the north row.
foreach index {0 1 2 3} {
    set column [expr {$index % 2}]
    set north [expr {$index < 2}]
    set x [expr {$column ? $east_x : $west_x}]
    set y [expr {$north ? $north_y : $south_y}]
    set inst [dict get $slices $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# MEMORIES
# The two buffer memories stand in a row in the middle of the NE block, beside the buffer's logic
# and the drain. Their pins are on one side, so they face each other across a channel (the west one
# mirrored), since both take the same addresses.
set memory_master [[dict get $memories 0] getMaster]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set memory_channel 10.8
set middle_x [expr {($notch_x + $core_right) / 2}]
set middle_y [expr {($notch_y + $core_top) / 2}]
set west [expr {$middle_x - $memory_channel / 2 - $memory_width}]
set east [expr {$middle_x + $memory_channel / 2}]
set memory_y [expr {$core_bottom + round(($middle_y - $memory_height / 2 - $core_bottom) / $row_height) * $row_height}]
foreach {index x orient} [list 0 $west MY 1 $east R0] {
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    set inst [dict get $memories $index]
    place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation $orient -exact
    snap_to_pin_tracks $inst rclk M4
    $inst setPlacementStatus FIRM
}

# TAPS
# Rows are cut 1 um around the blocks; taps stand 25 um apart in each row, within the kit's 30 um.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x $halo -halo_width_y $halo

# Any row piece that got no tap is removed, so that no cell lies out of a tap's reach.
set tapped {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend tapped [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach span [dict get $tapped [$box yMin]] {
            lassign $span left right
            if {$left >= [$box xMin] && $right <= [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        odb::dbRow_destroy $row
        incr removed
    }
}

# POWER GRID
# M1 and M2 rails, M5 and M6 straps over the top's rows, M7 straps across the die, and an M8/M9
# mesh with its pins on M9 for the bumps. The rails between two M5 straps set the drop in the band
# and beside the memories: 10.8 um apart read over 2%, 5.4 um took the long vertical routes' M5
# tracks, and 7.2 um meets the limit. Each buffer memory draws 12 mA over its M4 rails and has a
# grid of its own as in the slice, M5 straps every 1.44 um and M6 and M7 straps every 4.32 um up to
# M8 (run record "Top: static drop at the buffer memories"). The slices and the notch block M1 to
# M6, so the lower straps stop at them.
#
# Each slice draws 64 mW, which the drop analysis feeds in at the middle of each of its 20 M6 power
# pins. Each row of slices therefore has a grid of M7 straps whose VSS and VDD pair straddles the
# slice's middle, 0.31 um to each side, and connects to M8. Over the south row they stand 5.4 um
# apart; over the north row M7 is the south row's only way to the band, so there they stand 21.6 um
# apart as the core's do. M8 and M9 carry no signals. Straps of 0.5 to 1 um need 0.5 um of spacing,
# so M8 has 0.85 um straps every 2.7 um. On M9, straps below 0.5 um need only 0.04 um, so it has
# 0.48 um straps every 1.08 um, which puts about 15 straps of each net under every bump. The same
# mesh on M8 took M7 tracks beside the straps' many vias over the north row (run record "Top:
# closure by class, first round"). Via cuts between M6 and M7 and between M8 and M9 are spread, as
# the default arrays break the kit's via spacing.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 7.2 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 0.85 -spacing 0.5 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.06 -pitch 1.08 -offset 2.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
set north_slices {}
set south_slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lsq_slice"} {
        if {[microns [[$inst getBBox] yMin]] > $core_top / 4} {
            lappend north_slices [$inst getName]
        } else {
            lappend south_slices [$inst getName]
        }
    }
}
foreach {grid names pitch offset} [list slices_north $north_slices 21.6 20.131 slices_south $south_slices 5.4 3.931] {
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $names -halo 0
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.072 -pitch $pitch -offset $offset
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.44 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch 4.32 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}
pdngen

# SCAN
scan_swap SDFHx1_ASAP7_75t_L scan_en

# PINS
# Each interface stands on the edge of its neighbor: the west pins at the band's west end, the
# snoops on the north edge over the NE block, the forwarding results and the drain on the east edge
# above the notch. The TLB addresses stand on the notch's north edge, inside the die's rectangle,
# so they are placed here in name order on M5, one every few tracks.
set sides {
    west  {dispatch_* store_data_* commit_* flush_* violation_* ring_* core_clk core_rst_n scan_*}
    north {snoop_*}
    east  {forward_* drain_*}
    notch {load_addr_* store_addr_*}
}
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        error "floorplan: port $name belongs to no edge"
    }
    dict lappend pins $side $name
}

set notch_pins [lsort -dictionary [dict get $pins notch]]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] track_origin track_count track_step
set first [expr {$notch_x + 2.0}]
set last [expr {$core_right - 2.0}]
set step [expr {($last - $first) / ([llength $notch_pins] - 1)}]
set position $first
foreach name $notch_pins {
    set track [expr {$track_origin + round(($position * $dbu - $track_origin) / $track_step) * $track_step}]
    place_pin -pin_name $name -layer M5 -location [list [microns $track] [expr {$notch_y + 0.042}]] -pin_size {0.024 0.084}
    set position [expr {$position + $step}]
}

set corner_keepout 2.0
set_io_pin_constraint -region left:[format %.3f $band_bottom]-[format %.3f $die_height] -pin_names [dict get $pins west]
set_io_pin_constraint -region top:[format %.3f $notch_x]-[format %.3f $die_width] -pin_names [dict get $pins north]
set_io_pin_constraint -region right:[format %.3f [expr {$notch_y + $margin}]]-[format %.3f $die_height] -pin_names [dict get $pins east]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance $corner_keepout \
    -exclude bottom:[format %.3f [expr {$notch_x - $margin}]]-[format %.3f $die_width] \
    -exclude right:0-[format %.3f [expr {$notch_y + $margin}]]

# REPORT
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set lines {}
lappend lines [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
lappend lines [format "notch from x %.2f and up to y %.2f (%.2f x %.2f um)" $notch_x $notch_y \
    [expr {$die_width - $notch_x}] $notch_y]
lappend lines [format "cluster %.2f x %.2f um, channels %.3f and %.3f um, band %.2f um from y %.2f" \
    $cluster_width $cluster_height $channel_x $channel_y [expr {$core_top - $band_bottom}] $band_bottom]
lappend lines [format "top cells %.1f um2 in %.1f um2 of rows (%.1f%%), %d row pieces without a tap removed" \
    $cell_area $row_area [expr {100 * $cell_area / $row_area}] $removed]
dict for {side names} $pins {
    lappend lines "pins $side: [llength $names]"
}
foreach inst [concat [dict values $slices] [dict values $memories]] {
    lassign [$inst getLocation] x y
    lappend lines [format "%s at %.3f %.3f %s" [$inst getName] [microns $x] [microns $y] [$inst getOrient]]
}
set channel_file [open $reports/floorplan.rpt w]
puts $channel_file [join $lines \n]
close $channel_file
puts [join $lines \n]

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
