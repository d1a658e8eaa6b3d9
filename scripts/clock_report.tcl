# ============================================================================
# clock_report.tcl : crossing skew and clock figures of the flat design
# ============================================================================

source scripts/flat_design.tcl

set failures {}
set figures [open $out_dir/figures.csv w]
puts $figures "corner,figure,key,value,limit,result"

# Limits of the specification, in ps
set insertion_limit        {lnk 595 fab 715 sb 715}
set domain_skew_limit      100
set crossing_skew_limit    80
set port_spread_percent    5
set port_spread_floor      30
set sram_pin_count         16

proc clock_domain {name} {
    switch -glob -- $name {
        clk_lnk     { return lnk }
        clk_fab_out { return "" }
        clk_sb_out  { return "" }
        clk_fab*    { return fab }
        clk_sb*     { return sb }
    }
    return ""
}

proc record {figure key value limit} {
    set result [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts $::figures [format "%s,%s,%s,%.2f,%.2f,%s" $::corner $figure $key $value $limit $result]
    if {$result eq "FAIL"} {
        lappend ::failures [format "%s %s %.1f ps over %.1f ps" $figure $key $value $limit]
    }
}

# ============================================================================
# Register arrivals
# ============================================================================

set registers [register_arrivals]
set divided_clocks {}
foreach clock [all_clocks] {
    if {[clock_domain [get_name $clock]] in {fab sb}} {
        lappend divided_clocks $clock
    }
}
puts "clocks: [dict size $registers] registers, divided clocks [lmap clock $divided_clocks {get_name $clock}]"

# SRAM clock pins
set blocks {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend blocks [$master getName]
        }
    }
}
set sram_rows {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $blocks} {
        continue
    }
    set arrivals [rise_arrivals $pin]
    if {[dict exists $arrivals clk_lnk]} {
        lappend sram_rows [list [dict get $arrivals clk_lnk] [get_full_name $pin] clk_lnk]
    }
}
set sram_rows [lsort -real -index 0 $sram_rows]
puts "clocks: [llength $sram_rows] SRAM clock pins on clk_lnk"

# Rows of {arrival register clock} for each domain, every level
set domain_rows {}
dict for {instance entry} $registers {
    dict for {clock arrival} [lindex $entry 1] {
        set domain [clock_domain $clock]
        if {$domain ne ""} {
            dict lappend domain_rows $domain [list $arrival $instance $clock]
        }
    }
}
foreach row $sram_rows {
    dict lappend domain_rows lnk $row
}

# ============================================================================
# Timed register pairs
# ============================================================================

# The launching registers of each endpoint, from the timed paths. A first
# pass takes a few paths per endpoint, and an endpoint that fills its share
# is asked again alone with a larger one. One that fills that too cannot be
# listed whole, and fails the run.
proc add_launch {found_name path_end} {
    upvar $found_name found
    set start [get_property $path_end startpoint]
    if {[$path_end is_path_delay] || [$start is_top_level_port] || [$path_end startpoint_clock] eq "NULL"} {
        return
    }
    dict set found [get_full_name [get_property $path_end endpoint]] [get_full_name [$start instance]] \
        [list [get_name [$path_end startpoint_clock]] [get_name [$path_end endpoint_clock]]]
}

proc timed_launches {from_args to_objects} {
    set first_count 16
    set most_count  4096
    set found {}
    set counts {}
    foreach path_end [find_timing_paths {*}$from_args -to $to_objects -path_delay max -group_path_count 100000000 \
                          -endpoint_path_count $first_count -unique_paths_to_endpoint] {
        dict incr counts [get_full_name [get_property $path_end endpoint]]
        add_launch found $path_end
    }
    dict for {endpoint count} $counts {
        if {$count < $first_count} {
            continue
        }
        set pin [get_pins -quiet $endpoint]
        if {[llength $pin] == 0} {
            set pin [get_ports $endpoint]
        }
        set ends [find_timing_paths {*}$from_args -to $pin -path_delay max -group_path_count $most_count \
                      -endpoint_path_count $most_count -unique_paths_to_endpoint]
        foreach path_end $ends {
            add_launch found $path_end
        }
        if {[llength $ends] >= $most_count} {
            lappend ::failures "$endpoint has $most_count paths or more, so its launching registers are not all listed"
        }
    }
    return $found
}

# ============================================================================
# Crossing skew
# ============================================================================

# Every flip-flop pair on a timed path between clk_lnk and a divided clock,
# both ways. A pair is listed under the level of its capturing register.
set crossings {}
set lnk_clock [get_clocks -quiet clk_lnk]
set directions {}
if {[llength $lnk_clock] > 0 && [llength $divided_clocks] > 0} {
    set directions [list $lnk_clock $divided_clocks $divided_clocks $lnk_clock]
}
foreach {from_clocks to_clocks} $directions {
    dict for {endpoint launches} [timed_launches [list -from $from_clocks] $to_clocks] {
        dict for {instance entry} $launches {
            dict set crossings $endpoint $instance $entry
        }
    }
}

set pairs [open $out_dir/crossing_pairs.csv w]
puts $pairs "corner,capture_level,launch_level,launch_register,launch_clock,launch_arrival_ps,capture_register,capture_clock,capture_arrival_ps,skew_ps"
set level_worst {}
set level_count {}
set other_ends 0
dict for {endpoint launches} $crossings {
    set pin [get_pins -quiet $endpoint]
    set capture_instance [expr {[llength $pin] ? [get_full_name [$pin instance]] : ""}]
    if {![dict exists $registers $capture_instance]} {
        incr other_ends
        continue
    }
    lassign [dict get $registers $capture_instance] capture_pin capture_arrivals
    dict for {launch_instance entry} $launches {
        lassign $entry launch_clock capture_clock
        set domains [lsort [list [clock_domain $launch_clock] [clock_domain $capture_clock]]]
        if {$domains ni {{fab lnk} {lnk sb}}} {
            continue
        }
        if {![dict exists $registers $launch_instance]} {
            continue
        }
        lassign [dict get $registers $launch_instance] launch_pin launch_arrivals
        set launch_arrival [dict get $launch_arrivals $launch_clock]
        set capture_arrival [dict get $capture_arrivals $capture_clock]
        set skew [expr {$capture_arrival - $launch_arrival}]
        set level [register_level $capture_instance]
        puts $pairs [format "%s,%s,%s,%s,%s,%.2f,%s,%s,%.2f,%.2f" $corner $level [register_level $launch_instance] \
            $launch_pin $launch_clock $launch_arrival $capture_pin $capture_clock $capture_arrival $skew]
        dict incr level_count $level
        if {![dict exists $level_worst $level] || abs($skew) > abs([lindex [dict get $level_worst $level] 0])} {
            dict set level_worst $level [list $skew $launch_pin $launch_clock $launch_arrival \
                                             $capture_pin $capture_clock $capture_arrival]
        }
    }
}
close $pairs

set report [open $out_dir/crossing_skew.txt w]
puts $report "Crossing skew of cecina_llr, functional mode, corner $corner (times in ps)"
puts $report ""
puts $report "Skew is the capture register's clock arrival less the launch register's, each the rising-edge"
puts $report "arrival midway between early and late. The table gives, for each level, the flip-flop pairs on"
puts $report "timed paths between clk_lnk and the divided clocks, and the pair of largest skew in size. Limit:"
puts $report "$crossing_skew_limit ps. Every pair is in crossing_pairs.csv."
puts $report ""
puts $report [format "%-8s %7s %8s  %s" level pairs "skew" "launch (clock, arrival) -> capture (clock, arrival)"]
foreach level [concat $::env(FLAT_INSTANCES) top] {
    if {![dict exists $level_worst $level]} {
        puts $report [format "%-8s %7d %8s  %s" $level 0 - "no crossing pair found"]
        lappend failures "crossing skew $level: no crossing pair found"
        continue
    }
    lassign [dict get $level_worst $level] skew launch_pin launch_clock launch_arrival \
        capture_pin capture_clock capture_arrival
    puts $report [format "%-8s %7d %8.1f  %s (%s, %.1f) -> %s (%s, %.1f)" $level [dict get $level_count $level] $skew \
        $launch_pin $launch_clock $launch_arrival $capture_pin $capture_clock $capture_arrival]
    record crossing_skew $level [expr {abs($skew)}] $crossing_skew_limit
}
puts $report ""
puts $report "Crossing ends that are no flip-flop (clock gate enables, macros, ports): $other_ends"
close $report

# ============================================================================
# Insertion and skew by domain
# ============================================================================

set report [open $out_dir/clocks.txt w]
puts $report "Clock figures of cecina_llr, functional mode, corner $corner (times in ps)"
puts $report ""
puts $report "Arrival is the rising-edge arrival at a flip-flop's clock pin, midway between early and late,"
puts $report "from the clk_lnk port. Each domain counts every level, and lnk counts the SRAM clock pins too."
puts $report "The sram line gives those pins alone, under the limits of lnk. Its skew is the largest distance"
puts $report "between an SRAM pin and any sink of lnk."
puts $report ""
puts $report [format "%-6s %7s %8s %8s %8s %8s %8s %8s  %-6s %s" domain sinks "min" "mean" "max" "limit" "skew" "limit" result "latest register"]
foreach domain {lnk fab sb} {
    if {![dict exists $domain_rows $domain]} {
        puts $report [format "%-6s %7d  no register found" $domain 0]
        lappend failures "domain $domain: no register found"
        continue
    }
    set rows [lsort -real -index 0 [dict get $domain_rows $domain]]
    set low [lindex $rows 0 0]
    set high [lindex $rows end 0]
    set total 0.0
    foreach row $rows {
        set total [expr {$total + [lindex $row 0]}]
    }
    set mean [expr {$total / [llength $rows]}]
    set limit [dict get $insertion_limit $domain]
    record insertion $domain $high $limit
    record domain_skew $domain [expr {$high - $low}] $domain_skew_limit
    set result [expr {$high <= $limit && $high - $low <= $domain_skew_limit ? "PASS" : "FAIL"}]
    puts $report [format "%-6s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %-6s %s (%s)" $domain [llength $rows] \
        $low $mean $high $limit [expr {$high - $low}] $domain_skew_limit $result \
        [lindex $rows end 1] [lindex $rows end 2]]
}

if {[llength $sram_rows] != $sram_pin_count} {
    lappend failures "SRAM clock pins: [llength $sram_rows] of $sram_pin_count found on clk_lnk"
}
puts $figures [format "%s,sram_pins,lnk,%d,%d,%s" $corner [llength $sram_rows] $sram_pin_count \
    [expr {[llength $sram_rows] == $sram_pin_count ? "PASS" : "FAIL"}]]
if {[llength $sram_rows] == 0} {
    puts $report [format "%-6s %7d  no SRAM clock pin found on clk_lnk" sram 0]
} else {
    set low [lindex $sram_rows 0 0]
    set high [lindex $sram_rows end 0]
    set total 0.0
    foreach row $sram_rows {
        set total [expr {$total + [lindex $row 0]}]
    }
    set mean [expr {$total / [llength $sram_rows]}]
    set lnk_rows [lsort -real -index 0 [dict get $domain_rows lnk]]
    set skew [expr {max($high - [lindex $lnk_rows 0 0], [lindex $lnk_rows end 0] - $low)}]
    set limit [dict get $insertion_limit lnk]
    record sram_insertion lnk $high $limit
    record sram_skew lnk $skew $domain_skew_limit
    set result [expr {$high <= $limit && $skew <= $domain_skew_limit && [llength $sram_rows] == $sram_pin_count \
                      ? "PASS" : "FAIL"}]
    puts $report [format "%-6s %7s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %-6s %s (clk_lnk)" sram \
        "[llength $sram_rows]/$sram_pin_count" $low $mean $high $limit $skew $domain_skew_limit $result \
        [lindex $sram_rows end 1]]
}

# ============================================================================
# Port registers
# ============================================================================

# Registers that capture from a top input or launch to a top output. Ends
# bounded by a path delay that ignores clock latency (the raw resets) are
# left out, since the register's clock arrival does not enter them.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $sources} {
        lappend data_outputs $port
    }
}

set port_registers {}
foreach path_end [find_timing_paths -from $data_inputs -path_delay min_max -group_path_count 100000000 \
                      -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
        continue
    }
    set endpoint [get_property $path_end endpoint]
    if {[$endpoint is_top_level_port]} {
        continue
    }
    set instance [get_full_name [$endpoint instance]]
    if {[dict exists $registers $instance]} {
        dict set port_registers [get_name [$path_end endpoint_clock]] $instance 1
    }
}
dict for {endpoint launches} [timed_launches {} $data_outputs] {
    dict for {instance entry} $launches {
        if {[dict exists $registers $instance]} {
            dict set port_registers [lindex $entry 0] $instance 1
        }
    }
}

puts $report ""
puts $report "Port registers are the flip-flops on paths from or to the top's ports. Spread is the largest"
puts $report "distance of one from their mean arrival. The limit is $port_spread_percent% of the clock's period or"
puts $report "$port_spread_floor ps, whichever is larger. A spread over $port_spread_floor ps is marked, since it fails where the"
puts $report "rule is read as the smaller of the two."
puts $report ""
puts $report [format "%-10s %7s %8s %8s %8s %8s %8s  %-6s %-8s %s" clock registers "min" "mean" "max" spread limit \
    result "floor" "farthest register"]
foreach domain {lnk fab sb} {
    set found 0
    foreach clock [lsort [dict keys $port_registers]] {
        if {[clock_domain $clock] ne $domain} {
            continue
        }
        set found 1
        set times {}
        foreach instance [dict keys [dict get $port_registers $clock]] {
            lappend times [list [dict get [lindex [dict get $registers $instance] 1] $clock] $instance]
        }
        set times [lsort -real -index 0 $times]
        set total 0.0
        foreach row $times {
            set total [expr {$total + [lindex $row 0]}]
        }
        set mean [expr {$total / [llength $times]}]
        set spread 0.0
        set farthest ""
        foreach row $times {
            if {abs([lindex $row 0] - $mean) >= $spread} {
                set spread [expr {abs([lindex $row 0] - $mean)}]
                set farthest [lindex $row 1]
            }
        }
        set period [get_property [get_clocks $clock] period]
        set limit [expr {max($period * $port_spread_percent / 100.0, $port_spread_floor)}]
        record port_spread $clock $spread $limit
        puts $report [format "%-10s %7d %8.1f %8.1f %8.1f %8.1f %8.1f  %-6s %-8s %s" $clock [llength $times] \
            [lindex $times 0 0] $mean [lindex $times end 0] $spread $limit \
            [expr {$spread <= $limit ? "PASS" : "FAIL"}] [expr {$spread > $port_spread_floor ? "over" : "within"}] $farthest]
    }
    if {!$found} {
        puts $report [format "%-10s  no port register found" $domain]
        lappend failures "port spread $domain: no port register found"
    }
}

# ============================================================================
# Forwarded clocks
# ============================================================================

# Early and late rising-edge latency at a pin, less the edge's ideal time
proc rise_range {pin clock} {
    sta::with_output_to_variable text { report_arrival -digits 3 $pin }
    set pattern [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        return {}
    }
    set rise [dict get $::clock_rise $clock]
    return [list [expr {$early - $rise}] [expr {$late - $rise}]]
}

# Each forwarded clock against the mean arrival that its data's budgets count
# from. clk_sb_out serves the sideband of every partition, and each
# partition's budgets count from its own clk_sb.
set budget_clocks [dict create clk_fab_out {} clk_sb_out {}]
foreach clock [all_clocks] {
    switch -glob -- [get_name $clock] {
        clk_fab     { dict lappend budget_clocks clk_fab_out clk_fab }
        clk_sb[0-9] { dict lappend budget_clocks clk_sb_out [get_name $clock] }
    }
}

puts $report ""
puts $report "Latency is the rising-edge arrival at a forwarded clock's pin, early and late, from the clk_lnk"
puts $report "port. Offset is the latency less the mean arrival of the registers of the clock that the pin's"
puts $report "data budgets count from (mean_clock_arrival), and the reference is the register that"
puts $report "at_mean_arrival gives those budgets."
puts $report ""
puts $report [format "%-12s %17s  %-8s %8s %17s" "" "latency" "budget" "" "offset"]
puts $report [format "%-12s %8s %8s  %-8s %8s %8s %8s  %s" pin early late clock mean early late \
    "reference register (arrival)"]
dict for {port clocks} $budget_clocks {
    set latency {}
    if {[llength [get_clocks -quiet $port]] == 1} {
        set latency [rise_range [get_ports $port] $port]
    }
    if {[llength $latency] == 0} {
        puts $report [format "%-12s  no rising arrival at the pin" $port]
        lappend failures "forwarded $port: no rising arrival at the pin"
        continue
    }
    if {[llength $clocks] == 0} {
        puts $report [format "%-12s  no clock that its budgets count from" $port]
        lappend failures "forwarded $port: no clock that its budgets count from"
        continue
    }
    lassign $latency early late
    set offsets {}
    set means {}
    foreach clock $clocks {
        set reference [lindex [at_mean_arrival $clock] 3]
        if {$reference eq ""} {
            puts $report [format "%-12s %8.1f %8.1f  %-8s  reaches no register" $port $early $late $clock]
            lappend failures "forwarded $port: $clock reaches no register"
            continue
        }
        set mean [mean_clock_arrival $clock]
        set reference_text [format "%s (%.1f)" [get_full_name $reference] [dict get [rise_arrivals $reference] $clock]]
        lappend means $mean
        lappend offsets [expr {$early - $mean}] [expr {$late - $mean}]
        puts $report [format "%-12s %8.1f %8.1f  %-8s %8.1f %8.1f %8.1f  %s" $port $early $late $clock $mean \
            [expr {$early - $mean}] [expr {$late - $mean}] $reference_text]
    }
    if {[llength $means] == 0} {
        continue
    }
    foreach {key value} [list latency_early $early latency_late $late \
                             mean_low [tcl::mathfunc::min {*}$means] mean_high [tcl::mathfunc::max {*}$means] \
                             offset_early [tcl::mathfunc::min {*}$offsets] offset_late [tcl::mathfunc::max {*}$offsets]] {
        puts $figures [format "%s,forwarded,%s.%s,%.2f,-,-" $corner $port $key $value]
    }
}

# ============================================================================
# Result
# ============================================================================

puts $report ""
if {[llength $failures] > 0} {
    puts $report "FAIL"
    foreach failure $failures {
        puts $report "  $failure"
    }
} else {
    puts $report "PASS"
}
close $report
puts $figures [format "%s,result,all,%d,0,%s" $corner [llength $failures] [expr {[llength $failures] ? "FAIL" : "PASS"}]]
close $figures
puts [read [open $out_dir/crossing_skew.txt]]
puts [read [open $out_dir/clocks.txt]]

if {[llength $failures] > 0} {
    error "clock report $corner: FAIL ([join $failures {; }])"
}
puts "clock report $corner: PASS"
