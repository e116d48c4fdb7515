source flow/lsq_slice/setup.tcl
source flow/common/scan.tcl
source flow/common/tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# AREA
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]

# CORE
set site_width 0.054
set row_height 0.270

# NORTH EDGE PINS
# Every signal pin stands on the north edge, on M3 and M5, two tracks apart at least.
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
set corner_keepout 1.0
set pins_per_um [expr {1.0 / (2 * 0.036) + 1.0 / (2 * 0.048)}]
set pins_width [expr {1.1 * $signal_pins / $pins_per_um + 2 * $corner_keepout}]

# The outline was fixed at RTL freeze, where the synthesized cells and macros filled 56% of the
# core at N = 64, and stays as it is when the cell area moves: 3137 sites by 386 rows, 170.478 by
# 106.92 um with the margins below. Cells that fill two points more than that call for a new
# outline, so the floorplan stops there.
set utilization 0.56
set sites 3137
set rows 386
if {$sites * $site_width < $pins_width} {
    error "floorplan: $signal_pins pins need [format %.1f $pins_width] um of north edge"
}
set share [expr {($cell_area + $macro_area) / ($sites * $site_width * $rows * $row_height)}]
if {$share > $utilization + 0.02} {
    error [format "floorplan: the cells fill %.1f%% of the fixed outline, set for %.0f%%" [expr {100 * $share}] [expr {100 * $utilization}]]
}
puts [format "floorplan: the fixed outline holds the cells and macros at %.1f%%" [expr {100 * $share}]]

# The strip along the north edge has no rows, so that wires leave the pins above the macros.
set core_space {0.54 2.16 0.54 0.54}
floorplan_rows asap7sc7p5t $rows $sites $core_space
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]

# MACROS
# The store-data memories stand in a row along the north edge, next to the data pins. Bank k of
# copy 0 and of copy 1 face each other across a channel, pins inward (copy 0 mirrored), since both
# take the same write data; the three pairs share the width evenly.
set channel 18.0
set halo 1.0
set macro_y [expr {$core_bottom + floor(($core_top - $macro_height - $core_bottom) / $row_height) * $row_height}]
set pairs {}
foreach inst $macros {
    if {![regexp {copy\\?\[(\d+)\\?\]\.bank\\?\[(\d+)\\?\]} [$inst getName] -> copy bank]} {
        error "floorplan: [$inst getName] is no store-data bank"
    }
    dict set pairs $bank $copy $inst
}
set pair_count [dict size $pairs]
foreach bank [lsort -integer [dict keys $pairs]] {
    set middle [expr {$core_left + $core_width * (2 * $bank + 1) / (2.0 * $pair_count)}]
    set west [expr {$middle - $channel / 2 - $macro_width}]
    set east [expr {$middle + $channel / 2}]
    set west [expr {$core_left + round(($west - $core_left) / $site_width) * $site_width}]
    set east [expr {$core_left + round(($east - $core_left) / $site_width) * $site_width}]
    place_macro -macro_name [[dict get $pairs $bank 0] getName] -location [list $west $macro_y] -orientation MY -exact
    place_macro -macro_name [[dict get $pairs $bank 1] getName] -location [list $east $macro_y] -orientation R0 -exact
}
foreach inst $macros {
    snap_to_pin_tracks $inst rclk M4
    $inst setPlacementStatus FIRM
}

# TAPS
# Rows are cut 1 um around the macros; taps stand 25 um apart in each row, within the kit's 30 um.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x $halo -halo_width_y $halo

# POWER GRID
# Rails on M1, doubled on M2, straps on M5 every 3.6 um and on M6 every 5.4 um; the pins are on
# M6, where the top's M7 straps land. With M5 every 5.4 um the drop on VSS read 1.12% at the
# memories' clock buffers against the slice's 1%, once the store-data parity trees came in. Each
# memory draws about 7.5 mW, so its grid has M5 straps of its own every 1.44 um, which join its M4
# rails to the core's M6 straps.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY} -halo [list $halo $halo $halo $halo] -default
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.44 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
pdngen

# SCAN
scan_swap SDFHx1_ASAP7_75t_L scan_en

# PINS
set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}
set_io_pin_constraint -region top:* -pin_names $signal_ports
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance $corner_keepout

# REPORT
set lines {}
lappend lines [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width [expr {$core_top - $core_bottom}] \
    [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}]]
lappend lines [format "cells %.1f um2, macros %.1f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * ($core_top - $core_bottom))}]]
lappend lines [format "signal pins %d, north edge room for %d" $signal_pins [expr {int(($core_width - 2 * $corner_keepout) * $pins_per_um)}]]
foreach inst $macros {
    lassign [$inst getLocation] x y
    lappend lines [format "%s at %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
set channel_file [open $reports/floorplan.rpt w]
puts $channel_file [join $lines \n]
close $channel_file
puts [join $lines \n]

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
