# Run in the layout tool (or OpenROAD, for a DEF) with FLOW_LEVEL and FLOW_INPUT set.
# (a placed .odb or .def), FLOW_MACROS, FLOW_VIEWS and PLATFORM_DIR in the environment, from the
# project's root. Prints a line for each check and exits with 1 if any fails.

set level $::env(FLOW_LEVEL)
set input $::env(FLOW_INPUT)
set platform $::env(PLATFORM_DIR)

# TARGETS
# From the plan's floorplan and scan sections.
set targets {
    lsq_slice {
        utilization_start 0.56
        utilization_placed 0.75
        pin_sides {* north}
        block_orients {fakeregfile_32x46 {R0 MY}}
        block_rows {fakeregfile_32x46}
        chains 8
        top_layer M6
    }
    lsq_top {
        aspect 2.0
        notch_width 0.3333
        notch_height 0.4
        band 60.0
        channel 12.0
        pin_sides {
            dispatch_* west store_data_* west commit_* west flush_* west violation_* west
            ring_* west core_clk west core_rst_n west {scan_out\[[0-7]\]} north* scan_* west
            load_addr_* notch store_addr_* notch
            forward_* east drain_* east
            snoop_* north
        }
        block_orients {lsq_slice {R0} fakeregfile_64x64 {R0 MY}}
        block_rows {fakeregfile_64x64}
        chains 9
        top_layer M7
    }
}
if {![dict exists $targets $level]} {
    error "check_floorplan: no targets for level $level"
}
set target [dict get $targets $level]

# DESIGN
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $::env(FLOW_MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    foreach view [lsearch -all -inline $::env(FLOW_VIEWS) *.lef] {
        read_lef $view
    }
    read_def $input
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

set failures 0
proc verdict {name passed text} {
    puts [format "%-5s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# BLOCKS AND CELLS
set blocks {}
set cells {}
set flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend blocks $inst
    } else {
        lappend cells $inst
    }
    if {[string match SDF* $name]} {
        incr flops
    } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
        lappend plain_flops [$inst getName]
    }
}

# NOTCH
# The obstructions in the die's south-east corner that cover every routing layer.
set notch {}
if {[dict exists $target notch_width]} {
    set covered {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
            dict set covered [[$box getTechLayer] getName] $box
        }
    }
    set missing {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && ![dict exists $covered [$layer getName]]} {
            lappend missing [$layer getName]
        }
    }
    verdict notch_layers [expr {[dict size $covered] && ![llength $missing]}] \
        [expr {[llength $missing] ? "no obstruction at the south-east corner on [join $missing {, }]" : "obstructions on every routing layer"}]
    if {[dict size $covered]} {
        set notch_left [$die xMax]
        set notch_top 0
        foreach box [dict values $covered] {
            set notch_left [expr {min($notch_left, [$box xMin])}]
            set notch_top [expr {max($notch_top, [$box yMax])}]
        }
        set notch [list $notch_left [$die yMin] [$die xMax] $notch_top]
    }
}

# OUTLINE
if {[dict exists $target aspect]} {
    set aspect [expr {$die_width / $die_height}]
    verdict aspect [expr {abs($aspect - [dict get $target aspect]) <= 0.005 * [dict get $target aspect]}] \
        [format "die %.2f x %.2f um, W/H %.4f (target %g)" $die_width $die_height $aspect [dict get $target aspect]]
}
if {[llength $notch]} {
    lassign $notch notch_left notch_bottom notch_right notch_top
    set width [microns [expr {$notch_right - $notch_left}]]
    set height [microns $notch_top]
    set want_width [expr {[dict get $target notch_width] * $die_width}]
    set want_height [expr {[dict get $target notch_height] * $die_height}]
    verdict notch_size [expr {abs($width - $want_width) <= 1.0 && abs($height - $want_height) <= 1.0}] \
        [format "%.2f x %.2f um (target %.2f x %.2f, within 1 um)" $width $height $want_width $want_height]
}

# KEEP-OUTS
# Nothing of the level's own is placed in the notch, and no row reaches into it.
if {[llength $notch]} {
    set inside {}
    foreach inst [concat $cells $blocks] {
        set box [$inst getBBox]
        if {[$box xMax] > $notch_left && [$box yMin] < $notch_top} {
            lappend inside [$inst getName]
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $notch_left && [$box yMin] < $notch_top} {
            lappend inside [$row getName]
        }
    }
    verdict notch_empty [expr {![llength $inside]}] \
        [expr {[llength $inside] ? "[llength $inside] cells or rows in the notch, such as [lindex $inside 0]" : "no cell or row in the notch"}]
}
set overlaps {}
foreach inst $blocks {
    set outline [$inst getBBox]
    foreach cell $cells {
        set box [$cell getBBox]
        if {[$box xMin] < [$outline xMax] && [$box xMax] > [$outline xMin] && [$box yMin] < [$outline yMax] && [$box yMax] > [$outline yMin]} {
            lappend overlaps "[$cell getName] on [$inst getName]"
        }
    }
}
verdict block_keepout [expr {![llength $overlaps]}] \
    [expr {[llength $overlaps] ? "[llength $overlaps] cells on blocks, such as [lindex $overlaps 0]" : "no cell on a block"}]

# UTILIZATION
set cell_area 0.0
foreach inst [concat $cells $blocks] {
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {[llength $notch]} {
    set core_area [expr {$core_area - [microns [expr {[$core xMax] - $notch_left}]] * [microns [expr {$notch_top - [$core yMin]}]]}]
}
set utilization [expr {$cell_area / $core_area}]
if {[dict exists $target utilization_start]} {
    # The flow sizes the core from the synthesized cells at the starting utilization.
    set setting ""
    set channel [open flow/$level/floorplan.tcl]
    regexp -line {^\s*set utilization\s+([0-9.]+)} [read $channel] -> setting
    close $channel
    verdict utilization_start [expr {$setting ne "" && $setting == [dict get $target utilization_start]}] \
        "floorplan setting [expr {$setting eq "" ? "missing" : $setting}] (target [dict get $target utilization_start])"
    verdict utilization [expr {$utilization <= [dict get $target utilization_placed]}] \
        [format "%.1f%% of the core after placement (at most %.0f%%)" [expr {100 * $utilization}] [expr {100 * [dict get $target utilization_placed]}]]
} else {
    puts [format "NOTE  %-22s %.1f%% of the core outside the notch; the band's routing sets the outline" utilization [expr {100 * $utilization}]]
}

# BLOCKS
set orients {}
set rows {}
foreach inst $blocks {
    set master [[$inst getMaster] getName]
    if {![dict exists $target block_orients $master]} {
        verdict block_orient 0 "[$inst getName] is a $master, which the floorplan does not plan"
        continue
    }
    if {[$inst getOrient] ni [dict get $target block_orients $master]} {
        lappend orients "[$inst getName] [$inst getOrient]"
    }
    if {$master in [dict get $target block_rows]} {
        dict lappend rows $master [[$inst getBBox] yMin]
    }
}
verdict block_orient [expr {![llength $orients]}] \
    [expr {[llength $orients] ? "wrong orientation: [join $orients {, }]" : "[llength $blocks] blocks as planned ([dict get $target block_orients])"}]
foreach master [dict get $target block_rows] {
    set heights [lsort -unique [expr {[dict exists $rows $master] ? [dict get $rows $master] : {}}]]
    verdict block_row [expr {[llength $heights] == 1}] "$master: [expr {[dict exists $rows $master] ? [llength [dict get $rows $master]] : 0}] in [llength $heights] row(s)"
}

# SLICE CLUSTER
# Four slices in a 2 x 2 cluster at the west and south edges, west of the notch, with narrow
# channels, and the band above it at least as high as planned.
if {[dict exists $target channel]} {
    set slices {}
    foreach inst $blocks {
        if {[[$inst getMaster] getName] eq "lsq_slice"} {
            lappend slices [$inst getBBox]
        }
    }
    set xs [lsort -integer -unique [lmap box $slices { $box xMin }]]
    set ys [lsort -integer -unique [lmap box $slices { $box yMin }]]
    set grid_ok [expr {[llength $slices] == 4 && [llength $xs] == 2 && [llength $ys] == 2}]
    verdict cluster $grid_ok "[llength $slices] slices in [llength $xs] columns and [llength $ys] rows"
    if {$grid_ok} {
        set width [expr {[[lindex $slices 0] xMax] - [[lindex $slices 0] xMin]}]
        set height [expr {[[lindex $slices 0] yMax] - [[lindex $slices 0] yMin]}]
        set channel_x [microns [expr {[lindex $xs 1] - [lindex $xs 0] - $width}]]
        set channel_y [microns [expr {[lindex $ys 1] - [lindex $ys 0] - $height}]]
        verdict channels [expr {$channel_x >= 0 && $channel_y >= 0 && $channel_x <= [dict get $target channel] && $channel_y <= [dict get $target channel]}] \
            [format "%.3f um between columns, %.3f um between rows (at most %g)" $channel_x $channel_y [dict get $target channel]]
        # The slices stand on the tracks' common grid, within half a micron of the core's edges.
        set west [expr {[lindex $xs 0] >= [$core xMin] && [microns [expr {[lindex $xs 0] - [$core xMin]}]] < 0.5}]
        set south [expr {[lindex $ys 0] >= [$core yMin] && [microns [expr {[lindex $ys 0] - [$core yMin]}]] < 0.5}]
        set east_end [expr {[lindex $xs 1] + $width}]
        set clear [expr {![llength $notch] || $east_end <= [lindex $notch 0]}]
        verdict cluster_place [expr {$west && $south && $clear}] \
            [format "west edge %s, south edge %s, east end at %.2f um %s the notch" [expr {$west ? "met" : "missed"}] \
                [expr {$south ? "met" : "missed"}] [microns $east_end] [expr {$clear ? "west of" : "into"}]]
        set band [microns [expr {[$core yMax] - [lindex $ys 1] - $height}]]
        verdict band [expr {$band >= [dict get $target band] - 0.3}] \
            [format "%.2f um above the cluster (at least %g)" $band [dict get $target band]]

        # The channels inside the cluster hold the slices' wires and no cell.
        set in_channels {}
        foreach cell $cells {
            set box [$cell getBBox]
            if {[$box xMin] < $east_end && [$box yMin] < [lindex $ys 1] + $height && [$cell isPlaced]} {
                lappend in_channels [$cell getName]
            }
        }
        verdict channels_empty [expr {![llength $in_channels]}] \
            [expr {[llength $in_channels] ? "[llength $in_channels] cells in the cluster, such as [lindex $in_channels 0]" : "no cell in the cluster's channels"}]
    }
}

# PIN SIDES
# A pin's side is the die edge it touches, or the notch's north edge.
set band_bottom [$core yMin]
foreach inst $blocks {
    if {[[$inst getMaster] getName] eq "lsq_slice"} {
        set band_bottom [expr {max($band_bottom, [[$inst getBBox] yMax])}]
    }
}
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern side} [dict get $target pin_sides] {
        if {$want eq "" && [string match $pattern $name]} {
            set want $side
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set side ""
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[llength $notch] && [$box yMin] >= [lindex $notch 3] && [$box yMin] <= [lindex $notch 3] + 200
              && [$box xMin] >= [lindex $notch 0]} {
        set side notch
    }
    # The west pins stand at the band's west end, the east pins above the notch and the north pins
    # over the NE block, each by its centre.
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$level eq "lsq_top" && $side eq "west" && $y < $band_bottom} {
        set side "west below the band"
    }
    if {$level eq "lsq_top" && $side eq "east" && $y < [lindex $notch 3]} {
        set side "east beside the notch"
    }
    if {$level eq "lsq_top" && $side eq "north" && $x < [lindex $notch 0]} {
        set side "north over the band"
    }
    incr counted
    if {![string match $want $side]} {
        lappend wrong "$name on [expr {$side eq {} ? {no edge} : $side}], not $want"
    }
}
verdict pin_sides [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? "[llength $wrong] of $counted pins misplaced, such as [join [lrange $wrong 0 2] {; }]" : "$counted pins on their interfaces' edges"}]

# SCAN
# Before stitching every flop must be a scan flop; after it, each scan_in[k] reaches scan_out[k]
# through scan inputs, slice chains and buffers, and together the chains hold every scan flop.
proc scan_next {net chain} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                lappend found [list end $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* [$master getName]] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend found [list block [$inst findITerm "scan_out\[$bit\]"]]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chains 0
set chained 0
set crossings 0
set faults {}
set expected [dict get $target chains]
set stitched 0
for {set chain 0} {$chain < $expected} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend faults "scan_in\[$chain\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set done 0
    while {!$done} {
        set next [scan_next $net $chain]
        set steps [lsearch -all -inline -not -index 0 $next end]
        if {[llength $steps] == 0 && [llength $next]} {
            set done 1
            incr chains
            if {[string match {*_first$*} $last]} {
                lappend faults "chain $chain ends on $last, a synchronizer's first stage"
            }
            break
        }
        if {[llength $steps] != 1} {
            if {$length > 0 || [llength $steps] > 1} {
                lappend faults "chain $chain splits or stops after $length flops ([llength $steps] next steps)"
            }
            break
        }
        lassign [lindex $steps 0] kind object
        if {$kind eq "flop"} {
            incr length
            set last [$object getName]
            set net [[$object findITerm QN] getNet]
        } else {
            incr crossings
            set net [$object getNet]
        }
        if {$net eq "NULL" || $length > 1000000} {
            lappend faults "chain $chain is open after $length flops"
            break
        }
    }
    if {$length > 0} {
        set stitched 1
    }
    incr chained $length
}
if {$stitched} {
    verdict scan_chains [expr {$chains == $expected && ![llength $faults]}] \
        [expr {[llength $faults] ? [join $faults {; }] : "$chains of $expected chains from scan_in to scan_out"}]
    verdict scan_flops [expr {$chained == $flops}] "$chained of $flops scan flops on the chains, $crossings block chains spliced in"
} else {
    verdict scan_swap [expr {![llength $plain_flops] && $flops > 0}] \
        [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]" : "chains not stitched yet; all $flops flops are scan flops"}]
}

# ROUTING LAYERS
# The flow's own setting, every signal pin, and the global routes once there are any.
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set setting ""
foreach script [glob -nocomplain flow/$level/*.tcl] {
    set channel [open $script]
    regexp -line {^\s*set_routing_layers\s+.*-signal\s+(\S+)-(\S+)} [read $channel] -> low setting
    close $channel
}
verdict layer_setting [expr {$setting ne "" && [[$tech findLayer $setting] getRoutingLevel] <= $top_level}] \
    "flow/$level sets the signal layers up to [expr {$setting eq "" ? "nothing" : $setting}] (at most $top_layer)"
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set guided 1
        if {[[$guide getLayer] getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
verdict signal_layers [expr {![llength $high]}] \
    [expr {[llength $high] ? "[llength $high] pins or nets above $top_layer, such as [lindex $high 0]" : "no signal pin [expr {$guided ? {or global route } : {}}]above $top_layer"}]

# VERDICT
puts "check_floorplan: $level, $failures failed"
if {$failures} {
    exit 1
}
