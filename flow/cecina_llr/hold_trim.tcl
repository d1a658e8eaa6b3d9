# ============================================================================
# hold_trim.tcl : hold buffers that the routed top does not need, taken off
#                 the paths that miss setup
# ============================================================================

# The tree and route stages repair hold on estimated wires, in both modes at
# once. On the extracted wires of record run T8 some of their buffers stood
# on paths that missed setup while the hold that they bought was not needed:
# u_regs.read_data[0] had seven hold buffers, about 250 ps at SS, on a path
# that missed setup by 21.9 ps, and sign-off found 76.7 ps of hold to spare
# at FF in the shift mode. This step runs on the extracted wires of the ECO
# stage, before its repair. It takes a buffer of the hold repair off a path
# that misses setup only if the worst hold slack through the buffer, over
# both modes and both corners, stays above the margin once the buffer's own
# delay, taken one and a half times, is gone. Buffers are taken one at a
# time, so each decision sees the ones before it.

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
    puts "hold trim: [llength $names] hold buffers on paths that miss setup, $removed taken off, $kept kept"
    return $removed
}
