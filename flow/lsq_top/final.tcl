set corners {SS FF}
source flow/lsq_top/setup.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# FILL
# The floorplan's placement blockages kept cells out of the strips left to wires. Their rows still
# hold taps and end caps, which the placement check counts as faults under a blockage, so the
# blockages go before the rows are filled.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
# Filler cells of every threshold flavour, as the rows are; decaps placed after routing can break
# spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -report_file_name $reports/placement.rpt

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ROUTER CHECK
# The fillers' M1 is checked against the routed wires, and every net for opens and dead ends.
check_routes $reports/drc.rpt
set violations 0
if {[file exists $reports/drc.rpt]} {
    set report [open $reports/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set faults [count_wiring_faults]

# SAVE
# Before the extraction, which drops the router's patches. Sign-off reads the DEF.
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v

# EXTRACTION
# The kit has one set of rules; each corner reads the file on its own, as one read leaves hold at
# the fast corner a few ps off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_OUTPUT).spef
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach file $::env(FLOW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# TIMING REPORTS
# Both corners with the grade's slow derates, so hold at the fast corner reads slightly pessimistic.
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $reports/hold_$corner.rpt
    report_clock_latency -scenes $corner -digits 1 > $reports/clock_latency_$corner.rpt
    report_clock_skew -setup -scenes $corner -digits 1 > $reports/clock_skew_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

# SUMMARY
set lines {}
foreach corner $corners {
    foreach {check side} {setup max hold min} {
        set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
            get_property $path slack
        }]]
        lappend lines [format "%s %s WNS %.1f ps" $corner $check $worst]
    }
    foreach clock {core_clk ring_clk} {
        lappend lines [format "%s %s mean register arrival %.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
    }
}
lappend lines [format "setup TNS %.1f ps, hold TNS %.1f ps (worst of both corners)" \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
lappend lines "router check: $violations violations, $faults wiring faults (opens, dead ends, rings)"
set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# A router violation or an open wire stops the flow here, after the layout and reports are out.
if {$violations || $faults} {
    error "final: $violations router violations and $faults wiring faults; see $reports/drc.rpt"
}
