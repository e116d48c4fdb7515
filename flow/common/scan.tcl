# SCAN SWAP
# Each plain rising-edge flop becomes the scan flop, with its scan enable on the enable port;
# scan inputs stay open until the chains are stitched.
proc scan_swap {scan_master enable_port} {
    set block [ord::get_db_block]
    set scan [[ord::get_db] findMaster $scan_master]
    set enable [[$block findBTerm $enable_port] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match DFFHQNx* [$master getName]]} {
            continue
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan $name]
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable
        incr count
    }
    puts "scan_swap: $count flops now $scan_master"
    return $count
}

# CLOCK DOMAINS
# The clock port behind a pin, through buffers, inverters and clock gates.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# SCAN STITCH
# Chains by place: the domain's flops are cut into columns of equal count, one a chain, and each
# column is walked in bands from north to south (or from south to north), turning at each band. A
# chain never ends on the first stage of a synchronizer, whose output must not leave the chain
# untimed.
proc scan_stitch {domains {band_um 5.0} {first_stage *sync_first*} {northward 0}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict lappend flops [scan_clock_root [$inst findITerm CLK]] $inst
        }
    }
    set report {}
    foreach {clock chains} $domains {
        if {![dict exists $flops $clock]} {
            error "scan_stitch: no scan flop on $clock"
        }
        set members {}
        foreach inst [dict get $flops $clock] {
            lassign [$inst getLocation] x y
            lappend members [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        set members [lsort -real -index 1 $members]
        set total [llength $members]
        set count [llength $chains]
        for {set index 0} {$index < $count} {incr index} {
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            set column {}
            foreach member [lrange $members $first $last] {
                lassign $member inst x y
                set band [expr {int(($northward ? $y : -$y) / $band_um)}]
                set along [expr {$band % 2 ? -$x : $x}]
                lappend column [list $inst $band $along]
            }
            set column [lsort -integer -index 1 [lsort -real -index 2 $column]]
            set order [lmap member $column { lindex $member 0 }]
            if {[string match $first_stage [[lindex $order end] getName]]} {
                set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
            }
            scan_chain [lindex $chains $index] $order
            lappend report "chain [lindex $chains $index] on $clock: [llength $order] flops"
        }
    }
    puts [join $report \n]
    return $report
}

# One chain from scan_in[CHAIN] through the flops to the buffer that drives scan_out[CHAIN].
proc scan_chain {chain order} {
    set block [ord::get_db_block]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $source
    }
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $source
        set source [[$inst findITerm QN] getNet]
    }
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set input [$driver findITerm A]
    $input disconnect
    $input connect $source
}

# SCAN ENABLE TREE
# The enable is held constant in both modes, so timing repair sees none of its loads. Its tree is
# therefore built here by place: the loads are cut into groups of at most LEAF_SIZE by halving
# the longer side, each group gets a leaf buffer at its centre, the leaf buffers are grouped the
# same way in groups of BRANCH_SIZE under branch buffers, and so on up to one root buffer at the
# port's pin. The nets of the leaves and the first branches are then kept from later repair, which
# once hung a hold delay cell with nine loads on them; the few upper nets span much of the die, and
# repair gives them repeaters.
proc scan_group {points size} {
    if {[llength $points] <= $size} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_group [lrange $sorted 0 $half-1] $size] [scan_group [lrange $sorted $half end] $size]]
}

proc scan_enable_tree {port leaf_master leaf_size branch_master branch_size root_master} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set source [[$block findBTerm $port] getNet]

    # Loads behind any buffers that synthesis or an earlier repair left
    set loads {}
    set nets [list $source]
    set buffers {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {HB*} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    set points {}
    foreach iterm $loads {
        $iterm disconnect
        set box [$iterm getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Levels from the leaves up
    set level 0
    set master $leaf_master
    set size $leaf_size
    set kept {}
    while {1} {
        set groups [scan_group $points $size]
        if {[llength $groups] == 1 && $level > 0} {
            break
        }
        set next {}
        set index 0
        foreach group $groups {
            set name "scan_enable_l${level}_$index"
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            set net [odb::dbNet_create $block "${name}_out"]
            [$inst findITerm Y] connect $net
            set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]]] / [llength $group])}]
            set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]]] / [llength $group])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach point $group {
                [lindex $point 0] connect $net
            }
            if {$level < 2} {
                lappend kept $net
            }
            lappend next [list [$inst findITerm A] $x $y]
            incr index
        }
        puts "scan_enable_tree: level $level, [llength $groups] buffers of $master"
        set points $next
        set master $branch_master
        set size $branch_size
        incr level
    }

    # Root at the pin
    set pin [lindex [[$block findBTerm $port] getBPins] 0]
    set box [$pin getBBox]
    set root [odb::dbInst_create $block [$db findMaster $root_master] scan_enable_root]
    set net [odb::dbNet_create $block scan_enable_root_out]
    [$root findITerm Y] connect $net
    [$root findITerm A] connect $source
    $root setLocation [$box xMin] [$box yMin]
    $root setPlacementStatus PLACED
    foreach point $points {
        [lindex $point 0] connect $net
    }
    foreach net $kept {
        $net setDoNotTouch 1
    }
    puts "scan_enable_tree: [llength $loads] loads, [llength $buffers] old buffers removed, [llength $kept] nets kept"
    return $kept
}
