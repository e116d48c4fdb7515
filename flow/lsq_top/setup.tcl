# TOOL
source $::env(FLOW_HOOKS)

# LIBRARIES
# The slice comes as its LEF and Liberty views, made from its latest layout, one Liberty file a
# corner in one folder. A stage that times several corners names them in corners before it sources
# this file; the slow corner comes first.
if {![info exists corners]} {
    set corners SS
}
set platform $::env(PLATFORM_DIR)
set library $platform/lib/NLDM
set views $::env(FLOW_VIEWS)
set liberty {}
foreach corner $corners {
    foreach flavour {LVT RVT SLVT} {
        foreach part {AO INVBUF OA SEQ SIMPLE} {
            dict lappend liberty $corner [lindex [lsort [glob $library/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    # The memories have a typical view only, which serves every corner under the grade's derates.
    foreach macro $::env(FLOW_MACROS) {
        dict lappend liberty $corner $library/$macro.lib
    }
    foreach view [lsearch -all -inline $views *_SS.lib] {
        set view [regsub {_SS\.lib$} $view _$corner.lib]
        if {![file exists $view]} {
            error "setup: no $corner view $view"
        }
        dict lappend liberty $corner $view
    }
}

proc read_libraries {} {
    define_corners {*}$::corners
    dict for {corner files} $::liberty {
        foreach file $files {
            read_liberty -corner $corner $file
        }
    }
}

# DESIGN
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
    read_libraries
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $::env(FLOW_MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    foreach view [lsearch -all -inline $views *.lef] {
        read_lef $view
    }
    read_libraries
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
# The platform gives M8 and M9 no resistance, which stops the drop analysis; these are the
# extraction rules' values. Both carry only the power mesh.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
# Clock trunks run on M6 and M7 at the top.
set_wire_rc -clock -layers {M6 M7}

# CELLS
# As in synthesis, but scan flops are in use from the swap on.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
