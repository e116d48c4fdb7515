set check_liberty 1
source flow/checks/design.tcl

# TREE
# The figures mean something only once the tree is built and its wires are known.
lassign [clock_network] above leaves cells unconnected
verdict clock_tree [expr {$cells > 0 && ![llength $unconnected]}] \
    [expr {$cells ? "$cells buffers and inverters on [llength $above] nets above the leaf level" : "no clock tree: no buffer or inverter behind [join $clock_ports {, }], whose [llength $leaves] leaf nets are fed directly"}]
if {!$cells} {
    finish clock_skew
}

# CONSTRAINTS
# The functional mode at this corner, with the grade's derates for its role, as sign-off times it.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
foreach file $::env(FLOW_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(FLOW_SPEF)] ? $::env(FLOW_SPEF) : ""}]
verdict parasitics [expr {$spef ne "" && [file exists $spef]}] [expr {$spef eq "" ? "no SPEF given" : $spef}]
if {$spef eq "" || ![file exists $spef]} {
    finish clock_skew
}
read_spef $spef

# INSERTION DELAY AND SKEW
# Late arrival of the rising edge at every register clock pin, flops and memories, at this corner.
# The specification states no limit on either, so they are reported as figures.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    set unclocked {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            lappend unclocked [get_full_name $pin]
        } else {
            lappend arrivals $arrival
        }
    }
    verdict ${name}_registers [expr {[llength $arrivals] > 0 && ![llength $unclocked]}] \
        [expr {[llength $unclocked] ? "[llength $unclocked] register clock pins without an arrival, such as [lindex $unclocked 0]" : "[llength $arrivals] register clock pins reached"}]
    if {![llength $arrivals]} {
        continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "NOTE  %-24s %s: insertion delay %.1f ps mean, %.1f to %.1f ps; skew %.1f ps (no limit stated)" \
        $name $corner $mean $earliest $latest [expr {$latest - $earliest}]]

    # The hardened blocks' clock pins, where their own trees begin
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == lsq_slice" *] -filter "direction == input"] {
        if {[sta::is_clock $pin] && $name in [lmap other [get_property $pin clocks] { get_name $other }]} {
            puts [format "NOTE  %-24s %s: %.1f ps at %s" $name $corner [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
    }
}

finish clock_skew
