# TOOL
source $::env(FLOW_HOOKS)

# LIBRARIES
# One corner unless the stage names more: stages that repair hold set flow_corners to {SS FF}
# before this file, and every library is then read for its own corner.
set platform $::env(PLATFORM_DIR)
set library $platform/lib/NLDM
if {![info exists flow_corners]} {
    set flow_corners SS
}
set liberty {}
foreach corner $flow_corners {
    foreach flavour {LVT RVT SLVT} {
        foreach part {AO INVBUF OA SEQ SIMPLE} {
            dict lappend liberty $corner [lindex [lsort [glob $library/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro $::env(FLOW_MACROS) {
        dict lappend liberty $corner $library/$macro.lib
    }
}
proc read_corner_libraries {} {
    if {[llength $::flow_corners] > 1} {
        define_corners {*}$::flow_corners
        dict for {corner files} $::liberty {
            foreach file $files {
                read_liberty -corner $corner $file
            }
        }
    } else {
        foreach file [dict get $::liberty $::flow_corners] {
            read_liberty $file
        }
    }
}

# DESIGN
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
    read_corner_libraries
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $::env(FLOW_MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    read_corner_libraries
    read_verilog $input
    link_design $::env(FLOW_LEVEL)
}

# CORNER AND CONSTRAINTS
# The layout is timed at the slow corner of the functional mode, named as sign-off names it.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
foreach file $::env(FLOW_SDC) {
    read_sdc $file
}

# WIRES
source $platform/setRC.tcl
# Clock trunks run on M5 and M6 in the slice.
set_wire_rc -clock -layers {M5 M6}

# CELLS
# As in synthesis, but scan flops are in use from the swap on.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
