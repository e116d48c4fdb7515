# INPUT REGISTER SKEW TRIAL: later clocks for the registers that inputs reach
# A trial, not part of the flow: sourced in flow/lsq_top/route.tcl after the first detailed route
# and its clean-up, it gives each register that an input reaches with under 20 ps to spare a later
# clock, through HB2xp67 delay cells on its leaf net (groups of at most four), by what it lacks up to
# 60 ps while the paths that it starts keep 30 ps, then places and routes the cells. It was run on
# the RTL of commit 55ac964 (run record "Top: entry choice after the register"), where the hold
# repair that followed put delay cells on the same inputs and setup fell to -115 and -125 ps.
# It needs the procedure clock_arrival of flow/lsq_top/cts.tcl.
set rules $platform/rcx_patterns.rules
extract_for_timing $rules
set skew_groups {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scenes SS -group_path_count 5000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 20] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -of_objects $endpoint]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]] || [get_property $endpoint lib_pin_name] ne "D"} {
        continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set launch [lindex [find_timing_paths -from $clock_pin -path_delay max -scenes SS -group_path_count 1] 0]
    set launch_slack [expr {$launch eq "" ? 1e9 : [get_property $launch slack]}]
    set wanted [expr {min(60, $launch_slack - 30, 20 - [get_property $path slack])}]
    if {$wanted >= 10} {
        dict lappend skew_groups [get_full_name [get_nets -of_objects $clock_pin]] [list [get_full_name $clock_pin] $wanted]
    }
}
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
global_route -start_incremental
set skewed 0
dict for {leaf members} $skew_groups {
    set members [lsort -real -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first 4} {
        set group [lrange $members $first [expr {$first + 3}]]
        set pins [get_pins [lmap member $group { lindex $member 0 }]]
        lassign [lindex $group 0] probe wanted
        set start [clock_arrival $probe core_clk SS]
        for {set count 1} {$count <= 4} {incr count} {
            set_dont_touch [insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins $pins \
                -buffer_name input_skew -net_name input_skew]
            set added [expr {[clock_arrival $probe core_clk SS] - $start}]
            if {$added >= $wanted - 5} {
                break
            }
        }
        incr skewed [llength $group]
    }
}
detailed_placement
global_route -end_incremental
set_dont_use $delay_cells
puts "route: $skewed input registers clocked later"
if {$skewed} {
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    clean_up_routes $reports/drc.rpt
}
