set corners {SS FF}
source flow/lsq_top/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
set_routing_layers -signal M2-M7 -clock M6-M7
estimate_parasitics -placement

# MACRO CLOCK PINS
# The tree builder would put the memories and the slices on a macro tree of their own, clocked far
# from the registers. Their clock pins are therefore taken off before the tree is built and joined
# to it afterwards.
set memory_pins {}
set slice_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "" || ![sta::is_clock $pin]} {
            continue
        }
        if {[$master getName] eq "lsq_slice"} {
            lappend slice_pins $iterm [$iterm getNet]
        } else {
            lappend memory_pins $iterm [$iterm getNet]
        }
        $iterm disconnect
    }
}

# REGISTER TREES
# LVT buffers, as the RVT tree was over 550 ps deep at the slow corner.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
build_clock_tree [list -buf_list $tree_buffers] 30
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of the ungated tree, from the clock port down through the tree's buffers.
proc tree_nets {root} {
    set nets [list $root]
    set found {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            set output [[$iterm getInst] findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

# Clock arrival at a pin, midway between early and late, at one corner.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "cts: no arrival of $clock at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set core_root [[$block findBTerm core_clk] getNet]
set core_tree [tree_nets $core_root]

# MACRO BRANCHES
# Each slice and each memory gets a clock buffer of its own beside its clock pins, fed from the tree
# net that brings the block's own registers closest to the top's mean register arrival at both
# corners. A slice's insertion delay is that of its view, midway between its shortest and longest
# clock tree path; the memories have none.
set ::clock_tree_built 1
# A routed view gives the path against the clock's transition at the pin; it is read at 40 ps, about
# what the top's branch gives.
proc insertion_delay {view} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    set slew 40.0
    set delays {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([-0-9.,]+)"\)}]
        if {![regexp $pattern $text -> template values]} {
            error "cts: $view gives no ${kind}_clock_tree_path"
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend delays [lindex $values 0]
            continue
        }
        set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([-0-9.,]+)"\)}]
        if {![regexp $pattern $text -> index]} {
            error "cts: $view has no index for $template"
        }
        set index [split $index ,]
        set delay [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            set low [lindex $index [expr {$i - 1}]]
            set high [lindex $index $i]
            if {$slew <= $high} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set delay [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
                break
            }
        }
        lappend delays $delay
    }
    return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}
set slice_insertion {}
foreach corner $corners {
    set view [lsearch -inline -glob [dict get $liberty $corner] *lsq_slice_$corner.lib]
    dict set slice_insertion $corner [insertion_delay $view]
}
set no_insertion [dict map {corner delay} $slice_insertion { expr 0.0 }]

# Largest error of a pin's arrival against its aim at either corner.
proc branch_error {pin aims} {
    set error 0.0
    dict for {corner aim} $aims {
        set error [expr {max($error, abs([clock_arrival $pin core_clk $corner] - $aim))}]
    }
    return $error
}

# The tree net whose driver lies nearest, among those that arrive within 25 ps of the aim (if one
# is given), or else the one that arrives closest to it.
proc feeding_net {place aim} {
    set feed ""
    foreach net $::core_tree {
        if {![dict exists $::driver_arrival $net]} {
            continue
        }
        set late [expr {$aim eq "" ? 0 : abs([dict get $::driver_arrival $net] - $aim)}]
        set cost [expr {($late > 25 ? $late * 1e9 : 0) + [distance $place [iterm_center [net_driver $net]]]}]
        if {$feed eq "" || $cost < $least} {
            set feed $net
            set least $cost
        }
    }
    return $feed
}

proc create_branch {name iterms master} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation {*}[iterm_center [lindex $iterms 0]]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# The nearest net first gives the delay of the buffer and its wires; two more tries follow.
proc aim_branch {buffer pin insertion} {
    set aims [dict map {corner mean} $::means { expr {$mean - [dict get $insertion $corner]} }]
    set place [iterm_center [$buffer findITerm Y]]
    set input [$buffer findITerm A]
    set feed [feeding_net $place ""]
    set chosen ""
    for {set round 0} {$round < 3} {incr round} {
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $feed
        estimate_parasitics -placement
        set error [branch_error $pin $aims]
        if {$chosen eq "" || $error < $least} {
            set chosen $feed
            set least $error
        }
        set offset [expr {[clock_arrival $pin core_clk SS] - [dict get $::driver_arrival $feed]}]
        set feed [feeding_net $place [expr {[dict get $aims SS] - $offset}]]
    }
    $input disconnect
    $input connect $chosen
    puts [format "cts: %s fed from %s, at most %.1f ps off its aim" $pin [$chosen getName] $least]
}

# The south row's clock pins lie beyond the north row, so their buffers drive some 120 um of wire.
set branches {}
foreach {iterm net} $slice_pins {
    set buffer [create_branch [[$iterm getInst] getName] [list $iterm] BUFx12f_ASAP7_75t_L]
    lappend branches $buffer [iterm_name $iterm] $slice_insertion
}
set memories {}
foreach {iterm net} $memory_pins {
    dict lappend memories [$iterm getInst] $iterm
}
dict for {inst iterms} $memories {
    set name [regsub -all {\W+} [regsub {\.u_macro$} [$inst getName] ""] _]
    set buffer [create_branch $name $iterms BUFx4_ASAP7_75t_L]
    lappend branches $buffer [iterm_name [lindex $iterms 0]] $no_insertion
}

# The buffers stand at the nearest free sites, which for the south row lie in the band, beyond the
# north row. Their nets to the pins run over the slices on M6 and M7.
detailed_placement
foreach {buffer pin insertion} $branches {
    keep_nets_on_layers [get_nets [[[$buffer findITerm Y] getNet] getName]] M6-M7
}

# The branches load the tree, which moves the registers' mean, so they are aimed twice.
foreach pass {1 2} {
    set means {}
    foreach corner $corners {
        dict set means $corner [mean_clock_arrival core_clk $corner]
        puts [format "cts: pass %d, %s registers at %.1f ps, slice insertion %.1f ps" $pass $corner \
            [dict get $means $corner] [dict get $slice_insertion $corner]]
    }
    set driver_arrival {}
    foreach net $core_tree {
        set driver [net_driver $net]
        if {$driver ne ""} {
            dict set driver_arrival $net [clock_arrival [iterm_name $driver] core_clk SS]
        }
    }
    foreach {buffer pin insertion} $branches {
        aim_branch $buffer $pin $insertion
    }
}
foreach {buffer pin insertion} $branches {
    set_dont_touch [get_cells [$buffer getName]]
}
estimate_parasitics -placement

# USEFUL SKEW
# The forwarding merge's column registers take the slices' copies over some 230 um of wire and
# judge them ahead of the register, while their own outputs have over 120 ps to spare at SS. Each
# column clock gate therefore gets its clock at least 80 ps later, through delay cells ahead of it.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match {u_forward_merge.pipe*.column_gate.u_icg} $name]} {
        continue
    }
    set pin [string map {[ \[ ] \]} $name]/CLK
    set start [clock_arrival $pin core_clk SS]
    for {set count 1} {$count <= 4} {incr count} {
        set cell [insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
            -buffer_name column_skew -net_name column_skew]
        set_dont_touch $cell
        estimate_parasitics -placement
        set added [expr {[clock_arrival $pin core_clk SS] - $start}]
        if {$added >= 80} {
            break
        }
    }
    puts [format "cts: %s clocked %.1f ps later through %d delay cells" $name $added $count]
}
set_dont_use $delay_cells

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the registers' mean arrival, at each corner.
foreach file $::env(FLOW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK REPORTS
proc report_tree {file} {
    set channel [open $file w]
    foreach corner $::corners {
        puts $channel "corner $corner"
        with_output_to_variable text {report_clock_latency -scenes $corner -digits 1}
        puts $channel $text
        with_output_to_variable text {report_clock_skew -setup -scenes $corner -digits 1}
        puts $channel $text
        with_output_to_variable text {report_clock_skew -hold -scenes $corner -digits 1}
        puts $channel $text
        foreach clock {core_clk ring_clk} {
            if {[mean_clock_arrival $clock $corner] != 0} {
                puts $channel [format "%s mean register arrival %.1f ps" $clock [mean_clock_arrival $clock $corner]]
            }
        }
        foreach {iterm net} [concat $::slice_pins $::memory_pins] {
            set pin [iterm_name $iterm]
            puts $channel [format "%-48s %8.1f ps" $pin [clock_arrival $pin core_clk $corner]]
        }
        puts $channel ""
    }
    close $channel
}
report_tree $reports/clock_tree_unrepaired.rpt

# REPAIR
# Setup at the slow corner, hold at both, with the grade's slow derates at each: the fast corner
# then reads hold slightly pessimistic. scan_en keeps its buffer tree.
repair_design_with_case_ports
repair_timing -setup -repair_tns 100

# Hold repair may use the kit's delay cells, which the bar on *xp* cells leaves out: with buffers
# alone it took 10,700 cells, crowded round the address pins at the notch.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
detailed_placement
estimate_parasitics -placement

# TIMING REPORTS
report_tree $reports/clock_tree.rpt
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $reports/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_cts -out_file $reports/cts.rpt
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
}
lappend lines [format "setup TNS %.1f ps, hold TNS %.1f ps (worst of both corners)" \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
set summary [open $reports/summary.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

# SAVE
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
