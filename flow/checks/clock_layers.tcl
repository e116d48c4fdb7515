source flow/checks/design.tcl

# TARGET
# The layers and the share are the grade's; only those two settings are taken from its script.
set channel [open flow/grade/grade.tcl]
set grade [read $channel]
close $channel
foreach setting {grade_clock_layers grade_clock_layer_share} {
    if {![regexp -line "^set $setting (.*)\$" $grade -> value]} {
        verdict grade 0 "flow/grade/grade.tcl sets no $setting"
        finish clock_layers
    }
    set $setting [lindex $value 0]
}
set layers [dict get $grade_clock_layers $level]
set share_limit $grade_clock_layer_share

# CLOCK NETWORK
lassign [clock_network] above leaves cells unconnected
verdict clock_ports [expr {![llength $unconnected]}] \
    [expr {[llength $unconnected] ? "no net on [join $unconnected {, }]" : "[join $clock_ports {, }]: [llength $above] nets above the leaf level, [llength $leaves] leaf nets"}]

# LENGTH BY LAYER
set lengths {}
set routed 0
set unrouted {}
set shape [odb::dbShape]
foreach net $above {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    incr routed
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
}
if {!$routed} {
    verdict clock_routed 0 "no routed clock: none of the [llength $above] nets above the leaf level has wires"
    finish clock_layers
}
verdict clock_routed [expr {![llength $unrouted]}] \
    [expr {[llength $unrouted] ? "[llength $unrouted] of [llength $above] nets above the leaf level unrouted, such as [lindex $unrouted 0]" : "all $routed nets above the leaf level routed"}]

set total 0
set on_layers 0
set figures {}
foreach layer [lsort -dictionary [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    incr total $length
    if {$layer in $layers} {
        incr on_layers $length
    }
    lappend figures [format "%s %.1f" $layer [microns $length]]
}
set share [expr {$total ? double($on_layers) / $total : 0.0}]
verdict clock_layer_share [expr {$total > 0 && $share >= $share_limit}] \
    [format "%.1f%% of %.1f um on %s (at least %.0f%%)" [expr {100 * $share}] [microns $total] [join $layers -] [expr {100 * $share_limit}]]
puts "NOTE  clock length by layer, um: [join $figures {, }]"

finish clock_layers
