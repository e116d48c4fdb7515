# TOOL
source $::env(FLOW_HOOKS)

# LIBRARIES
# One corner a session: with several loaded, every view gets the slow clock-to-output. The top reads
# the slice's hand-off view of the same corner.
set platform $::env(PLATFORM_DIR)
set library $platform/lib/NLDM
set corner $::env(FLOW_CORNER)
set roles {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} {
    error "handoff: corner $corner is none of [dict keys $roles]"
}
set level $::env(FLOW_LEVEL)
set views $::env(HANDOFF_VIEWS)
set reports $::env(FLOW_REPORTS)

read_db $::env(FLOW_INPUT)
foreach flavour {LVT RVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $library/$macro.lib
}
foreach view [lsearch -all -inline $::env(FLOW_VIEWS) *_SS.lib] {
    set view [regsub {_SS\.lib$} $view _$corner.lib]
    if {![file exists $view]} {
        error "handoff: no $corner view $view"
    }
    read_liberty $view
}

# LIBERTY
# From the functional constraints less the driving cells, as the slice's views for the top are
# made: the view would count the clock port's driver into every arc, and the parent adds its own.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
foreach file $::env(FLOW_SDC) {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    set copy $reports/[file rootname [file tail $file]]_undriven.sdc
    set channel [open $copy w]
    puts $channel [join $kept \n]
    close $channel
    read_sdc $copy
}

source $platform/setRC.tcl
extract_for_timing $platform/rcx_patterns.rules
set_propagated_clock [all_clocks]

set liberty $views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $liberty

# The memories have a typical view only, which the grade's derates stretch to every corner.
set note "Paths through the fakeregfile memories rest on their typical-only timing models under the grade's derates, so their figures are estimates."
set channel [open $liberty]
set text [read $channel]
close $channel
if {![regsub {\n  comment : "";} $text "\n  comment : \"$note\";" text]} {
    error "handoff: $liberty has no empty library comment to fill"
}
set channel [open $liberty w]
puts -nonewline $channel $text
close $channel

# CONSTRAINTS BY MODE
# Each mode's own constraints, read again as after the clock tree, so that port delays count from a
# register at the mean clock arrival, with this corner's derates. The first mode set takes the place
# of the Liberty view's constraints, which it drops.
set ::clock_tree_built 1
foreach file $::env(HANDOFF_SDC) {
    if {![regexp {_([a-z]+)\.sdc$} $file -> mode]} {
        error "handoff: no mode in the name of $file"
    }
    set ::env(SIGNOFF_MODE) $mode
    set_mode $mode
    read_sdc $file
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $views/${level}_${mode}_$corner.sdc
}
