set level $::env(FLOW_LEVEL)
set input $::env(FLOW_INPUT)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne "" ? $::env(FLOW_CORNER) : "SS"}]

set failures 0
proc verdict {name passed text} {
    puts [format "%-5s %-24s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

proc finish {name} {
    puts "$name: $::level, $::failures failed"
    exit [expr {$::failures ? 1 : 0}]
}

if {![file exists $input]} {
    verdict input 0 "$input is missing"
    finish [file rootname [file tail [info script]]]
}

# LAYOUT
if {[file extension $input] eq ".odb"} {
    read_db $input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $::env(FLOW_MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    foreach view [lsearch -all -inline $::env(FLOW_VIEWS) *.lef] {
        read_lef $view
    }
    read_def $input
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# LIBERTY
# Only for the checks that time the layout. A hardened block's view follows the corner.
if {[info exists check_liberty] && $check_liberty} {
    set library $platform/lib/NLDM
    foreach flavour {LVT RVT SLVT} {
        foreach part {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [lsort [glob $library/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_2*.lib*]] 0]
        }
    }
    foreach macro $::env(FLOW_MACROS) {
        read_liberty $library/$macro.lib
    }
    foreach view [lsearch -all -inline $::env(FLOW_VIEWS) *_SS.lib] {
        read_liberty [string map [list _SS.lib _$corner.lib] $view]
    }
}

# CLOCK NETWORK
# Traced from the level's clock ports through buffers, inverters and clock gates. A net is above
# the leaf level when it drives a tree cell, a clock gate or a hardened block's clock pin (where
# the block's own tree goes on); a net that drives only flops and memories is a leaf net.
set clock_ports [dict get {lsq_slice {core_clk} lsq_top {core_clk ring_clk}} $level]

proc tree_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal]} {
                return $other
            }
        }
    }
    return ""
}

# Returns {nets above the leaf level} {leaf nets} {tree cells} {ports without a net}.
proc clock_network {} {
    set above {}
    set leaves {}
    set cells 0
    set unconnected {}
    foreach port $::clock_ports {
        set bterm [$::block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend unconnected $port
            continue
        }
        set queue [list [$bterm getNet]]
        set seen {}
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set trunk 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set output [tree_output $iterm]
                if {$output ne ""} {
                    set trunk 1
                    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                        incr cells
                    }
                    if {[$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                } elseif {[[[$iterm getInst] getMaster] getName] eq "lsq_slice"} {
                    set trunk 1
                }
            }
            if {$trunk} {
                lappend above $net
            } else {
                lappend leaves $net
            }
        }
    }
    return [list $above $leaves $cells $unconnected]
}
