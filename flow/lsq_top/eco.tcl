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

# PORT BUFFERS
# The placement gives each port that meets logic a buffer beside its pin, but the repairs remove
# those that do not pay: on the layout of the output cones 18 such ports had none, 17 of them
# counted by sign-off (run record "Top: output cones and scan hops"). Each of them whose paths keep
# at least 40 ps of setup at SS gets its buffer again here, at the pin, which adds under 25 ps to
# them; the cells are legalized and their nets routed again incrementally. Ports with less
# keep their wire.
set port_setup_margin 40.0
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
set unbuffered {}
set buffered {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [regexp {^(core_clk|ring_clk|scan_en)$} [$bterm getName]]
        || ![port_meets_logic $net]} {
        continue
    }
    set port [get_ports [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
        set paths [find_timing_paths -from $port -path_delay max -scenes SS -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay max -scenes SS -group_path_count 1]
    }
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < $port_setup_margin} {
        lappend unbuffered [$bterm getName]
        continue
    }
    lappend buffered [list $bterm $net]
}
if {[llength $buffered]} {
    set_routing_layers -signal M2-M7 -clock M6-M7
    global_route -start_incremental
    foreach item $buffered {
        lassign $item bterm net
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        if {[$bterm getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [$net getName] -location $location \
                -buffer_name port_buffer -net_name port_net
        } else {
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [list [$bterm getName]] -location $location \
                -buffer_name port_buffer -net_name port_net
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    extract_for_timing $platform/rcx_patterns.rules
}
lappend lines [format "%d ports that meet logic get their buffer again; %d keep their wire for setup (%s): %s" \
    [llength $buffered] [llength $unbuffered] [join $unbuffered {, }] [timing_line]]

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
