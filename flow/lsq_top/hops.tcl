# HOPS OVER THE NORTH ROW
# The middle channel has no rows, so buffers that the repairs put on a south-row pin's net are
# legalized into the NE block beside the channel's mouth, and a net from the band then runs round
# through the NE block. A pin whose logic lies in the band therefore gets one buffer in the band's
# bottom row straight above it, and the wire between is kept as it is. Pins whose logic lies in the
# NE block keep the way through the channel.

proc hop_is_repeater {inst} {
    expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]}
}

proc hop_place {inst band_bottom east_limit} {
    if {[[$inst getMaster] isBlock]} {
        return other
    }
    lassign [$inst getLocation] x y
    expr {$y >= $band_bottom && $x < $east_limit ? "band" : "other"}
}

# Logic cells behind a net's repeaters, on the driver or the load side
proc hop_logic {net side skip depth} {
    set found {}
    if {$depth > 40} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $skip} {
            continue
        }
        set is_driver [$iterm isOutputSignal]
        if {($side eq "driver") != $is_driver} {
            continue
        }
        if {[hop_is_repeater $inst]} {
            foreach other [$inst getITerms] {
                if {[$other getSigType] ne "SIGNAL"} {
                    continue
                }
                if {($side eq "driver" && [$other isInputSignal]) || ($side eq "load" && [$other isOutputSignal])} {
                    set next [$other getNet]
                    if {$next ne "NULL"} {
                        lappend found {*}[hop_logic $next $side $inst [expr {$depth + 1}]]
                    }
                }
            }
        } else {
            lappend found $inst
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend found PORT
    }
    return $found
}

# CELL drives a slice's output on into the band; DRIVER_CELL drives a slice's input pin down the hop.
proc hop_buffers {slices band_bottom east_limit cell driver_cell} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    set y [expr {double($band_bottom) / $dbu + 0.2}]
    foreach slice $slices {
        set slice_name [$slice getName]
        foreach iterm [$slice getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            # Clock, test and reset nets have trees of their own.
            if {[regexp {^(core_clk|scan_|core_reset)} $pin]} {
                continue
            }
            set side [expr {[$iterm isOutputSignal] ? "load" : "driver"}]
            set logic [hop_logic $net $side $slice 0]
            if {![llength $logic] || "PORT" in $logic} {
                continue
            }
            set in_band 1
            foreach inst $logic {
                if {[hop_place $inst $band_bottom $east_limit] ne "band"} {
                    set in_band 0
                    break
                }
            }
            if {!$in_band} {
                continue
            }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set full_pin "$slice_name/$pin"
            if {$side eq "driver"} {
                set buffer [insert_buffer -buffer_cell $driver_cell -load_pins [list $full_pin] -location [list $x $y] \
                    -buffer_name hop_buffer -net_name hop_net]
                set hop [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
            } else {
                set buffer [insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
                    -buffer_name hop_buffer -net_name hop_net]
                set hop [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
            }
            set_dont_touch [list [$hop getName]]
            incr count
        }
    }
    return $count
}

# SCAN HOPS
# The chains run from slice to slice, and the south row's scan pins open into the middle channel,
# which has no rows: a net between two of them, or from one to the top's first chain flop, ran along
# the channel, and its repair buffer was legalized at the channel's east mouth, 250 um on, where its
# input read 0.36 ns of slew. Each south-row scan pin therefore gets a buffer in the band straight
# above it, as the functional hops do: an output drives its buffer over the north row, and an input
# is driven down from its own. The nets between hop and pin are kept as they are.
proc hop_scan_buffers {slices band_bottom output_cell input_cell} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set y [expr {double($band_bottom) / $dbu + 0.2}]
    set count 0
    foreach side {output input} {
        foreach slice $slices {
            foreach iterm [$slice getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![regexp {^scan_(in|out)\[} $pin -> direction]} {
                    continue
                }
                if {($direction eq "out") != ($side eq "output")} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    continue
                }
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                if {$side eq "input"} {
                    set buffer [insert_buffer -buffer_cell $input_cell -load_pins [list "[$slice getName]/$pin"] \
                        -location [list $x $y] -buffer_name scan_hop -net_name scan_hop_net]
                    set hop [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
                } else {
                    set buffer [insert_buffer -buffer_cell $output_cell -net [$net getName] -location [list $x $y] \
                        -buffer_name scan_hop -net_name scan_hop_net]
                    set hop [[[$block findInst [get_full_name $buffer]] findITerm A] getNet]
                }
                set_dont_touch [list [$hop getName]]
                incr count
            }
        }
    }
    return $count
}
