# GRID TRIAL, SECOND PART: static drop of one supply net on a DEF from flow/trials/grid_def.tcl
# Run in OpenROAD, which solves the hardened slices' pins as sign-off does. POWER_SCRIPT is a
# sign-off run's drop script (ir/NET.tcl), from which the instance powers, layer resistances and
# feed points are read, so that the trial sees the same loads and bumps. TRIAL_POWERS may name
# instances and watts that replace those of the script (the slices' power where the run had no
# slice run to read). Writes TRIAL_OUTPUT.voltage.csv.
set channel [open $::env(POWER_SCRIPT)]
set text [read $channel]
close $channel
foreach {name variable} {watts powers ohms resistances sources sources net net_name} {
    if {![regexp "set ::so::$name (\\\[list \[^\\n\]*\\\]|\"\[^\"\]*\")\\n" $text -> value]} {
        error "drop_solve: $::env(POWER_SCRIPT) gives no $name"
    }
    eval "set $variable $value"
}
# Feed points of another grid, from its bump file (flow/bumps.tcl), as squares of the size that
# the run's own points have.
if {[info exists ::env(TRIAL_SOURCES)]} {
    lassign [lindex $sources 0 1] left - right
    set half [expr {($right - $left) / 2}]
    set channel [open $::env(TRIAL_SOURCES)]
    set bumps [read $channel]
    close $channel
    set first [string first "sources.$net_name = \[" $bumps]
    set points [string range $bumps $first [string first "\n\]" $bumps $first]]
    set sources {}
    foreach {- layer x y} [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $points] {
        set x [expr {round($x * 1000)}]
        set y [expr {round($y * 1000)}]
        lappend sources [list $layer [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
    }
}
if {[info exists ::env(TRIAL_POWERS)]} {
    foreach {name watts} $::env(TRIAL_POWERS) {
        dict set powers $name $watts
    }
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(TRIAL_LEFS) {
    read_lef $lef
}
read_def $::env(TRIAL_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
# TRIAL_OHMS may replace layer resistances, to see which layers hold the drop.
if {[info exists ::env(TRIAL_OHMS)]} {
    foreach {layer ohms} $::env(TRIAL_OHMS) {
        dict set resistances $layer $ohms
    }
}
dict for {layer ohms} $resistances {
    [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0.7
    }
    if {[$other getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
}
set powered 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
        incr powered
    }
}
puts "drop_solve: powers of $powered instances"

# The net's pins become plain straps, and the feed points its only pins.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach source $sources {
    odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM
puts "drop_solve: [llength $sources] feed points"
if {[info exists ::env(TRIAL_EM)]} {
    analyze_power_grid -net $net_name -voltage_file $::env(TRIAL_OUTPUT).voltage.csv -enable_em -em_outfile $::env(TRIAL_OUTPUT).current.csv
} else {
    analyze_power_grid -net $net_name -voltage_file $::env(TRIAL_OUTPUT).voltage.csv
}
