source flow/lsq_top/setup.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# CLOCK ESTIMATE
# Clocks stay ideal until the tree is built; the port budgets already count from the registers'
# mean arrival. The leaves get the slew that a tree on M6 and M7 gives them.
set_clock_transition 40 [all_clocks]

# FIRST PLACEMENT
# The top fills a fifth of its rows, and the placer draws it towards the slices' pins in the band.
# A low density target spreads it into the NE block, so that the band keeps tracks for the slices'
# buses.
set density 0.35
global_placement -density $density

# WEST OUTPUT CONES BESIDE THEIR PINS
# Budgets leave a west output about 330 ps after its register's clock, once the derates have taken
# their share of the tree that the register and the reference do not share. The wire-length
# placement put the dispatch offers' registers and their output selects next to the allocation's
# reserves, 150 to 200 um east of the pins, so that the fire register's fan-out ran east to them and
# each result ran back west through four buffers (run record "Top: output cones and scan hops"). The
# cells between a west output and the registers behind it, and each of those registers that feeds
# nothing else, are therefore moved to the pins' edge at the height of the pins that they serve,
# and held there through the timing-driven placement. Their register inputs have the whole cycle.
# This comes before the scan chains are stitched, so that the chains follow the moved registers.
proc cone_cells {net depth cells} {
    upvar $cells found
    if {$depth > 8} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return
        }
        set name [$inst getName]
        if {[$master isSequential]} {
            dict set found registers $name 1
            return
        }
        if {[dict exists $found logic $name]} {
            return
        }
        dict set found logic $name 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
                cone_cells [$input getNet] [expr {$depth + 1}] found
            }
        }
    }
}

proc anchor_west_outputs {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set west_x [expr {[$core xMin] + 3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    # Pin heights served by each cell
    set heights {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[$box xMin] != [[$block getDieArea] xMin] || [string match scan_* [$bterm getName]]} {
            continue
        }
        set found {logic {} registers {}}
        cone_cells $net 0 found
        foreach kind {logic registers} {
            foreach name [dict keys [dict get $found $kind]] {
                dict lappend heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
                dict set kinds $name $kind
            }
        }
    }
    # A register moves only if every load of its outputs lies in the cones.
    set moved {}
    dict for {name ys} $heights {
        set inst [$block findInst $name]
        if {[dict get $kinds $name] eq "registers"} {
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
                        continue
                    }
                    if {[$load isInputSignal] && ![dict exists $heights [[$load getInst] getName]]} {
                        set inside 0
                    }
                }
            }
            if {!$inside} {
                continue
            }
        }
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $west_x $y
        $inst setPlacementStatus FIRM
        lappend moved $inst
    }
    return $moved
}
set anchored [anchor_west_outputs]
puts "place: [llength $anchored] cells of the west output cones held beside their pins"

# CLOCK GATES BESIDE THEIR ENABLE PINS
# A port register's clock gate takes its enable from the port's valid pin in the same cycle, and
# its clock comes early by the depth of the subtree behind it. The port stage's address registers
# spread over the 250 um between the notch pins and the slices that they feed, and their gates
# stood among them, 300 um of wire from the valid pins (run record "Top: output cones and scan
# hops"). Each clock gate whose enable comes from an input pin through at most two gates is
# therefore moved with those gates beside the pin, and held there through the timing-driven
# placement. The enable gates stay there; the clock tree step moves the clock gates back among
# their registers, and their scan-enable pins, whose tree is built below with the gates at the
# pins, then end 200 um from their leaf buffer (0.32 ns of slew at sign-off).
proc enable_cone {net depth} {
    if {[llength [$net getBTerms]]} {
        return [list [lindex [$net getBTerms] 0]]
    }
    if {$depth >= 2} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            return {}
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
                set found [enable_cone [$input getNet] [expr {$depth + 1}]]
                if {[llength $found]} {
                    return [linsert $found 1 $inst]
                }
            }
        }
    }
    return {}
}

proc anchor_input_gates {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set inset [expr {3 * $dbu}]
    set moved {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set enable [[$inst findITerm ENA] getNet]
        if {$enable eq "NULL"} {
            continue
        }
        set cone [enable_cone $enable 0]
        if {![llength $cone]} {
            continue
        }
        set bterm [lindex $cone 0]
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] == [$die xMin]} {
            set x [expr {[$core xMin] + $inset}]
        } elseif {[$box xMax] == [$die xMax]} {
            set x [expr {[$core xMax] - $inset}]
        } elseif {[$box yMax] == [$die yMax]} {
            set y [expr {[$core yMax] - $inset}]
        } else {
            # a pin on the notch's north edge
            set y [expr {[$box yMax] + $inset}]
        }
        foreach cell [concat [lrange $cone 1 end] [list $inst]] {
            $cell setLocation $x $y
            $cell setPlacementStatus FIRM
            lappend moved $cell
        }
    }
    return $moved
}
set gates [anchor_input_gates]
puts "place: [llength $gates] clock gates and enable gates held beside their enable pins"
lappend anchored {*}$gates

# SCAN CHAINS
# Eight chains on core_clk and one on ring_clk, stitched by place. None ends on the first stage of a
# synchronizer (reset_first, sync_first). Columns are walked from south to north, so that each chain
# ends at the north edge, where its scan output pin is then placed.
scan_stitch {core_clk {0 1 2 3 4 5 6 7} ring_clk {8}} 5.0 {*_first$*} 1

# Chain k of every slice is spliced in ahead of the top's own flops of chain k: from the west pin
# through slices 0, 1, 3 and 2, round the cluster, to the first top flop.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lsq_slice" && [regexp {slice\D*(\d)} [$inst getName] -> index]} {
        dict set slices $index $inst
    }
}
set slice_order {0 1 3 2}
foreach chain {0 1 2 3 4 5 6 7} {
    set pin "scan_in\[$chain\]"
    set source [[$block findBTerm $pin] getNet]
    set first_flop ""
    foreach iterm [$source getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "lsq_slice"} {
            $iterm disconnect
        } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            set first_flop $iterm
        }
    }
    if {$first_flop eq ""} {
        error "place: chain $chain has no top flop"
    }
    foreach index $slice_order {
        set inst [dict get $slices $index]
        [$inst findITerm "scan_in\[$chain\]"] connect $source
        set output [$inst findITerm "scan_out\[$chain\]"]
        set source [$output getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_slice${index}_chain$chain"]
            $output connect $source
        }
    }
    $first_flop disconnect
    $first_flop connect $source
}

# In functional mode a scan output keeps the budget of any other port, which a chain that ends far
# from its pin cannot meet. The core chains' outputs therefore stand on the north edge above the
# last flop of their chain, two M5 tracks clear of any other pin.
set tech [ord::get_db_tech]
set die [$block getDieArea]
lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] track_origin track_count track_step
set taken {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMax] == [$die yMax]} {
            lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
foreach chain {0 1 2 3 4 5 6 7} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set last ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
            foreach input [[[$buffer findITerm A] getNet] getITerms] {
                if {[$input isOutputSignal]} {
                    set last [$input getInst]
                }
            }
        }
    }
    if {$last eq ""} {
        error "place: chain $chain has no last flop"
    }
    lassign [$last getLocation] x y
    set track [expr {$track_origin + round(double($x - $track_origin) / $track_step) * $track_step}]
    while {[llength $taken] && [tcl::mathfunc::min {*}[lmap other $taken { expr {abs($other - $track)} }]] < 2 * $track_step} {
        incr track $track_step
    }
    lappend taken $track
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 \
        -location [list [expr {double($track) / $dbu}] [expr {double([$die yMax]) / $dbu - 0.042}]] -pin_size {0.024 0.084}
}

# The tie cells that held the scan outputs low drive nothing now.
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [[[lindex [$inst getITerms] 0] getNet] getITerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}

# PORT BUFFERS
# A port that meets logic gets a buffer beside its pin (the ring inputs feed the ring node's header
# decoder). Ports that meet only registers, the slices' pins or a buffer keep their wire: a buffer
# on every port broke hold at FF by 19 ps on the west inputs, whose registers then had no room for
# hold cells (run record "Top: closure by class, first round").
proc port_meets_logic {net} {
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential] || [regexp {^(BUF|HB)} [$master getName]]} {
            continue
        }
        return 1
    }
    return 0
}
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [regexp {^(core_clk|ring_clk|scan_en)$} [$bterm getName]]} {
        continue
    }
    if {![port_meets_logic $net]} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] -location $location \
            -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [list [$bterm getName]] -location $location \
            -buffer_name port_buffer -net_name port_net
    }
    incr port_buffers
}
puts "place: $port_buffers ports that meet logic get a buffer"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $density
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}

# HOPS
# South-row pins whose logic lies in the band get a buffer in the band straight above them, and the
# router takes the wire between over the north row.
source flow/lsq_top/hops.tcl
set slice_insts [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] lsq_slice]
set slice_insts [lmap pair $slice_insts {lindex $pair 0}]
set hop_band [tcl::mathfunc::max {*}[lmap inst $slice_insts {[$inst getBBox] yMax}]]
set hop_east [tcl::mathfunc::min {*}[lmap obstruction [$block getObstructions] {[$obstruction getBBox] xMin}]]
set south_row [lmap inst $slice_insts {expr {[[$inst getBBox] yMax] < $hop_band ? $inst : [continue]}}]
# A slice's input pin at the end of a hop read up to 0.31 ns of slew behind a BUFx6f (run record
# "Top: closure by class, second round"), so the hops down to the pins have BUFx12f.
set hops [hop_buffers $south_row $hop_band $hop_east BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
puts "place: $hops hop buffers above [llength $south_row] slices of the south row"
set scan_hops [hop_scan_buffers $south_row $hop_band BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
puts "place: $scan_hops scan hop buffers above the south row's scan pins"

# SCAN ENABLE TREE
# Leaves of 12 loads, branches of 10, a root at the pin and repeaters every 40 um; the repairs leave
# it as it is. With leaves of 24 and repeaters every 80 um, 394 scan-enable pins of the flops, 19
# leaf outputs and the inputs of the repeaters on the band's long runs (up to 0.29 ns) read over
# 120 ps of slew at sign-off.
scan_enable_tree scan_en BUFx4f_ASAP7_75t_R 12 BUFx12f_ASAP7_75t_R 10 BUFx16f_ASAP7_75t_R 40

# REPAIR
# Legalizing moves the buffers that the timing repair put into the strips kept free for wires, so
# the repair runs once more on the legal placement, then on every failing endpoint.
estimate_parasitics -placement
repair_design_with_case_ports
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement

# TIMING REPORTS
# Slow corner, functional mode, with the end-of-life derates of the grade.
report_checks -path_delay max -group_path_count 20 -format full -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_failing_endpoints $reports/failing_paths.tsv
report_design_area > $reports/area.rpt

# Worst path of each start and end group, for the RTL owners.
set worst [open $reports/worst_paths.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $worst [format "%8.1f  %s -> %s" [get_property $path slack] $start $end]
}
close $worst

# SUMMARY
# The timer's figures are in seconds.
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set cells 0
set area 0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}

# FIRST GLOBAL ROUTE
# With the trial views of the slices. The clock nets, still without a tree, are left out. The band
# must show no overflow before the outline is fixed, so the congested cells are counted there too.
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lsq_slice"} {
        lappend slice_boxes [$inst getBBox]
    }
}
set band_bottom [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box yMax }]]
set cluster_right [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box xMax }]]
set middle_bottom [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box yMax }]]
set middle_top [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box yMin }]]
set column_left [tcl::mathfunc::min {*}[lmap box $slice_boxes { $box xMax }]]
set column_right [tcl::mathfunc::max {*}[lmap box $slice_boxes { $box xMin }]]
set notch_x [tcl::mathfunc::min {*}[lmap obstruction [$block getObstructions] { [$obstruction getBBox] xMin }]]

# The platform's capacity cut for pins and vias holds everywhere but on M7 over the slices, where
# the south row's wires run straight to the band with neither. M7 is cut by 5% there, and by 25% in
# total elsewhere (5% and then 21%).
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.05
set die [$block getDieArea]
set outside_slices [list \
    [list [$die xMin] $band_bottom [$die xMax] [$die yMax]] \
    [list $cluster_right [$die yMin] [$die xMax] $band_bottom] \
    [list [$die xMin] $middle_bottom $cluster_right $middle_top] \
    [list $column_left [$die yMin] $column_right $band_bottom]]
foreach box $outside_slices {
    set_global_routing_region_adjustment [lmap value $box { expr {double($value) / $dbu}}] -layer M7 -adjustment 0.21
}
set clock_fanout 1000
global_route -allow_congestion -skip_large_fanout_nets $clock_fanout -verbose \
    -congestion_report_file $reports/congestion.rpt

# Overflow by region, from the congestion report: the band above the cluster and west of the
# notch, the middle channel and the north row over which the south row climbs, and the rest.
set regions {band 0 channel 0 {north row} 0 rest 0}
set excess {band 0 channel 0 {north row} 0 rest 0}
set channel [open $reports/congestion.rpt]
foreach {- congestion x1 y1 x2 y2} [regexp -all -inline {congestion:(\d+)\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} [read $channel]] {
    set x [expr {($x1 + $x2) / 2 * $dbu}]
    set y [expr {($y1 + $y2) / 2 * $dbu}]
    if {$y >= $band_bottom && $x < $notch_x} {
        set region band
    } elseif {$x < $cluster_right && $y >= $middle_bottom && $y < $middle_top} {
        set region channel
    } elseif {$x < $cluster_right && $y >= $middle_top && $y < $band_bottom} {
        set region {north row}
    } else {
        set region rest
    }
    dict incr regions $region
    dict incr excess $region $congestion
}
close $channel
set overflow [tcl::mathop::+ {*}[dict values $excess]]

estimate_parasitics -global_routing
set routed_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
report_checks -path_delay max -group_path_count 10 -format full -digits 1 > $reports/setup_routed.rpt

set lines {}
lappend lines [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (SS with derates, placed, ideal clocks)" \
    $wns [expr {min(0, $tns)}] $hold]
lappend lines [format "setup WNS %.1f ps with global-route parasitics" $routed_wns]
lappend lines [format "cells %d (taps and blocks aside), cell area %.1f um2" $cells $area]
lappend lines [format "threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $flavours L] [dict get $flavours R] \
    [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
# The report stops at 20,000 gcell edges, the worst first; a full one gives lower bounds only.
set edges [tcl::mathop::+ {*}[dict values $regions]]
lappend lines [format "global route overflow %s%d tracks over %d congested gcell edges (band above y %.2f and west of x %.2f)" \
    [expr {$edges >= 20000 ? "at least " : ""}] $overflow $edges [expr {double($band_bottom) / $dbu}] [expr {double($notch_x) / $dbu}]]
dict for {region count} $regions {
    lappend lines [format "  %-10s %6d gcell edges, %7d tracks over" $region $count [dict get $excess $region]]
}
set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
set row [open $reports/summary.csv w]
puts -nonewline $row [format "%s,place,%.1f,%.1f,%.1f,%d,,%.1f,%d" $::env(FLOW_LEVEL) $wns [expr {min(0, $tns)}] $hold \
    $overflow $area $cells]
close $row

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
