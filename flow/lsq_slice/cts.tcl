# CORNERS
# Hold is repaired at SS and FF in one session. Both corners take the slow role's derates, so FF hold
# sees its capture clock 13.4% late where sign-off takes 9.2%: a little pessimistic, and accepted.
set flow_corners {SS FF}
source flow/lsq_slice/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# PORT BUFFERS
# Synthesis leaves some ports on logic gates (reset gating, inverters). Every signal port gets a
# buffer of its own beside its pin, and the later repairs keep them.
keep_port_buffers
buffer_ports -inputs -outputs
detailed_placement

# MEMORY CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well ahead of the registers.
# Their clock pins leave core_clk here and join the register tree's leaves once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin {rclk wclk} {
            set iterm [$inst findITerm $pin]
            lappend memory_pins $iterm
            $iterm disconnect
        }
    }
}

# CLOCK TREE
# BUFx12 buffers throughout; the trunks above the leaves are estimated, and later routed, on M5 and
# M6. The skew bound keeps the port registers close to the mean arrival that the budgets count from.
# Tree cells stand at most 40 um apart: with the default spacing the nets behind the store-data
# clock gates, which span the slice, broke the 60 ps clock slew limit once extracted.
set_routing_layers -signal M2-M6 -clock M5-M6
estimate_parasitics -placement
build_clock_tree [list -buf_list {BUFx12_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L -distance_between_buffers 40] 25 buffers_only
report_cts -out_file $reports/cts.rpt

# Each memory clock pin gets a leaf buffer of its own, beside the pin, fed by the net that feeds the
# nearest leaf buffer that no clock gate is ahead of. At 25 fF a pin, the memories would break the
# clock slew limit on a register leaf.
proc ungated {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set leaf_buffers {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
        lappend leaf_buffers $driver
    }
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
foreach pin $memory_pins {
    set macro [$pin getInst]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
    set net [odb::dbNet_create $block clknet_memory_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    # On the side of the pin away from the macro; legalized below.
    set macro_box [$macro getBBox]
    set offset [expr {2 * $dbu}]
    if {abs($x - [$macro_box xMax]) < abs($x - [$macro_box xMin])} {
        $buffer setLocation [expr {[$macro_box xMax] + $offset}] $y
    } else {
        $buffer setLocation [expr {[$macro_box xMin] - $offset - [$buffer_master getWidth]}] $y
    }
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s/%s clocked by %s from %s" [$macro getName] [[$pin getMTerm] getName] [$buffer getName] [$feed getName]]
    incr index
}
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival in the built tree.
set ::clock_tree_built 1
foreach file $::env(FLOW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# scan_en is free during hold repair, so that the shift paths into the scan inputs get their hold
# buffers as well; the functional mode holds it at 0 again afterwards. The hold margin covers the
# few ps that hold reads worse in flat timing than in the block alone.
set hold_margin 8
repair_design
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
estimate_parasitics -placement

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
# The timer's figures are in seconds.
set lines {}
foreach scene [sta::scenes] {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [$scene name] \
        [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
        [expr {min(0, [sta::total_negative_slack_scene_cmd $scene max] * 1e12)}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
}
set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# SAVE
write_db $::env(FLOW_OUTPUT).odb
