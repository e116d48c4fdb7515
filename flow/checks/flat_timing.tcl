set corner $::env(FLOW_CORNER)
set platform $::env(PLATFORM_DIR)
set reports $::env(FLOW_REPORTS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set block_netlist $::env(FLAT_BLOCK_NETLIST)

set failures 0
proc verdict {name passed text} {
    puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc finish {} {
    puts "flat_timing: $::corner, $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

set missing [lmap file [list $top_netlist $block_netlist] { expr {[file exists $file] ? [continue] : $file} }]
verdict netlists [expr {![llength $missing]}] \
    [expr {[llength $missing] ? "missing: [join $missing {, }]" : "$top_netlist with $block_netlist"}]
if {[llength $missing]} {
    finish
}

# LIBRARIES
set library $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty $library/$macro.lib
}

# DESIGN
read_verilog $block_netlist
read_verilog $top_netlist
link_design lsq_top
set slices [lsort [lmap cell [get_cells -filter "ref_name == lsq_slice" *] { get_full_name $cell }]]
verdict hierarchy [expr {[llength $slices] == 4}] "[llength $slices] slices linked from their netlist: [join $slices {, }]"

# CLOCKS
# Propagated once a tree drives the registers, and ideal before, as at the placed stage.
set tree 1
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_ports {core_clk ring_clk}]] -filter "direction == input"] {
    if {![get_property $pin is_hierarchical] && ![regexp {^(BUF|HB|INV|CKINV)} [get_property [get_property $pin instance] ref_name]]} {
        set tree 0
    }
}
set ::clock_tree_built $tree

# PARASITICS
# Each level's SPEF, a slice's once for every copy by its instance path.
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set block_spef [expr {[info exists ::env(FLAT_BLOCK_SPEF)] ? $::env(FLAT_BLOCK_SPEF) : ""}]
if {$top_spef ne "" && $block_spef ne ""} {
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $block_spef
    }
    # A driver whose net has no load (such as a full adder's unused carry) has no parasitics and
    # does not count.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    set unread [expr {![regexp {Found \d+ unannotated drivers} $annotation]}]
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
            set section [expr {$partially eq "" ? "whole" : "part"}]
        } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
            set driver [get_pins -quiet $name]
            if {![llength $driver]} {
                set driver [get_ports -quiet $name]
            }
            set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
            if {$section eq "part" || [llength $loads]} {
                lappend unannotated $name
            }
        }
    }
    verdict parasitics [expr {!$unread && ![llength $unannotated]}] \
        [expr {$unread ? "annotation report unread" : "$top_spef, and $block_spef for each slice; [llength $unannotated] loaded drivers unannotated[expr {[llength $unannotated] ? ", such as [lindex $unannotated 0]" : ""}]"}]
} elseif {$top_spef ne "" || $block_spef ne ""} {
    verdict parasitics 0 "only one level has a SPEF ([string trim "$top_spef $block_spef"])"
} else {
    puts "NOTE  parasitics               none: neither level is routed, so wires are not counted"
}

# CONSTRAINTS
# The top's functional mode, with the grade's derates for the corner's role. They are read once the
# parasitics are in, since the port budgets count from the register nearest the mean clock arrival:
# chosen on unannotated wires, that register was clocked about 55 ps before the mean of the
# extracted tree, which moved every port path by as much.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
foreach file $::env(FLOW_SDC) {
    read_sdc $file
}
# The top's constraints end the paths into the slices' scan inputs at the slice pins, where the
# slices' views end them. In the flat netlist those pins are hierarchical, so the same paths are
# cut through them.
set_false_path -through [get_pins -quiet {u_slice*/scan_in*}]
if {$tree} {
    set_propagated_clock [all_clocks]
    puts "NOTE  clocks                   propagated through the built trees"
} else {
    puts "NOTE  clocks                   ideal: no clock tree in the netlists yet"
}

# SLACK
# Setup and hold across both levels, with the worst paths of each kind in the reports.
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
verdict setup_$corner [expr {$setup >= 0}] [format "worst %.1f ps, total %.1f ps (at least 0)" $setup [expr {min(0, $setup_total)}]]
verdict hold_$corner [expr {$hold >= 0}] [format "worst %.1f ps, total %.1f ps (at least 0)" $hold [expr {min(0, $hold_total)}]]

report_checks -path_delay max -group_path_count 10 -format full -fields {slew cap fanout} -digits 1 \
    > $reports/flat_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full -fields {slew cap fanout} -digits 1 \
    > $reports/flat_${corner}_hold.rpt

# Paths across a slice's edge, which the top's own run times against the slices' views. The scan
# pins are left out, since their paths belong to the shift mode.
set edge [get_pins -of_objects [get_cells $slices] -filter "name !~ scan_*"]
foreach {kind delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -through $edge -group_path_count 1]
    if {[llength $ends]} {
        set end [lindex $ends 0]
        puts [format "NOTE  %-24s %.1f ps, %s to %s" ${kind}_across_slices [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

finish
