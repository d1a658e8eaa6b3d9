# ============================================================================
# hold_trim.tcl : needless buffers taken off the routed top's slow paths
# ============================================================================

# The tree and route stages repair hold on estimated wires, in both modes at
# once. On the extracted wires of record run T8 some of their buffers stood
# on paths that missed setup while the hold that they bought was not needed:
# u_regs.read_data[0] had seven hold buffers, about 250 ps at SS, on a path
# that missed setup by 21.9 ps, and sign-off found 76.7 ps of hold to spare
# at FF in the shift mode. This step runs on the extracted wires of the ECO
# stage, before its repair. It takes a buffer of the hold repair off a path
# under the given setup slack only if the worst hold slack through the
# buffer, over both modes and both corners, stays above the margin once the
# buffer's own delay, taken one and a half times, is gone. Buffers are taken
# one at a time, so each decision sees the ones before it.

# Worst hold slack of the paths through a pin, over the scenes of both
# modes; empty when no constrained path passes
proc hold_slack_through {pin} {
    set worst ""
    foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
        set_mode $mode
        foreach path_end [find_timing_paths -path_delay min -through $pin -scenes $scenes \
                              -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    set_mode func
    return $worst
}

# Early delay of a buffer, input to output, the larger of rise and fall
proc buffer_early_delay {name} {
    set delay 0.0
    foreach edge {rise fall} {
        set input  [get_property [get_pins $name/A] arrival_min_$edge]
        set output [get_property [get_pins $name/Y] arrival_min_$edge]
        if {$input eq "" || $output eq ""} {
            return ""
        }
        set delay [expr {max($delay, $output - $input)}]
    }
    return $delay
}

# Hold buffers on the paths that miss setup at SS in the functional mode,
# each named once, in the order of the paths
proc hold_buffers_on_misses {setup_margin} {
    set names {}
    set_mode func
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set name [get_full_name [$pin instance]]
            if {[regexp {^hold[0-9]+$} $name] && $name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

proc trim_hold_buffers {setup_margin hold_margin} {
    set names [hold_buffers_on_misses $setup_margin]
    set removed 0
    set kept 0
    foreach name $names {
        set slack [hold_slack_through [get_pins $name/Y]]
        set delay [buffer_early_delay $name]
        if {$slack eq "" || $delay eq ""} {
            puts "hold trim: $name kept, its hold or delay is not timed"
            incr kept
            continue
        }
        set left [expr {$slack - 1.5 * $delay}]
        if {$left > $hold_margin} {
            remove_buffers [list [get_cells $name]]
            puts [format "hold trim: %s taken off, hold %.1f ps, delay %.1f ps, %.1f ps left" \
                      $name $slack $delay $left]
            incr removed
        } else {
            puts [format "hold trim: %s kept, hold %.1f ps, delay %.1f ps" $name $slack $delay]
            incr kept
        }
    }
    puts "hold trim: [llength $names] hold buffers on paths under $setup_margin ps of setup slack, $removed taken off, $kept kept"
    return $removed
}

# A buffer that drives nothing but another buffer beside it adds its own
# delay and no drive. The repairs leave such pairs at the channel stops of
# the long register-port wires, two or three buffers where one serves. On a
# path that misses setup, the first of each pair within pair_span um is
# taken off, so that the driver before it drives the second.
proc buffer_pairs_on_misses {setup_margin pair_span} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set names {}
    set_mode func
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} {
                continue
            }
            set inst [$block findInst [get_full_name [$pin instance]]]
            set master [$inst getMaster]
            if {![string match BUF* [$master getName]] || [string match hold* [$inst getName]] \
                    || [$inst isDoNotTouch]} {
                set previous ""
                continue
            }
            if {$previous ne ""} {
                set net [[$previous findITerm Y] getNet]
                set loads [llength [$net getBTerms]]
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        incr loads
                    }
                }
                lassign [$previous getLocation] x1 y1
                lassign [$inst getLocation] x2 y2
                set span [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
                if {$loads == 1 && $span <= $pair_span && [$net getSigType] ne "CLOCK"
                        && [$previous getName] ni $names} {
                    lappend names [$previous getName]
                }
            }
            set previous $inst
        }
    }
    return $names
}

proc collapse_buffer_pairs {setup_margin pair_span} {
    set names [buffer_pairs_on_misses $setup_margin $pair_span]
    foreach name $names {
        remove_buffers [list [get_cells $name]]
    }
    puts "buffer pairs: [llength $names] first buffers of pairs within $pair_span um taken off paths that miss setup"
    return [llength $names]
}
