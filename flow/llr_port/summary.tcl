# ============================================================================
# summary.tcl : stage figures of timing, clocks and area
# ============================================================================

# Slack per clock and corner, in ps: worst, total and count of the failing
# ends, for setup (max) and hold (min)
proc slack_figures {clock corner side} {
    set worst "none"
    foreach path [find_timing_paths -path_delay $side -to $clock -scenes $corner \
                      -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set failing [find_timing_paths -path_delay $side -to $clock -scenes $corner \
                     -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    if {$worst ne "none"} {
        set worst [format %.1f $worst]
    }
    return [list $worst [format %.1f $total] [llength $failing]]
}

# Registers that launch to an output or capture from an input. The scan
# ports are held by case analysis in this mode and reach every flop, so they
# are left out.
proc port_registers {} {
    set registers {}
    set cells {}
    foreach port [all_inputs -no_clocks] {
        if {[string match scan_* [get_name $port]]} {
            continue
        }
        lappend cells {*}[get_fanout -from $port -endpoints_only -only_cells]
    }
    foreach port [all_outputs] {
        lappend cells {*}[get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
        set name [get_full_name $cell]
        if {$name ne ""} {
            dict set registers $name 1
        }
    }
    return $registers
}

proc write_stage_summary {file_name} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set report [open $file_name w]

    # Area
    set cell_area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $report [format "%-24s %10.1f um2" "cell area" $cell_area]
    puts $report [format "%-24s %10.1f %%" "utilization" [expr {100.0 * $cell_area / $core_area}]]
    puts $report [format "%-24s %10d" "instances" $count]

    # Slack
    puts $report ""
    puts $report [format "%-8s %-8s %10s %10s %6s %10s %10s %6s" \
        clock corner "setup ps" "TNS ps" fail "hold ps" "TNS ps" fail]
    foreach corner {slow fast} {
        foreach clock [all_clocks] {
            lassign [slack_figures $clock $corner max] setup setup_tns setup_count
            lassign [slack_figures $clock $corner min] hold hold_tns hold_count
            puts $report [format "%-8s %-8s %10s %10s %6d %10s %10s %6d" [get_name $clock] $corner \
                $setup $setup_tns $setup_count $hold $hold_tns $hold_count]
        }
    }

    # Latency at the registers, and the spread of the port registers about
    # the clock's mean, as the port budgets count from that mean
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set on_ports [port_registers]
        puts $report ""
        puts $report [format "%-8s %-8s %7s %9s %9s %9s %9s %9s" \
            clock corner sinks "min ps" "mean ps" "max ps" "spread" "ports"]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            dict for {corner pins} [::clock_arrival::sinks $name] {
                set times [dict values $pins]
                set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                set ports 0.0
                dict for {pin time} $pins {
                    if {[dict exists $on_ports [get_full_name [$pin instance]]]} {
                        set ports [expr {max($ports, abs($time - $mean))}]
                    }
                }
                set low  [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                puts $report [format "%-8s %-8s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $name $corner \
                    [llength $times] $low $mean $high [expr {$high - $low}] $ports]
            }
        }
        puts $report ""
        foreach corner {slow fast} {
            puts $report "skew at $corner"
            sta::with_output_to_variable skew { report_clock_skew -scenes $corner -digits 1 }
            puts $report $skew
        }
    }
    close $report
    puts [read [open $file_name]]
}
