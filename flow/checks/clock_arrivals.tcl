# SKEW CHECK
# The skew check runs first and leaves its timed layout in this session. Its closing exit is caught
# here, so that its verdicts count and the arrivals can then be split by the kind of clock pin.
rename exit check_exit
proc exit {{status 0}} {
    return -code error -errorcode [list CHECK_FINISHED $status] "check finished with status $status"
}
set caught [catch {source flow/checks/clock_skew.tcl} message options]
rename exit {}
rename check_exit exit

if {[info procs verdict] eq ""} {
    puts "FAIL  clock_skew               $message"
    puts "clock_arrivals: unknown level, 1 failed"
    exit 1
}
set code [dict get $options -errorcode]
if {!$caught || [lindex $code 0] ne "CHECK_FINISHED"} {
    verdict clock_skew 0 "the check stopped: $message"
    finish clock_arrivals
}
if {[lindex $code 1] != 0} {
    finish clock_arrivals
}

# ARRIVALS BY KIND OF CLOCK PIN
# The check counts a hardened block's clock pin among the registers. That pin is clocked early by
# the block's own insertion delay, so the level's own registers and memories are given apart from it.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set groups {registers {} blocks {}}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        set group [expr {[get_property [get_property $pin instance] ref_name] eq "lsq_slice" ? "blocks" : "registers"}]
        dict lappend groups $group [get_property $pin arrival_max_rise]
    }
    dict for {group arrivals} $groups {
        if {![llength $arrivals]} {
            continue
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "NOTE  arrivals %s %s %s: %d pins, mean %.1f, earliest %.1f, latest %.1f, skew %.1f ps" \
            $name $corner $group [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}]]
    }
}

finish clock_arrivals
