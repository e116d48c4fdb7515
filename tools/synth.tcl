# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools/flow.mk in the environment.

set top $env(SYNTH_TOP)
set platform $env(PLATFORM_DIR)
set library $platform/lib/NLDM
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the units (ps, fF); the macros' views come last.
foreach flavour {LVT RVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${part}_${flavour}_SS_nldm_2*.lib*]] 0]
    }
}
foreach macro $env(SYNTH_MACROS) {
    read_liberty $library/$macro.lib
}
# Slow views of hardened blocks, once they exist; until then a block is a black box.
if {[info exists env(SYNTH_VIEWS)]} {
    foreach view $env(SYNTH_VIEWS) {
        read_liberty $view
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $env(SYNTH_MACROS) {
    read_lef $platform/lef/$macro.lef
}

# CELLS
# The platform's thin cells crowd the router. Flops must have a scan twin (SDFH) for the swap after
# the floorplan, so DFFHQx4 and the flops with asynchronous pins are barred, as are latches.
# Scan flops come only from the layout's scan step, and clock gates only from the RTL, which
# instantiates them (no gating is inferred here).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}

# Low-threshold cells leak most; this price keeps the SLVT share within the 32% of the specification.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Sign-off pairs every register of the RTL with a flop of the netlist, so none is merged or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $env(SYNTH_RESETS)
}

# DESIGN
foreach block $env(SYNTH_BLOCKS) {
    read_rtl -blackbox $block
}
foreach assignment $env(SYNTH_PARAMETERS) {
    read_rtl -parameter $assignment
}
read_rtl -top $top {*}$env(SYNTH_FILES)
link_design $top

# CONSTRAINTS
# Synthesis times the slow corner of the functional mode, as sign-off names it.
set env(SIGNOFF_MODE) func
set env(SIGNOFF_CORNER) SS
set env(SIGNOFF_ROLE) slow
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# SYNTHESIS
synthesize -effort $env(SYNTH_EFFORT)
report_results
write_netlist $env(SYNTH_NETLIST)

# REPORTS
set reports $env(SYNTH_REPORTS)
report_cell_usage > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -format full > $reports/timing.rpt
report_estimate -path_count 20 > $reports/estimate.rpt
