# TOOL
source $::env(FLOW_HOOKS)

# LIBRARIES
# One corner a session: with several loaded, every view gets the slow clock-to-output.
set platform $::env(PLATFORM_DIR)
set library $platform/lib/NLDM
set corner $::env(FLOW_CORNER)
set roles {SS slow TT typical FF fast}
if {![dict exists $roles $corner]} {
    error "abstract: corner $corner is none of [dict keys $roles]"
}
set level $::env(FLOW_LEVEL)
set views $::env(FLOW_REPORTS)

read_db $::env(FLOW_INPUT)
foreach flavour {LVT RVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_2*.lib*]] 0]
    }
}
foreach macro $::env(FLOW_MACROS) {
    read_liberty $library/$macro.lib
}

# CONSTRAINTS
# The level's own constraints, less the driving cells: the view would count the clock port's
# driver into every arc, and the parent adds its own drivers.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
foreach file $::env(FLOW_SDC) {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    set copy $views/[file rootname [file tail $file]]_undriven.sdc
    set channel [open $copy w]
    puts $channel [join $kept \n]
    close $channel
    read_sdc $copy
}

# PARASITICS
# A routed level is extracted and its tree propagated; a placed one has estimated wires and
# ideal clocks, and its views are trial views.
source $platform/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_for_timing $platform/rcx_patterns.rules
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "SS"} {
    # The top routes over a slice on M7 only, so every layer that the slice uses is closed.
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# REPORT
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "abstract: %s at %s, %s, die %.2f x %.2f um" $level $corner \
    [expr {$routed ? "routed" : "placed"}] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
