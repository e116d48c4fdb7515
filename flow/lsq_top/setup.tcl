# LIBRARIES
# The slice comes as its LEF and slow Liberty view, made from its latest layout.
set platform $::env(PLATFORM_DIR)
set library $platform/lib/NLDM
set liberty {}
foreach flavour {LVT RVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        lappend liberty [lindex [lsort [glob $library/asap7sc7p5t_${part}_${flavour}_SS_nldm_2*.lib*]] 0]
    }
}
foreach macro $::env(FLOW_MACROS) {
    lappend liberty $library/$macro.lib
}
set views $::env(FLOW_VIEWS)
lappend liberty {*}[lsearch -all -inline $views *.lib]

# DESIGN
set input $::env(FLOW_INPUT)
if {[file extension $input] eq ".odb"} {
    read_db $input
    foreach file $liberty {
        read_liberty $file
    }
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
    foreach file $liberty {
        read_liberty $file
    }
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
