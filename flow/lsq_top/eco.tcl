set corners {SS FF}
source flow/lsq_top/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(FLOW_REPORTS)

# CONSTRAINTS AFTER THE TREE
# Read once the routes are extracted, so that the port budgets count from the same register as in
# the final stage.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules
foreach file $::env(FLOW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

proc worst {side corner} {
    tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
        get_property $path slack
    }]
}

# The sign-off command read the worst path of a layout 15.5 ps slower than the final stage did,
# most of it on a hop wire (run record "Top: entry choice after the register"), so a path counts
# as failing here below 20 ps.
set setup_margin 20.0
proc failing_paths {count} {
    find_timing_paths -path_delay max -scenes SS -group_path_count 5000 -endpoint_path_count $count -slack_max $::setup_margin
}

proc timing_line {} {
    format "setup SS %.1f ps (TNS %.1f ps), hold SS %.1f ps, FF %.1f ps" [worst max SS] \
        [expr {[sta::total_negative_slack_cmd max] * 1e12}] [worst min SS] [worst min FF]
}

# The same cell in the SLVT flavour, or NULL; flops, clock gates and physical cells keep theirs.
proc faster_master {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $name]} {
        return NULL
    }
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base flavour]} {
        return NULL
    }
    return [[ord::get_db] findMaster ${base}SL]
}

set lines [list "routed: [timing_line]"]

# Worst hold slack through the cell's outputs, in ps, at either corner
proc hold_slack {name} {
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set value [get_property $pin slack_min]
        if {$value ne "" && $value ne "INF" && $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

# THRESHOLD SWAP
# Every cell on a failing setup path at SS takes the SLVT flavour of its master. The flavours share
# their footprint and pins, so no cell moves and no wire changes. Three passes, each on the paths
# that still fail, up to three a failing endpoint. A cell whose hold slack is under the margin keeps
# its flavour, because the swap of every cell on a short path can take about 25 ps from its hold.
set hold_margin 30.0
set swapped 0
set kept 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set cells {}
    foreach path [failing_paths 3] {
        foreach point [get_property $path points] {
            set inst [get_property [get_property $point pin] instance]
            if {$inst ne ""} {
                dict set cells [get_full_name $inst] 1
            }
        }
    }
    set count 0
    foreach name [dict keys $cells] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set master [faster_master $inst]
        if {$master eq "NULL"} {
            continue
        }
        if {[hold_slack $name] < $hold_margin} {
            incr kept
            continue
        }
        $inst swapMaster $master
        incr count
    }
    incr swapped $count
    lappend lines "swap pass $pass: $count cells to SLVT, $kept kept for hold so far; [timing_line]"
    if {!$count} {
        break
    }
}

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

# REPORTS
foreach path [failing_paths 1] {
    lappend failing [format "%8.1f  %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set channel [open $reports/failing.rpt w]
puts $channel [join [expr {[info exists failing] ? $failing : {}}] \n]
close $channel
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
lappend lines "$swapped cells swapped in all; threshold mix: LVT [dict get $flavours L], RVT [dict get $flavours R],\
    SLVT [dict get $flavours SL] ([format %.1f [expr {100.0 * [dict get $flavours SL] / ([dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL])}]]% SLVT)"
set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
