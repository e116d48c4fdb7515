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
# The enable is held constant in both modes, so timing repair sees none of its loads, and leaves
# long nets of it unrepeated (a root net of 507 um once reached 2.17 ns of slew). Its tree is
# therefore built here in full by place: the loads are cut into groups of at most LEAF_SIZE by
# halving the longer side, each group gets a leaf buffer at its centre, the leaf buffers are grouped
# the same way in groups of BRANCH_SIZE under branch buffers, and so on up to one root buffer at
# the port's pin. A hardened block's pin gets a branch buffer of its own beside it, since it stands
# for a tree inside the block. Where a branch buffer lies more than SPAN um from the buffer that
# drives it, repeaters of the branch master stand every SPAN um along the way, first along x at the
# driver's height, then along y. Every net of the tree is then kept from later repair, which once
# hung a hold delay cell with nine loads on them.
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

# A buffer of MASTER named NAME at X Y (database units), driving a new net NAME_out
proc scan_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Repeaters from a driver at X0 Y0 (database units) to the input LOAD at X1 Y1; returns the
# input pin that the driver's net must reach instead of LOAD.
proc scan_repeat {load x0 y0 x1 y1 span master prefix} {
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {int(ceil(double($length) / $span)) - 1}]
    if {$count < 1} {
        return $load
    }
    set step [expr {double($length) / ($count + 1)}]
    set target $load
    # From the load back to the driver, so that each repeater drives the one after it
    for {set index $count} {$index >= 1} {incr index -1} {
        set along [expr {$index * $step}]
        if {$along <= abs($dx)} {
            set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
        }
        set inst [scan_buffer "${prefix}_r$index" $master $x $y]
        $target connect [[$inst findITerm Y] getNet]
        set target [$inst findITerm A]
    }
    return $target
}

proc scan_enable_tree {port leaf_master leaf_size branch_master branch_size root_master span} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set span [expr {round($span * $dbu)}]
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

    # Block pins get a buffer each; the rest are points for the leaves.
    set points {}
    set blocks {}
    set index 0
    foreach iterm $loads {
        $iterm disconnect
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set inst [scan_buffer "scan_enable_block_$index" $branch_master $x $y]
            $iterm connect [[$inst findITerm Y] getNet]
            lappend blocks [list [$inst findITerm A] $x $y]
            incr index
        } else {
            lappend points [list $iterm $x $y]
        }
    }

    # Levels from the leaves up; each entry of points is {input x y}
    set level 0
    set master $leaf_master
    set size $leaf_size
    set repeaters 0
    while {1} {
        if {$level == 1} {
            set points [concat $points $blocks]
        }
        set groups [scan_group $points $size]
        if {[llength $groups] == 1 && $level > 0} {
            break
        }
        set next {}
        set index 0
        foreach group $groups {
            set name "scan_enable_l${level}_$index"
            set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]]] / [llength $group])}]
            set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]]] / [llength $group])}]
            set inst [scan_buffer $name $master $x $y]
            set net [[$inst findITerm Y] getNet]
            set member 0
            foreach point $group {
                lassign $point input px py
                if {$level > 0} {
                    set input [scan_repeat $input $x $y $px $py $span $branch_master ${name}_$member]
                }
                $input connect $net
                incr member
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
    set x [$box xMin]
    set y [$box yMin]
    set root [scan_buffer scan_enable_root $root_master $x $y]
    [$root findITerm A] connect $source
    set net [[$root findITerm Y] getNet]
    set member 0
    foreach point $points {
        lassign $point input px py
        set input [scan_repeat $input $x $y $px $py $span $branch_master scan_enable_root_$member]
        $input connect $net
        incr member
    }

    # Every net of the tree is kept as built.
    set kept {}
    foreach inst [$block getInsts] {
        if {[string match scan_enable_* [$inst getName]]} {
            set net [[$inst findITerm Y] getNet]
            $net setDoNotTouch 1
            lappend kept $net
            if {[regexp {_r\d+$} [$inst getName]]} {
                incr repeaters
            }
        }
    }
    puts "scan_enable_tree: [llength $loads] loads, [llength $blocks] block pins, $repeaters repeaters,\
        [llength $buffers] old buffers removed, [llength $kept] nets kept"
    return $kept
}
