set flow_corners {SS FF}
set ::clock_tree_built 1
source flow/lsq_slice/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# FILL
# Decaps first, largest first, then plain fillers for the gaps that are left. Each gap takes the
# flavour of its neighbours, so every flavour's fill is offered.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

# SUPPLIES
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/grid_$net.rpt
}

# WIRING CHECK
# Opens, dead ends and rings. The route stage's stubs on unread memory outputs end in nothing by
# design: they are taken off for the count and laid again as before.
source flow/lsq_slice/stubs.tcl
set stubs [remove_stubs]
set faults [count_wiring_faults]
if {[stub_unread_macro_pins 0.024 0.072] != $stubs} {
    error "final: the stubs on unread memory outputs were not laid again as the route stage laid them"
}

# ROUTER CHECK
# The decaps' M1 and the stubs are checked against the routed wires.
check_routes $reports/drc.rpt
set violations 0
if {[file exists $reports/drc.rpt]} {
    set report [open $reports/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}

# SAVE
# Database and DEF go out before extraction. The netlist leaves out the fill, which has no signal
# pins.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog -remove_cells $fill_cells $::env(FLOW_OUTPUT).v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef

# REPORTS
report_checks -path_delay max -scenes SS -group_path_count 20 -format full -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/setup.rpt
foreach corner $flow_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full -fields {slew cap fanout input_pins} \
        -digits 1 > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
set clock_report [open $reports/clock.rpt w]
foreach corner $flow_corners {
    with_output_to_variable skew [list report_clock_skew -scenes $corner -digits 1]
    with_output_to_variable latency [list report_clock_latency -scenes $corner -digits 1]
    puts $clock_report "$corner\n$skew\n$latency"
}
close $clock_report
report_design_area > $reports/area.rpt

# SUMMARY
# The timer's figures are in seconds. The row of the run table gives setup at SS and the worse hold.
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set lines {}
set hold {}
foreach scene [sta::scenes] {
    set slack [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    lappend hold $slack
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (extracted)" [$scene name] \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {min(0, [sta::total_negative_slack_scene_cmd $scene max] * 1e12)}] $slack]
}
set setup_scene [lindex [sta::scenes] [lsearch [lmap scene [sta::scenes] {$scene name}] SS]]
set wns [expr {[sta::worst_slack_scene $setup_scene max] * 1e12}]
set tns [expr {min(0, [sta::total_negative_slack_scene_cmd $setup_scene max] * 1e12)}]
lappend lines "router check: $violations violations, $faults wiring faults (opens, dead ends, rings)"
lappend lines "pin stubs: $stubs, on memory outputs that nothing reads"
lappend lines [format "cells %d (fill, taps and macros aside), cell area %.1f um2" $cells $area]
set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
set row [open $reports/summary.csv w]
puts -nonewline $row [format "%s,final,%.1f,%.1f,%.1f,,%d,%.1f,%d" $::env(FLOW_LEVEL) $wns $tns \
    [tcl::mathfunc::min {*}$hold] $violations $area $cells]
close $row

# A router violation or an open wire stops the flow here, after the layout and reports are out.
if {$violations || $faults} {
    error "final: $violations router violations and $faults wiring faults; see $reports/drc.rpt"
}
