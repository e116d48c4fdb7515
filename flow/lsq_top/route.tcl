set corners {SS FF}
source flow/lsq_top/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach file $::env(FLOW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# LAYERS
# Signals on M2 to M7, clock nets above the leaves on M6 and M7; M8 and M9 carry only the power
# mesh. The capacity cuts are those of the first global route at placement: 25% on M2 to M6, and
# on M7 5% over the slices, where the south row's wires run straight to the band, and 25% in total
# elsewhere.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0.05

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
set die [$block getDieArea]
set outside_slices [list \
    [list [$die xMin] $band_bottom [$die xMax] [$die yMax]] \
    [list $cluster_right [$die yMin] [$die xMax] $band_bottom] \
    [list [$die xMin] $middle_bottom $cluster_right $middle_top] \
    [list $column_left [$die yMin] $column_right $band_bottom]]
foreach box $outside_slices {
    set_global_routing_region_adjustment [lmap value $box { expr {double($value) / $dbu}}] -layer M7 -adjustment 0.21
}

# GLOBAL ROUTE
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt

# The report lists at most 20,000 gcell edges, the worst first, so a full one gives a lower bound.
set channel [open $reports/congestion.rpt]
set excess [regexp -all -inline {congestion:(\d+)} [read $channel]]
close $channel
set edges [expr {[llength $excess] / 2}]
set overflow 0
foreach {- tracks} $excess {
    incr overflow $tracks
}
set overflow_text [format "global route overflow %s%d tracks over %d gcell edges" \
    [expr {$edges >= 20000 ? "at least " : ""}] $overflow $edges]
puts "route: $overflow_text"

estimate_parasitics -global_routing

# TIMING AT GLOBAL ROUTE
proc worst_slacks {} {
    set lines {}
    foreach corner $::corners {
        foreach {check side} {setup max hold min} {
            set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
                get_property $path slack
            }]]
            lappend lines [format "%s %s WNS %.1f ps" $corner $check $worst]
        }
    }
    lappend lines [format "setup TNS %.1f ps, hold TNS %.1f ps (worst of both corners)" \
        [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    return $lines
}
set global_lines [worst_slacks]
puts [join $global_lines \n]
report_checks -path_delay max -scenes SS -group_path_count 10 -format full -fields {slew cap fanout} -digits 1 \
    > $reports/setup_global.rpt

# A route that overflows by more than twice the known gcell-row artifact over the north slices is
# not worth detailed routing: the run stops here with its congestion report.
set overflow_limit 3000
if {$overflow > $overflow_limit} {
    write_db $::env(FLOW_OUTPUT)_global.odb
    error "route: $overflow_text, over the limit of $overflow_limit"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules and no diode cell, so the check stands alone.
set antennas [check_antennas -report_file $reports/antenna_global.rpt]

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -verbose 1

# CLEAN-UP
# Violations that a detailed route leaves, on M6 and V6 where the hop wires climb to M7 at the north
# row's bottom edge: the wires of the nets in them are taken off and routed again, twice at most.
# This runs before the repair rounds, which undo any round that leaves violations, and after them.
proc router_markers {file} {
    if {![file exists $file]} {
        return {}
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc clean_up_routes {file} {
    set block [ord::get_db_block]
    set text [router_markers $file]
    for {set round 1} {$round <= 2 && [regexp {violation type:} $text]} {incr round} {
        set names [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $text] { set name }]]
        global_route -start_incremental
        set cleared 0
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $file -verbose 1
        set text [router_markers $file]
        puts "route: clean-up round $round routed $cleared nets again, [regexp -all {violation type:} $text] violations left"
    }
    return [regexp -all {violation type:} $text]
}
clean_up_routes $reports/drc.rpt

# PORT BUDGETS ON EXTRACTED WIRES
# The budgets count from the register whose clock arrival is nearest the mean, chosen when the
# constraints are read. Chosen on the placement estimate, it was clocked 12 ps later than the one
# that the extracted tree gives, so the repairs below read port paths 24 ps better than the final
# stage and sign-off did. The constraints are read again once the routes are extracted.
extract_for_timing $platform/rcx_patterns.rules
foreach file $::env(FLOW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# REPAIR ON EXTRACTED WIRES
# Setup at SS and hold at SS and FF, each round routed and extracted again, with the delay cells
# freed for hold as after the tree. A repair on the global routes made the top worse: their
# estimate reads far slower than the extraction.
set hold_margin 5
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
set rules $platform/rcx_patterns.rules
unset_dont_use $delay_cells
repair_extracted $hold_margin $rules $reports/drc.rpt [list -repair_tns 100]
set_dont_use $delay_cells

set markers [clean_up_routes $reports/drc.rpt]

# HOLD ECO
# The repair rounds are undone whole when their setup repair costs more than they win, and hold
# then stays as routed. Hold is therefore mended once more on its own, on the extracted wires:
# delay cells on the failing paths, placed, and routed incrementally.
extract_for_timing $rules
set hold_worst [tcl::mathfunc::min {*}[lmap corner $corners {
    get_property [lindex [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] 0] slack
}]]
puts [format "route: hold after the repair rounds %.1f ps" $hold_worst]
if {$hold_worst < $hold_margin} {
    unset_dont_use $delay_cells
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    set_dont_use $delay_cells
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    set markers [clean_up_routes $reports/drc.rpt]
}
set antennas [check_antennas -report_file $reports/antenna.rpt]

# SAVE
# Before the extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# TIMING REPORTS
extract_for_timing $platform/rcx_patterns.rules
set routed_lines [worst_slacks]
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full -fields {slew cap fanout} -digits 1 \
        > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full -fields {slew cap fanout} -digits 1 \
        > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# SUMMARY
set lines [list $overflow_text "global route:" {*}[lmap line $global_lines { string cat "  " $line }]]
lappend lines "antenna violations $antennas, router DRC violations $markers" "extracted:"
lappend lines {*}[lmap line $routed_lines { string cat "  " $line }]
set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
