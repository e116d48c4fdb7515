# TOOL
source $::env(FLOW_HOOKS)

set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
set views $::env(HANDOFF_VIEWS)
set reports $::env(FLOW_REPORTS)

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# NETLISTS
# The final stage's netlist is handed over as it stands, since the equivalence check proves that
# file. Written again here with the same cells left out (fill, where the final stage leaves it out),
# it must equal that file, so that the copy with supply pins shows the same netlist.
set final_netlist $::env(HANDOFF_NETLIST)
set channel [open $final_netlist]
set text [read $channel]
close $channel
set masters [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]]
set left_out {}
foreach master $masters {
    if {[string first "\n $master " $text] < 0} {
        lappend left_out $master
    }
}
unset text
set options {}
if {[llength $left_out]} {
    set options [list -remove_cells $left_out]
}
write_verilog {*}$options $reports/$level.v
if {[exec sha256sum < $reports/$level.v] ne [exec sha256sum < $final_netlist]} {
    error "handoff: the netlist written from $::env(FLOW_INPUT) differs from the final stage's $final_netlist"
}
write_verilog -include_pwr_gnd {*}$options $views/${level}_pg.v
puts "handoff: netlist of $level as the final stage wrote it; cells left out: [expr {[llength $left_out] ? $left_out : {none}}]"

# PARASITICS
# As in the final stage: the kit has one set of extraction rules, so one SPEF serves every corner.
set rules [glob -nocomplain $platform/*.rules]
if {[llength $rules] != 1} {
    error "handoff: [llength $rules] extraction rules files in $platform; one SPEF a corner is needed then"
}
extract_parasitics -ext_model_file [lindex $rules 0]
write_spef $views/$level.spef

# LEF
# The slice's LEF is the one that its abstract stage wrote and the top was built with. The top's
# closes every layer that it uses over the whole die, as the slice's does, the notch included.
set lef $views/$level.lef
if {![file exists $lef]} {
    write_abstract_lef -bloat_occupied_layers $lef
}
source flow/handoff/check_lef.tcl
