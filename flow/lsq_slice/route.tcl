set flow_corners {SS FF}
set ::clock_tree_built 1
source flow/lsq_slice/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# LAYERS
# Signals and the clock leaves route on M2 to M6, the clock trunks on M5 and M6; M7 over the slice
# belongs to the top.
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25

# GLOBAL ROUTE
# A route that still overflows by more than the limit below would leave the detailed router hours of
# work and violations; the stage stops there with the congestion report. Routes with up to a hundred
# tracks of overflow have closed in a minute.
set overflow_limit 500
proc read_overflow {file} {
    set overflow 0
    set crowded 0
    if {[file exists $file]} {
        set report [open $file]
        foreach {- tracks} [regexp -all -inline {congestion:(\d+)} [read $report]] {
            incr overflow $tracks
            incr crowded
        }
        close $report
    }
    return [list $overflow $crowded]
}
global_route -allow_congestion -congestion_report_file $reports/congestion_first.rpt
lassign [read_overflow $reports/congestion_first.rpt] overflow crowded
puts "route: first global route overflows by $overflow tracks in $crowded tiles"
if {$overflow > $overflow_limit} {
    write_db $::env(FLOW_OUTPUT)_congested.odb
    error "route: global route overflows by $overflow tracks (limit $overflow_limit); see $reports/congestion_first.rpt"
}

# REPAIR ON GLOBAL ROUTES
# As after the tree: scan_en is free for hold repair, so that shift paths keep their hold.
set hold_margin 8
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
lassign [read_overflow $reports/congestion.rpt] overflow crowded
puts "route: global route after repair overflows by $overflow tracks in $crowded tiles"
if {$overflow > $overflow_limit} {
    write_db $::env(FLOW_OUTPUT)_congested.odb
    error "route: global route overflows by $overflow tracks (limit $overflow_limit); see $reports/congestion.rpt"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and the kit no diode cell; the checks are reported.
set antennas [check_antennas -report_file $reports/antenna_global.rpt]

# PIN STUBS
# The memory outputs that nothing reads get stubs of their own nets before the detailed route.
source flow/lsq_slice/stubs.tcl
set stubs [stub_unread_macro_pins 0.024 0.072]
puts "route: $stubs stubs on unread memory outputs"

# DETAILED ROUTE
detailed_route_within $reports/drc.rpt 7200

# REPAIR ON EXTRACTED WIRES
# Hold is repaired again to the margin on extracted wires, scan_en free as before, and each round is
# routed and extracted again.
set rules $platform/rcx_patterns.rules
unset_case_analysis [get_ports scan_en]
repair_extracted $hold_margin $rules $reports/drc.rpt
set_case_analysis 0 [get_ports scan_en]
set antennas [check_antennas -report_file $reports/antenna.rpt]
set violations 0
if {[file exists $reports/drc.rpt]} {
    set report [open $reports/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}

# SAVE
# The database is written before extraction.
write_db $::env(FLOW_OUTPUT).odb

# CLOCK LAYERS
# Length of each layer on the clock nets, split into the trunks (nets that reach no register or
# memory clock pin) and the leaves. At least 90% of the trunks' length must lie on M5 and M6.
set clock_nets [list [[$block findBTerm core_clk] getNet]]
set seen {}
set trunk {}
set leaf {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
while {[llength $clock_nets]} {
    set net [lindex $clock_nets 0]
    set clock_nets [lrange $clock_nets 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set kind trunk
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match BUF* $master]} {
            lappend clock_nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
            lappend clock_nets [[$inst findITerm GCLK] getNet]
        } elseif {$pin in {CLK rclk wclk}} {
            set kind leaf
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr $kind [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
}
set lines {}
foreach kind {trunk leaf} {
    set total 0
    set upper 0
    set parts {}
    foreach layer [lsort [dict keys [set $kind]]] {
        set length [dict get [set $kind] $layer]
        incr total $length
        if {$layer in {M5 M6}} {
            incr upper $length
        }
        lappend parts [format "%s %.1f" $layer [expr {double($length) / $dbu}]]
    }
    lappend lines [format "clock %s nets: %.1f um, %.1f%% on M5 and M6 (%s)" $kind [expr {double($total) / $dbu}] \
        [expr {$total ? 100.0 * $upper / $total : 0}] [join $parts ", "]]
}
set clock_report [open $reports/clock_layers.rpt w]
puts $clock_report [join $lines \n]
close $clock_report
puts [join $lines \n]

# TIMING ON EXTRACTED WIRES
extract_for_timing $rules
report_checks -path_delay max -scenes SS -group_path_count 20 -format full -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/setup.rpt
foreach corner $flow_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full -fields {slew cap fanout input_pins} \
        -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# SUMMARY
set lines {}
foreach scene [sta::scenes] {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (extracted)" [$scene name] \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {min(0, [sta::total_negative_slack_scene_cmd $scene max] * 1e12)}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
lappend lines "global route: overflow of $overflow tracks in $crowded tiles, against the adjusted capacity"
lappend lines "detailed route: $violations violations, $antennas antenna violations"
lappend lines "pin stubs: $stubs, on memory outputs that nothing reads"
set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
