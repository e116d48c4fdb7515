# Commands and options of the layout tool that OpenROAD lacks, under the names that the flow's
# scripts call.

# FLOORPLAN
proc floorplan_rows {site rows sites margin} {
    initialize_floorplan -site $site -rows $rows -sites $sites -core_space $margin
}

proc align_tracks_to_cells {} {
    align_tracks
}

# REPAIR
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

proc repair_design_with_case_ports {} {
    repair_design -case_ports
}

# CLOCK TREE
# OPTIONS are OpenROAD's; SKEW bounds the tree's own skew, and buffers_only keeps inverters out.
proc build_clock_tree {options skew {cells any}} {
    if {$cells eq "buffers_only"} {
        lappend options -no_inverters
    }
    clock_tree_synthesis {*}$options -max_skew $skew
}

proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# ROUTING
proc detailed_route_within {drc_file seconds} {
    detailed_route -output_drc $drc_file -droute_time_limit $seconds -verbose 1
}

proc check_routes {drc_file} {
    detailed_route -check_only -output_drc $drc_file
}

proc count_wiring_faults {} {
    check_wiring
}

# Rounds of repair on extracted wires, each routed and extracted again.
proc repair_extracted {hold_margin rules drc_file {setup_options {}}} {
    set options [list -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]]
    if {[llength $setup_options]} {
        lappend options -repair_args $setup_options
    }
    lappend options -route_args [list -output_drc $drc_file]
    repair_routed_timing {*}$options
}

# EXTRACTION AND REPORTS
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

proc report_failing_endpoints {file} {
    report_failing_paths -format tsv -file $file
}
