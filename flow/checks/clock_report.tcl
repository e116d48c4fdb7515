#!/usr/bin/env tclsh
# Usage: tclsh flow/checks/clock_report.tcl CHECKS STAGE BUILD OUTPUT

lassign $argv checks stage build output
set corners {SS FF}
# Hardened blocks whose clock pins the top drives
set block_pins {lsq_slice 0 lsq_top 4}

set missing {}
set failed {}
set figures {}

proc read_log {path} {
    if {![file exists $path]} {
        return ""
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Returns the figure, or records it as missing and returns a question mark.
proc figure {args} {
    if {[dict exists $::figures {*}$args]} {
        return [dict get $::figures {*}$args]
    }
    lappend ::missing [join $args /]
    return ?
}

# The check's own closing line, or a failure when the log has none
proc summary {level check log text} {
    if {![regexp -line "^$check: $level, (\\d+) failed\$" $text -> count]} {
        lappend ::failed "$level [file tail $log]: no closing line"
    } elseif {$count} {
        lappend ::failed "$level [file tail $log]: $count failed"
    }
    foreach {- name line} [regexp -all -inline -line {^FAIL\s+(\S+)\s+(.*)$} $text] {
        lappend ::failed "$level [file tail $log]: $name $line"
    }
}

# CLOCK LAYERS
foreach level [dict keys $block_pins] {
    set log $checks/$level/$stage/clock_layers.log
    set text [read_log $log]
    summary $level clock_layers $log $text
    if {[regexp -line {^\S+\s+clock_ports\s+(.*): (\d+) nets above the leaf level, (\d+) leaf nets$} $text -> clocks above leaves]} {
        dict set figures $level clocks [split [string map {", " ,} $clocks] ,]
        dict set figures $level above $above
        dict set figures $level leaves $leaves
    }
    if {[regexp -line {^(\S+)\s+clock_routed\s+(.*)$} $text -> verdict line]} {
        dict set figures $level routed [expr {$verdict eq "PASS" ? "all" : $line}]
    }
    if {[regexp -line {^(\S+)\s+clock_layer_share\s+([\d.]+)% of ([\d.]+) um on (\S+) \(at least ([\d.]+)%\)$} $text -> verdict share total layers limit]} {
        dict set figures $level share $share
        dict set figures $level total $total
        dict set figures $level layers $layers
        dict set figures $level limit $limit
        dict set figures $level verdict $verdict
    }
    if {[regexp -line {^NOTE  clock length by layer, um: (.*)$} $text -> lengths]} {
        foreach item [split [string map {", " ,} $lengths] ,] {
            dict set figures $level length {*}$item
        }
    }
}

# INSERTION DELAY AND SKEW
foreach level [dict keys $block_pins] {
    foreach corner $corners {
        set log $checks/$level/$stage/clock_arrivals_$corner.log
        set text [read_log $log]
        summary $level clock_arrivals $log $text
        foreach {- clock group count mean earliest latest skew} [regexp -all -inline -line \
            "^NOTE  arrivals (\\S+) $corner (\\S+): (\\d+) pins, mean (\\S+), earliest (\\S+), latest (\\S+), skew (\\S+) ps\$" $text] {
            dict set figures $level $corner $clock $group [list $count $mean $earliest $latest $skew]
        }
        foreach {- clock arrival pin} [regexp -all -inline -line "^NOTE  (\\S+)\\s+$corner: (\\S+) ps at (\\S+)\$" $text] {
            dict set figures $level $corner $clock pins $pin $arrival
        }
    }
}

# REPORT
set lines {}
lappend lines "Clock report of the $stage layouts in $build"
lappend lines ""
lappend lines "CLOCK LAYERS"
lappend lines "Clock nets above the leaf level (driving a buffer, inverter, clock gate or slice clock pin), routed"
lappend lines "length without vias, and the share on the grade's layers for the level."
lappend lines ""
lappend lines [format "%-10s %-19s %6s %6s %-7s %10s %-7s %7s %7s %s" level clocks nets leaves routed "length um" layers share "limit" verdict]
foreach level [dict keys $block_pins] {
    lappend lines [format "%-10s %-19s %6s %6s %-7s %10s %-7s %7s %7s %s" $level [join [figure $level clocks] {, }] \
        [figure $level above] [figure $level leaves] [figure $level routed] [figure $level total] \
        [figure $level layers] [figure $level share]% [figure $level limit]% [figure $level verdict]]
}
lappend lines ""
lappend lines "Length by layer, um"
foreach level [dict keys $block_pins] {
    set items {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        if {[dict exists $figures $level length $layer]} {
            lappend items "$layer [dict get $figures $level length $layer]"
        }
    }
    if {![llength $items]} {
        figure $level length
    }
    lappend lines [format "%-10s %s" $level [join $items {, }]]
}

lappend lines ""
lappend lines "INSERTION DELAY AND SKEW"
lappend lines "Late arrival of the rising edge from the clock port, functional mode, the grade's derates for the"
lappend lines "corner, the stage's extracted parasitics. Skew is the spread of arrivals; no limit is stated."
lappend lines ""
lappend lines [format "%-10s %-9s %-6s %-24s %6s %8s %9s %8s %8s" level clock corner "clock pins" count "mean ps" "earliest" latest skew]
set names {registers "registers and memories" blocks "slices' clock pins"}
foreach level [dict keys $block_pins] {
    set clocks [expr {[dict exists $figures $level clocks] ? [dict get $figures $level clocks] : {core_clk}}]
    foreach clock $clocks {
        foreach corner $corners {
            set groups [expr {[dict get $block_pins $level] && $clock eq "core_clk" ? {registers blocks} : {registers}}]
            foreach group $groups {
                lassign [figure $level $corner $clock $group] count mean earliest latest skew
                lappend lines [format "%-10s %-9s %-6s %-24s %6s %8s %9s %8s %8s" $level $clock $corner \
                    [dict get $names $group] $count $mean $earliest $latest $skew]
            }
        }
    }
}

# The slice registers' arrival at the top is estimated as the top's arrival at the slice pin plus
# the slice's own insertion delay at its registers, as timed alone.
lappend lines ""
lappend lines "Slices' clock pins at the top, ps, and the slice registers behind each (estimate: the pin's"
lappend lines "arrival plus the earliest and latest arrival in the slice's own layout, timed alone)"
lappend lines ""
lappend lines [format "%-18s %8s %-18s %8s %-18s" pin SS "registers at SS" FF "registers at FF"]
set count [dict get $block_pins lsq_top]
for {set index 0} {$index < $count} {incr index} {
    set pin u_slice$index/core_clk
    set row [list $pin]
    foreach corner $corners {
        set arrival [figure lsq_top $corner core_clk pins $pin]
        lassign [figure lsq_slice $corner core_clk registers] - - earliest latest
        if {[string is double -strict $arrival] && [string is double -strict $earliest]} {
            set behind [format "%.1f to %.1f" [expr {$arrival + $earliest}] [expr {$arrival + $latest}]]
        } else {
            set behind ?
        }
        lappend row $arrival $behind
    }
    lappend lines [format "%-18s %8s %-18s %8s %-18s" {*}$row]
}

lappend lines ""
lappend lines "CHECKS"
foreach item $failed {
    lappend lines "FAIL  $item"
}
foreach item [lsort -unique $missing] {
    lappend lines "MISSING  $item"
}
lappend lines "clock_report: [llength [lsort -unique $missing]] figures missing, [llength $failed] check lines failed"

set lines [lmap line $lines { string trimright $line }]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $missing] || [llength $failed] ? 1 : 0}]
