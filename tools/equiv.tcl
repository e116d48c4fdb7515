# Run as: tclsh tools/equiv.tcl, with the EQUIV_* variables of tools/flow.mk in the environment.

set top $env(EQUIV_TOP)
set threads $env(EQUIV_THREADS)
set design_home [pwd]
set netlist_file [file join $design_home $env(EQUIV_NETLIST)]
set scan_outputs $env(EQUIV_SCAN_OUTPUTS)
set scan_inputs $env(EQUIV_SCAN_INPUTS)

# FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# physical folder, with its inputs one folder below.
file mkdir $env(EQUIV_FOLDER)
cd $env(EQUIV_FOLDER)
set env(PWD) [pwd]
file delete -force inputs verdict.txt job.yaml report.json eqcheck.log
file mkdir inputs

# LIBRARIES
# The slow views that synthesis and layout read; a macro without a function is a black box.
set library $env(PLATFORM_DIR)/lib/NLDM
set liberty {}
foreach flavour {LVT RVT SLVT} {
    foreach part {AO INVBUF OA SEQ SIMPLE} {
        lappend liberty [lindex [lsort [glob $library/asap7sc7p5t_${part}_${flavour}_SS_nldm_2*.lib*]] 0]
    }
}
foreach macro $env(EQUIV_MACROS) {
    lappend liberty $library/$macro.lib
}

# CLOCKS AND HELD INPUTS
# Taken from the functional constraints: their clock ports, and the test inputs that case analysis
# holds (scan_en, scan_mode).
set clocks {}
set held {}
foreach file $env(EQUIV_SDC) {
    set channel [open [file join $design_home $file]]
    set text [read $channel]
    close $channel
    foreach {- port} [regexp -all -inline -line {^\s*create_clock\s.*\[get_ports\s+\{?(\w+)\}?\s*\]} $text] {
        lappend clocks $port
    }
    foreach {- value port} [regexp -all -inline -line {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\s*\]} $text] {
        lappend held "$port: $value"
    }
}
if {$clocks eq ""} {
    error "equiv: no clock port in $env(EQUIV_SDC)"
}

# REFERENCE
# The RTL as one flat module, without the scan outputs, which the RTL ties low. Hardened blocks stay
# black boxes and are compared at their pins; each is proved at its own level.
set command [list gatesyn ref --top $top --threads $threads --findings inputs/findings.txt -o inputs/reference.v]
foreach file $liberty {
    lappend command --lib $file
}
foreach block $env(EQUIV_BLOCKS) {
    lappend command --blackbox $block
}
foreach port $scan_outputs {
    lappend command --remove-port $port
}
foreach file $env(EQUIV_FILES) {
    lappend command [file join $design_home $file]
}
exec {*}$command >@ stdout 2>@ stderr
set channel [open inputs/reference.v]
set reference [read $channel]
close $channel

# NETLIST
# A copy of the netlist without the scan outputs, which the stitch drives from the chains, and
# without the cells that have no signal pin (taps, fillers).
set channel [open $netlist_file]
set netlist [read $channel]
close $channel
if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $netlist -> ports]} {
    error "equiv: no module $top in $netlist_file"
}
set kept {}
foreach port [split [string range $netlist {*}$ports] ,] {
    if {[string trim $port] ni $scan_outputs} {
        lappend kept [string trim $port]
    }
}
set netlist [string replace $netlist {*}$ports [join $kept ",\n    "]]
foreach port $scan_outputs {
    if {![regsub -line "^(\[ \t\]*)output(\[ \t\]+(\\\[\[^\]\]*\\\]\[ \t\]*)?$port\[ \t\]*;)" $netlist {\1wire\2} netlist]} {
        error "equiv: no output $port in $netlist_file"
    }
}
set empty [regsub -all -line {^[ \t]*[^ \t(]+[ \t]+[^ \t(]+[ \t]*\([ \t]*\)[ \t]*;[ \t]*\n} $netlist {} netlist]
puts "equiv: $empty cells without signal pins left out of the copy"

# HARDENED BLOCKS
# The stitch chains the scan inputs of the blocks, which the check of the block shows unread with
# scan_en low. The copy wires them as the RTL does, so that every other pin is compared.
foreach block $env(EQUIV_BLOCKS) {
    foreach {- instance connections} [regexp -all -inline "\\n\\s*$block\\s+(\\S+)\\s*\\((\[^;\]*)\\)\\s*;" $reference] {
        regsub -all {[][{}()*+?.\\^$|]} $instance {\\&} pattern
        if {![regexp -indices "\\n\\s*$block\\s+$pattern\\s*\\((\[^;\]*)\\)\\s*;" $netlist -> range]} {
            error "equiv: no instance $instance of $block in $netlist_file"
        }
        set pins [string range $netlist {*}$range]
        foreach port $scan_inputs {
            if {![regexp "\\.$port\\s*\\((\[^()\]*)\\)" $connections -> wiring]} {
                continue
            }
            if {![regexp -indices "\\.$port\\s*\\((\[^()\]*)\\)" $pins -> pin]} {
                error "equiv: $instance has no pin $port in $netlist_file"
            }
            set pins [string replace $pins {*}$pin $wiring]
            puts "equiv: $instance.$port wired as in the RTL ($wiring)"
        }
        set netlist [string replace $netlist {*}$range $pins]
    }
}
set channel [open inputs/$top.v w]
puts -nonewline $channel $netlist
close $channel

# UNKNOWN VALUES
# Where the RTL leaves a value open (a read past the end of an array, say), the netlist may hold
# any value there; without that the proof of the top finds no answer.
set channel [open inputs/findings.txt]
set findings [read $channel]
close $channel
set open_values [regexp -all -line {^(x|undriven|full_case|parallel_case)\s.*$} $findings]
foreach line [regexp -all -inline -line {^(?:x|undriven|full_case|parallel_case)\s.*$} $findings] {
    puts "equiv: reference finding: $line"
}

# JOB
# Several clocks need the control rule off, so glitches and crossings go unchecked; the crossings
# are signed off on their own.
set quoted [lmap file $liberty {string cat ' $file '}]
set job [open job.yaml w]
puts $job "input_paths:"
puts $job "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts $job "  - \['inputs/$top.v', 'inputs/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: [expr {$open_values ? {dont_care} : {free}}]"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
if {[llength $clocks] > 1} {
    puts $job "control_rule: off"
}
if {$held ne ""} {
    puts $job "constants: {[join $held {, }]}"
}
puts $job "budget_wall_s: $env(EQUIV_BUDGET_S)"
puts $job "threads: $threads"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# CHECK
# Only a proof passes: a difference (exit 1) and no answer (exit 2) fail alike.
set start [clock seconds]
set status 0
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
}
set verdict "no verdict in eqcheck.log"
if {[file exists eqcheck.log]} {
    set channel [open eqcheck.log]
    regexp -line {Verdict:.*$} [read $channel] verdict
    close $channel
}
puts "equiv: $netlist_file against the RTL of $top, exit $status after [expr {[clock seconds] - $start}] s"
if {$status != 0} {
    puts "equiv: FAIL $verdict"
    exit 1
}
set channel [open verdict.txt w]
puts $channel $verdict
close $channel
puts "equiv: PASS $verdict"
