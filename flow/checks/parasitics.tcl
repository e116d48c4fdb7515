source flow/checks/design.tcl

# Extracted from the routed wires. A layout without them gets no SPEF, and the timing checks that
# read it then say so.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    puts "NOTE  parasitics               no routed wires, so no SPEF"
    finish parasitics
}
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
verdict spef [file exists $::env(FLOW_OUTPUT).spef] "extracted to $::env(FLOW_OUTPUT).spef"

finish parasitics
