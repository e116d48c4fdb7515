# Run as: tclsh flow/handoff/manifest.tcl, from the project's root, with HANDOFF, HANDOFF_SOURCE,
# HANDOFF_LEVELS, HANDOFF_CORNERS, HANDOFF_MODES and PLATFORM_DIR in the environment.

set folder $env(HANDOFF)
set source $env(HANDOFF_SOURCE)
set levels $env(HANDOFF_LEVELS)
set corners $env(HANDOFF_CORNERS)
set modes $env(HANDOFF_MODES)
set rules [file tail [lindex [glob $env(PLATFORM_DIR)/*.rules] 0]]

proc digest {file} {
    if {![dict exists $::digests $file]} {
        dict set ::digests $file [lindex [exec sha256sum $file] 0]
    }
    dict get $::digests $file
}
set digests {}

proc read_file {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# NOTES
set channel [open $folder/README.txt w]
puts $channel "Hand-off views of lsq_slice and lsq_top, one folder a level. MANIFEST.txt lists every file
with its digest and the stage that made it.

Paths through the fakeregfile memories (fakeregfile_32x46 in the slice, fakeregfile_64x64 at the
top) rest on the memories' typical-only timing models under the grade's derates. Every figure of
such a path, in the Liberty views and in timing with these constraints, is an estimate.

The kit has one set of extraction rules ($rules), so each level has one SPEF, which serves the
SS, TT and FF corners alike.

Each Liberty view was written in a session of its own corner, from the final layout with extracted
wires and the functional constraints less their driving cells. The top's was written with the
slice's view of the same corner. The timer leaves exceptions with -through or -to out of a model.
The top's functional constraints have such exceptions (the false paths at the slices' scan pins and
the bounds between its two clocks), so on those paths its view may read tighter than the layout's
own timing.

The constraints (LEVEL_MODE_CORNER.sdc) are each mode's own as the timer read them after the clock
tree, with the grade's derates and transition limits of that corner. Port delays count from a
register near the mean clock arrival (-reference_pin).

LEVEL.v is the final stage's netlist, the one that the equivalence check proves, and LEVEL_pg.v the
same netlist with supply pins."
close $channel

# EXPECTED FILES
set faults {}
set expected {}
foreach level $levels {
    foreach suffix {.odb .def .gds .lef .v _pg.v .spef} {
        lappend expected $level/$level$suffix
    }
    foreach corner $corners {
        lappend expected $level/${level}_$corner.lib
        foreach mode $modes {
            lappend expected $level/${level}_${mode}_$corner.sdc
        }
    }
}
foreach name $expected {
    if {![file exists $folder/$name] || [file size $folder/$name] == 0} {
        lappend faults "$name was not written"
    }
}

# CONSTRAINTS AND LIBERTY
foreach name [lsearch -all -inline $expected *.sdc] {
    if {![file exists $folder/$name]} {
        continue
    }
    set text [read_file $folder/$name]
    foreach command {set_timing_derate set_max_transition} {
        if {![regexp -line "^$command\\s" $text]} {
            lappend faults "$name has no $command"
        }
    }
}
foreach name [lsearch -all -inline $expected *.lib] {
    if {[file exists $folder/$name] && ![regexp {comment : "[^"]*fakeregfile[^"]*estimates} [read_file $folder/$name]]} {
        lappend faults "$name does not say that its memory paths are estimates"
    }
}

# SOURCES
# A copy must equal the file that it was taken from.
set sources {README.txt {notes on the views}}
set proofs {}
foreach level $levels {
    set final $source/$level/final
    foreach suffix {.odb .def .v} {
        dict set sources $level/$level$suffix "final stage, copied from $final/$level$suffix"
    }
    if {[file exists $final/$level.gds]} {
        dict set sources $level/$level.gds "final stage, copied from $final/$level.gds (merged there by flow/merge_gds.py)"
    } else {
        dict set sources $level/$level.gds "merged here from $final/$level.def by flow/merge_gds.py, as the final stage merges it"
    }
    if {[file exists $source/$level/abstract/$level.lef]} {
        dict set sources $level/$level.lef "abstract stage, copied from $source/$level/abstract/$level.lef (flow/lsq_top/abstract.tcl)"
    } else {
        dict set sources $level/$level.lef "written from $final/$level.odb by flow/handoff/layout.tcl, checked against it by flow/handoff/check_lef.tcl"
    }
    dict set sources $level/${level}_pg.v "written from $final/$level.odb with supply pins by flow/handoff/layout.tcl"
    set spef "extracted from $final/$level.odb with $rules by flow/handoff/layout.tcl, for SS, TT and FF"
    if {[file exists $final/$level.spef] && [file exists $folder/$level/$level.spef]} {
        append spef [expr {[digest $final/$level.spef] eq [digest $folder/$level/$level.spef] ? ", byte-equal to the final stage's own SPEF" : ", not byte-equal to the final stage's own SPEF"}]
    }
    dict set sources $level/$level.spef $spef
    foreach corner $corners {
        dict set sources $level/${level}_$corner.lib "written from $final/$level.odb at $corner by flow/handoff/timing.tcl"
        foreach mode $modes {
            dict set sources $level/${level}_${mode}_$corner.sdc "written from $final/$level.odb at $corner, mode $mode, by flow/handoff/timing.tcl"
        }
    }
    foreach {name from} [list $level/$level.odb $final/$level.odb $level/$level.def $final/$level.def $level/$level.v $final/$level.v \
                             $level/$level.gds $final/$level.gds $level/$level.lef $source/$level/abstract/$level.lef] {
        if {[file exists $from] && [file exists $folder/$name] && [digest $from] ne [digest $folder/$name]} {
            lappend faults "$name differs from $from"
        }
    }

    # EQUIVALENCE
    # A verdict counts only for the netlist whose digest heads its inputs, and only if it was
    # written after them.
    set equiv $source/$level/equiv
    set proof "not proved in this build: no verdict in $equiv"
    if {[file exists $equiv/verdict.txt] && [file exists $equiv/inputs.sha] && [file exists $folder/$level/$level.v]} {
        set inputs [split [string trim [read_file $equiv/inputs.sha]] \n]
        if {[lindex $inputs 0 0] ne [digest $folder/$level/$level.v]} {
            set proof "not proved in this build: the verdict in $equiv is for another netlist"
        } elseif {[file mtime $equiv/verdict.txt] < [file mtime $equiv/inputs.sha]} {
            set proof "not proved in this build: the verdict in $equiv is older than its inputs"
        } else {
            set changed {}
            foreach line [lrange $inputs 1 end] {
                if {[regexp {^([0-9a-f]{64})  (\S+)$} $line -> sum file] && (![file exists $file] || [digest $file] ne $sum)} {
                    lappend changed $file
                }
            }
            if {[llength $changed]} {
                set others "its other inputs differ from this checkout in [join $changed {, }]"
            } else {
                set others "its other inputs equal this checkout's"
            }
            set proof "proved equal to the RTL; $others; $equiv/verdict.txt reads: [string trim [read_file $equiv/verdict.txt]]"
        }
    }
    dict set proofs $level/$level.v $proof
    dict append sources $level/$level.v [expr {[string match proved* $proof] ? "; proved equal to the RTL" : "; not proved in this build"}]
}

foreach name $expected {
    if {![dict exists $sources $name]} {
        lappend faults "$name has no source"
    }
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "handoff: $fault"
    }
    puts "handoff: [llength $faults] faults, no manifest"
    exit 1
}

# COMMIT
set commit [exec git rev-parse HEAD]
set changed [exec git status --porcelain --untracked-files=no]
if {$changed eq ""} {
    set tree "the tree is clean"
} else {
    set tree "the tree is dirty: [llength [split $changed \n]] tracked files differ from it"
}

# MANIFEST
set channel [open $folder/MANIFEST.txt w]
puts $channel "Hand-off of [join $levels { and }]"
puts $channel "Commit $commit, $tree."
puts $channel "Layouts read from $source."
puts $channel ""
puts $channel "EQUIVALENCE"
dict for {name proof} $proofs {
    puts $channel "$name: $proof"
}
puts $channel ""
puts $channel "SPEF BY CORNER"
puts $channel "The kit has one set of extraction rules ($rules), so one SPEF a level serves every corner."
foreach level $levels {
    foreach corner $corners {
        puts $channel "$level $corner $level/$level.spef"
    }
}
puts $channel ""
puts $channel "FILES"
puts $channel "sha256 bytes file source"
foreach name [concat README.txt $expected] {
    puts $channel "[digest $folder/$name] [file size $folder/$name] $name [dict get $sources $name]"
}
close $channel
puts "handoff: [llength $expected] views of [join $levels { and }] in $folder, listed in $folder/MANIFEST.txt"
