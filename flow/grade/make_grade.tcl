#!/usr/bin/env tclsh
# Usage: tclsh flow/grade/make_grade.tcl OUTPUT [PLATFORM_DIR]

set output [lindex $argv 0]
set platform [lindex $argv 1]
if {$platform eq ""} {
    set platform $env(FLOW_HOME)/platforms/asap7
}
set library $platform/lib/NLDM

# GRADE FIGURES
set ocv 0.05              ;# on-chip variation, early and late, cells and nets
set typical_only 0.10     ;# cells and macros with a typical view alone
set end_of_life 0.08      ;# late cell delay at the slow corner
set hold_aging 0.04       ;# capture clock cells, late, at the fast corner
set clock_slew_ps 60.0
set data_slew_ps 120.0
set clock_layers {lsq_slice {M5 M6} lsq_top {M6 M7}}
set clock_layer_share 0.90

# LIBERTY READING
proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return $data
}

proc attribute {text name} {
    if {![regexp "\\m$name\\s*:\\s*\"?(\[^;\"\]+)\"?\\s*;" $text -> value]} {
        error "no $name found"
    }
    return [string trim $value]
}

# Time unit of a file in ps, from its time_unit attribute.
proc picoseconds {text} {
    set unit [attribute $text time_unit]
    if {![regexp {^1(ps|ns)$} $unit -> scale]} {
        error "time unit $unit is not handled"
    }
    return [expr {$scale eq "ns" ? 1000.0 : 1.0}]
}

# Tightest max_transition of a file in ps: the default and every pin's own.
proc tightest_transition {text} {
    set scale [picoseconds $text]
    set least [attribute $text default_max_transition]
    foreach {- value} [regexp -all -inline {\mmax_transition\s*:\s*([0-9.eE+-]+)\s*;} $text] {
        set least [expr {min($least, $value)}]
    }
    return [expr {$least * $scale}]
}

# STANDARD CELLS
set flavours {LVT RVT SLVT}
set corners {SS slow TT typical FF fast}
array set kit_slew {}
set kit_lines {}
foreach {corner role} $corners {
    set least Inf
    set files {}
    foreach flavour $flavours {
        foreach part {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $library/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_2*.lib*]]
            if {![llength $found]} {
                error "the kit has no $part $flavour Liberty at $corner in $library"
            }
            set path [lindex $found 0]
            set text [read_text $path]
            if {[picoseconds $text] != 1.0} {
                error "$path is not in ps; the constraints are"
            }
            set least [expr {min($least, [tightest_transition $text])}]
            lappend files [file tail $path]
            if {$part eq "SEQ" && $flavour eq "RVT"} {
                set voltage [attribute $text nom_voltage]
                set temperature [attribute $text nom_temperature]
            }
        }
    }
    set kit_slew($role) $least
    lappend kit_lines [format "# %-7s %s: %s V, %s C, %d files, tightest max_transition %g ps" \
        $role $corner $voltage $temperature [llength $files] $least]
}

# MACROS WITH A TYPICAL VIEW ALONE
set macros {}
foreach path [lsort [glob -nocomplain $library/fakeregfile_*.lib]] {
    set name [file rootname [file tail $path]]
    set views [glob -nocomplain $library/${name}_*.lib $library/${name}_*.lib.gz]
    if {[llength $views]} {
        continue
    }
    set text [read_text $path]
    set conditions [attribute $text default_operating_conditions]
    lappend macros $name
    set limit [tightest_transition $text]
    lappend kit_lines [format "# %-7s %s: %s only, max_transition %g ps" macro $name $conditions $limit]
    foreach role {slow typical fast} {
        set kit_slew($role) [expr {min($kit_slew($role), $limit)}]
    }
}
if {![llength $macros]} {
    error "no fakeregfile Liberty in $library"
}

# CLOCK LAYERS
set tech [read_text [lindex [glob $platform/lef/asap7_tech_*.lef] 0]]
foreach {level layers} $clock_layers {
    foreach layer $layers {
        if {![regexp "LAYER $layer\\s+TYPE ROUTING" $tech]} {
            error "$layer is no routing layer of the technology LEF"
        }
    }
}

# DERATES
proc factor {args} {
    set product 1.0
    foreach share $args {
        set product [expr {$product * (1.0 + $share)}]
    }
    return [format %.4g $product]
}
set early [format %.4g [expr {1.0 - $ocv}]]
set macro_early [format %.4g [expr {1.0 - $typical_only}]]
set late(slow) [factor $ocv $end_of_life]
set late(typical) [factor $ocv]
set late(fast) [factor $ocv]
set macro_late(slow) [factor $typical_only $end_of_life]
set macro_late(typical) [factor $typical_only]
set macro_late(fast) [factor $typical_only]
set clock_late(fast) [factor $ocv $hold_aging]
set net_late [factor $ocv]

# TRANSITION LIMITS
# Only a tightening: the grade's limit unless the kit's own is already lower.
foreach role {slow typical fast} {
    set clock_slew($role) [format %g [expr {min($clock_slew_ps, $kit_slew($role))}]]
    set data_slew($role) [format %g [expr {min($data_slew_ps, $kit_slew($role))}]]
}

# OUTPUT
set lines {}
lappend lines "# Generated by flow/grade/make_grade.tcl from the installed kit; do not edit, run make grade."
lappend lines "# Kit: $platform"
lappend lines {*}$kit_lines
lappend lines ""
lappend lines "# CORNER"
lappend lines "# The sign-off run names the corner's role; the flow sets the same variable."
lappend lines "set grade_role slow"
lappend lines "if {\[info exists ::env(SIGNOFF_ROLE)\]} {"
lappend lines "    set grade_role \$::env(SIGNOFF_ROLE)"
lappend lines "}"
lappend lines "set grade_typical_only {$macros}"
lappend lines ""
lappend lines "# DERATES"
lappend lines "set_timing_derate -early -cell_delay $early"
lappend lines "set_timing_derate -early -net_delay $early"
lappend lines "set_timing_derate -late -net_delay $net_late"
lappend lines "if {\$grade_role eq \"slow\"} {"
lappend lines "    set_timing_derate -late -cell_delay $late(slow)"
lappend lines "    set grade_macro_late $macro_late(slow)"
lappend lines "} elseif {\$grade_role eq \"fast\"} {"
lappend lines "    set_timing_derate -late -cell_delay $late(fast)"
lappend lines "    # Aging of the capture clock tree counts against hold."
lappend lines "    set_timing_derate -late -clock -cell_delay $clock_late(fast)"
lappend lines "    set grade_macro_late $macro_late(fast)"
lappend lines "} else {"
lappend lines "    set_timing_derate -late -cell_delay $late(typical)"
lappend lines "    set grade_macro_late $macro_late(typical)"
lappend lines "}"
lappend lines "foreach grade_macro \$grade_typical_only {"
lappend lines "    set grade_cells \[get_lib_cells -quiet */\$grade_macro\]"
lappend lines "    if {\[llength \$grade_cells\]} {"
lappend lines "        set_timing_derate -early -cell_delay $macro_early \$grade_cells"
lappend lines "        set_timing_derate -late -cell_delay \$grade_macro_late \$grade_cells"
lappend lines "    }"
lappend lines "}"
lappend lines ""
lappend lines "# TRANSITION LIMITS"
if {$clock_slew(slow) == $clock_slew(fast) && $clock_slew(slow) == $clock_slew(typical)
    && $data_slew(slow) == $data_slew(fast) && $data_slew(slow) == $data_slew(typical)} {
    lappend lines "set_max_transition $data_slew(slow) \[current_design\]"
    lappend lines "set_max_transition $clock_slew(slow) -clock_path \[all_clocks\]"
} else {
    lappend lines "if {\$grade_role eq \"slow\"} {"
    lappend lines "    set_max_transition $data_slew(slow) \[current_design\]"
    lappend lines "    set_max_transition $clock_slew(slow) -clock_path \[all_clocks\]"
    lappend lines "} elseif {\$grade_role eq \"fast\"} {"
    lappend lines "    set_max_transition $data_slew(fast) \[current_design\]"
    lappend lines "    set_max_transition $clock_slew(fast) -clock_path \[all_clocks\]"
    lappend lines "} else {"
    lappend lines "    set_max_transition $data_slew(typical) \[current_design\]"
    lappend lines "    set_max_transition $clock_slew(typical) -clock_path \[all_clocks\]"
    lappend lines "}"
}
lappend lines ""
lappend lines "# CLOCK LAYERS"
lappend lines "# Clock nets above the leaf level, by level, and the share of their length that must lie there."
lappend lines "set grade_clock_layers {$clock_layers}"
lappend lines "set grade_clock_layer_share $clock_layer_share"

set channel [open $output.tmp w]
puts $channel [join $lines \n]
close $channel
file rename -force $output.tmp $output
