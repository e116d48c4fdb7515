# GRID TRIAL, FIRST PART: another power grid on a copy of the routed top, written as DEF
# The signal wires are taken off, so that the straps are laid as on an empty floorplan; the drop is
# then solved by flow/trials/drop_solve.tcl. Run in the layout tool with FLOW_INPUT (a routed
# .odb), GRID_FILE (grid commands, as in the floorplan) and FLOW_OUTPUT (stem of the DEF).
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK RESET SCAN} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
pdngen -ripup
pdngen -reset
source $::env(GRID_FILE)
pdngen
write_def $::env(FLOW_OUTPUT).def
write_db $::env(FLOW_OUTPUT).odb
