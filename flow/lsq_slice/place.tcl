source flow/lsq_slice/setup.tcl
source flow/common/scan.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# CLOCK ESTIMATE
# Clocks stay ideal until the tree is built; the port budgets already count from the registers'
# mean arrival. The leaves get the slew that a tree on M5 and M6 gives them.
set_clock_transition 40 [all_clocks]

# FIRST PLACEMENT
global_placement -density 0.65

# SCAN CHAINS
# Eight chains on core_clk, stitched by place; each ends at its output's buffer.
scan_stitch {core_clk {0 1 2 3 4 5 6 7}}
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]] && [llength [[[lindex [$inst getITerms] 0] getNet] getITerms]] <= 1} {
        odb::dbInst_destroy $inst
    }
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density 0.65

# REPAIR
# scan_en is held by case analysis in this mode, which would leave its ten thousand loads
# unbuffered: the hold is lifted while the buffer trees are built.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
detailed_placement
estimate_parasitics -placement

# ROUTABILITY
# A first global route shows whether the placement leaves room for the wires; the router's
# congestion report lists every crowded tile. The slice routes on M2 to M6; M7 over it is the top's.
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
set overflow 0
set crowded 0
if {[file exists $reports/congestion.rpt]} {
    set report [open $reports/congestion.rpt]
    foreach {- tracks} [regexp -all -inline {congestion:(\d+)} [read $report]] {
        incr overflow $tracks
        incr crowded
    }
    close $report
}

# REPORTS
report_checks -path_delay max -group_path_count 20 -format full -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full -fields {slew cap fanout input_pins} -digits 1 \
    > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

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
set lines {}
lappend lines [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (SS, ideal clocks)" $wns [expr {min(0, $tns)}] $hold]
lappend lines [format "cells %d (taps and macros aside), cell area %.1f um2" $cells $area]
lappend lines "global route: overflow of $overflow tracks in $crowded tiles, against the adjusted capacity"
lappend lines [format "threshold mix: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $flavours L] [dict get $flavours R] \
    [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
set row [open $reports/summary.csv w]
puts -nonewline $row [format "%s,place,%.1f,%.1f,%.1f,%s,,%.1f,%d" $::env(FLOW_LEVEL) $wns [expr {min(0, $tns)}] $hold \
    $overflow $area $cells]
close $row

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
