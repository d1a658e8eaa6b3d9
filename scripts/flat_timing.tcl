# ============================================================================
# flat_timing.tcl : setup and hold across both levels, one mode
# ============================================================================

source scripts/flat_design.tcl

set mode $::env(FLAT_MODE)
set failures {}
set summary [open $out_dir/summary.txt w]
set figures [open $out_dir/figures.csv w]
puts $figures "mode,corner,figure,value"

puts $summary "Flat timing of cecina_llr, mode $mode, corner $corner (times in ps)"
puts $summary "Constraints $::env(FLAT_SDC)"
puts $summary ""

# ============================================================================
# Slack
# ============================================================================

# Each endpoint counts once, with its worst slack over the path groups
set group_rows {}
foreach side {max min} check {setup hold} {
    set worst_by_end {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 \
                          -endpoint_path_count 1 -slack_max 0] {
        set name [object_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $worst_by_end $name] || $slack < [dict get $worst_by_end $name]} {
            dict set worst_by_end $name $slack
        }
    }
    set total 0.0
    foreach slack [dict values $worst_by_end] {
        set total [expr {$total + $slack}]
    }

    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        set clock [get_property $path_end endpoint_clock]
        set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
        set slack [get_property $path_end slack]
        dict set group_rows $group $check $slack
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        lappend failures "no $check path is timed"
        set worst nan
    } elseif {$worst < 0} {
        lappend failures [format "%s slack %.1f ps, %d failing ends" $check $worst [dict size $worst_by_end]]
    }
    set figure($check,worst) $worst
    set figure($check,tns) $total
    set figure($check,ends) [dict size $worst_by_end]
    puts $figures [format "%s,%s,%s_slack_ps,%.2f" $mode $corner $check $worst]
    puts $figures [format "%s,%s,%s_tns_ps,%.2f" $mode $corner $check $total]
    puts $figures [format "%s,%s,%s_failing_ends,%d" $mode $corner $check [dict size $worst_by_end]]

    # The worst 20 ends of each path group, one path each, with the clock
    # paths in full
    set report [open $out_dir/${check}_paths.rpt w]
    puts $report "Worst $check paths of each path group, mode $mode, corner $corner"
    close $report
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -digits 2 >> $out_dir/${check}_paths.rpt
}

puts $summary "The table below gives the worst slack, the total negative slack and the failing ends."
puts $summary ""
puts $summary [format "%-8s %12s %12s %8s" check "worst ps" "TNS ps" "failing"]
foreach check {setup hold} {
    puts $summary [format "%-8s %12.1f %12.1f %8d" $check $figure($check,worst) $figure($check,tns) $figure($check,ends)]
}
puts $summary ""
puts $summary "Worst slack by capturing clock is listed below."
puts $summary ""
puts $summary [format "%-16s %12s %12s" clock "setup ps" "hold ps"]
foreach group [lsort [dict keys $group_rows]] {
    set row [dict get $group_rows $group]
    puts $summary [format "%-16s %12s %12s" $group \
        [expr {[dict exists $row setup] ? [format %.1f [dict get $row setup]] : "-"}] \
        [expr {[dict exists $row hold] ? [format %.1f [dict get $row hold]] : "-"}]]
}

# ============================================================================
# Chain hand-overs
# ============================================================================

# Each partition chain starts at a top scan input and ends at a top scan
# output, so the top's budget counts from one clock tree and the partition's
# register from another. The worst slack through every partition scan pin
# is listed with the register at its far end.
proc slack_text {slack} {
    return [expr {$slack eq "none" ? "none" : [format %.2f $slack]}]
}

if {$mode eq "shift"} {
    set listing [open $out_dir/chain_handover.txt w]
    puts $listing "Worst slack through each partition scan pin, mode $mode, corner $corner (ps)"
    puts $listing ""
    puts $listing [format "%-20s %9s %9s  %s" pin setup hold "register at the far end (hold path)"]
    set handover_pins [get_pins -quiet [concat {*}[lmap instance $::env(FLAT_INSTANCES) {list $instance/scan_in\[*\] $instance/scan_out\[*\]}]]]
    set handover_worst ""
    foreach pin [lsort -dictionary [lmap found $handover_pins {get_full_name $found}]] {
        set row {}
        foreach side {max min} {
            set path_end [find_timing_paths -through [get_pins $pin] -path_delay $side]
            if {[llength $path_end] == 0} {
                lappend failures "no $side path through $pin"
                lappend row none none
                continue
            }
            set far [expr {[string match */scan_in* $pin] ? "endpoint" : "startpoint"}]
            lappend row [get_property $path_end slack] [get_full_name [get_property $path_end $far]]
        }
        lassign $row setup_slack setup_far hold_slack hold_far
        puts $listing [format "%-20s %9s %9s  %s" $pin [slack_text $setup_slack] [slack_text $hold_slack] $hold_far]
        if {$hold_slack ne "none" && ($handover_worst eq "" || $hold_slack < $handover_worst)} {
            set handover_worst $hold_slack
        }
    }
    close $listing
    if {[llength $handover_pins] == 0 || $handover_worst eq ""} {
        lappend failures "no hold path through a partition scan pin"
    } else {
        puts $figures [format "%s,%s,handover_hold_slack_ps,%.2f" $mode $corner $handover_worst]
        puts $summary ""
        puts $summary [format "Chain hand-overs: %d partition scan pins, worst hold %.1f ps (chain_handover.txt)" \
            [llength $handover_pins] $handover_worst]
    }
}

# ============================================================================
# Pulse width and period
# ============================================================================

sta::with_output_to_variable text { report_check_types -min_pulse_width -min_period -digits 2 }
set pulse_worst ""
foreach {match slack verdict} [regexp -all -inline -line {([-\d.]+) \((MET|VIOLATED)\)$} $text] {
    if {$pulse_worst eq "" || $slack < $pulse_worst} {
        set pulse_worst $slack
    }
}
if {$pulse_worst eq ""} {
    lappend failures "no pulse width or period check found"
    set pulse_worst nan
} elseif {$pulse_worst < 0} {
    lappend failures [format "pulse width or period slack %.1f ps" $pulse_worst]
}
puts $figures [format "%s,%s,pulse_slack_ps,%.2f" $mode $corner $pulse_worst]
puts $summary ""
puts $summary [format "Worst pulse width or period slack: %.1f ps" $pulse_worst]

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# A clock's own source is no endpoint, so a forwarded clock's port needs no
# output delay. An input that drives nothing (an unused bus bit) starts no
# path either. Every other finding of check_setup fails the run.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [object_name $source]
    }
}
set unloaded_inputs {}
foreach port [all_inputs] {
    # A top port's net carries its name
    set net [get_nets -quiet [object_name $port]]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0} {
        lappend unloaded_inputs [object_name $port]
    }
}

sta::with_output_to_variable findings { check_setup -verbose }
set open_findings {}
set heading ""
set items {}
foreach line [concat [split $findings "\n"] [list "Warning: end"]] {
    if {![regexp {^Warning: (.*)$} $line -> next_heading]} {
        if {[string trim $line] ne ""} {
            lappend items [string trim $line]
        }
        continue
    }
    if {$heading ne "" && [llength $items] == 0} {
        lappend open_findings $heading
    }
    foreach item $items {
        if {$item ni $sources && $item ni $unloaded_inputs} {
            lappend open_findings "$heading $item"
        }
    }
    set heading $next_heading
    set items {}
}
set unconstrained [llength $open_findings]
puts $figures "$mode,$corner,constraint_findings,$unconstrained"
puts $summary ""
puts $summary "Constraint findings (check_setup, clock sources and unloaded inputs aside): $unconstrained"
set kinds {}
foreach finding $open_findings {
    dict incr kinds [lindex [split $finding .] 0]
}
dict for {kind count} $kinds {
    puts $summary "  $count of: $kind"
}
set listing [open $out_dir/constraint_findings.txt w]
puts $listing [join $open_findings "\n"]
close $listing
puts $summary "Inputs that drive nothing: [llength $unloaded_inputs] ([join $unloaded_inputs { }])"
if {$unconstrained > 0} {
    lappend failures "$unconstrained constraint findings, first: [lindex $open_findings 0]"
}

# ============================================================================
# Result
# ============================================================================

puts $summary ""
if {[llength $failures] > 0} {
    puts $summary "FAIL"
    foreach failure $failures {
        puts $summary "  $failure"
    }
} else {
    puts $summary "PASS"
}
puts $figures "$mode,$corner,result,[expr {[llength $failures] ? {FAIL} : {PASS}}]"
close $figures
close $summary
puts [read [open $out_dir/summary.txt]]

if {[llength $failures] > 0} {
    error "flat timing $mode $corner: FAIL ([join $failures {; }])"
}
puts "flat timing $mode $corner: PASS"
