# ============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode and corner
# ============================================================================

source flow/read_constraints.tcl

foreach name {HANDOFF_TOP HANDOFF_MODE HANDOFF_CORNER HANDOFF_LEFS HANDOFF_LIBS HANDOFF_NETLIST
              HANDOFF_SPEF HANDOFF_SDC HANDOFF_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "handoff sdc: environment variable $name is not set"
    }
}
set top      $::env(HANDOFF_TOP)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set out_file $::env(HANDOFF_OUT)
file mkdir [file dirname $out_file]

# ============================================================================
# Final netlist, parasitics and working constraints
# ============================================================================

# The session is OpenROAD's, as in sign-off, so that the budgets' reference
# registers leave the macros out, which the timer alone cannot tell apart
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
read_spef $::env(HANDOFF_SPEF)

# The budgets count from the built tree, so the flag is set first
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Arrivals are read from the timing graph, which a report builds
report_worst_slack -max -digits 3

set raw_file [file rootname $out_file].timer.sdc
write_sdc -digits 3 $raw_file

# ============================================================================
# Reference arrivals
# ============================================================================

# Early and late arrival of a clock's rising edge at a register clock pin,
# less the edge's own time. The pin must carry that clock alone, since the
# timer's figures are the worst over every clock.
proc rise_arrival {pin clock} {
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    return [list [expr {[get_property $pin arrival_min_rise] - $rise}] \
                 [expr {[get_property $pin arrival_max_rise] - $rise}]]
}

# {early late insertion_early insertion_late} of a reference register. The
# insertion is a generated clock's delay from its master to the source pin
# that feeds the register, and zero for a clock on a port.
proc reference_arrival {pin_name clock_name} {
    set pin [get_pins $pin_name]
    set clock [get_clocks $clock_name]
    set clocks [lsort -unique [lmap found [get_property $pin clocks] {get_name $found}]]
    if {$clocks ne [list $clock_name]} {
        error "handoff sdc: $pin_name carries the clocks {$clocks}, not $clock_name alone"
    }
    set insertion {0.0 0.0}
    if {[$clock is_generated]} {
        set source [feeding_source $pin [lmap source [get_property $clock sources] {get_full_name $source}]]
        if {$source ne ""} {
            set insertion [rise_arrival $source $clock]
        }
    }
    return [concat [rise_arrival $pin $clock] $insertion]
}

# The source pin of a generated clock that feeds a clock pin, found by going
# back through the drivers' clock inputs, or none where the walk reaches a
# port first
proc feeding_source {pin sources} {
    for {set step 0} {$step < 1000} {incr step} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} {
            return ""
        }
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] eq "output"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[get_full_name $driver] in $sources} {
            return $driver
        }
        set inputs {}
        foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
            if {[sta::is_clock $input]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            error "handoff sdc: [get_full_name $driver] has [llength $inputs] clock inputs on the way to its source"
        }
        set pin [lindex $inputs 0]
    }
    error "handoff sdc: no clock source found behind [get_full_name $pin]"
}

# ============================================================================
# Delay lines of the timer's copy
# ============================================================================

# Object queries of a written line return their kind and names, so that a
# line is read as a list of its words
interp create -safe reader
foreach query {get_clocks get_pins get_ports get_cells get_nets get_lib_cells} {
    reader eval [list proc $query {args} "return \[list $query \[lindex \$args end\]\]"]
}

proc delay_words {line} {
    set command [lindex [split $line] 0]
    return [reader eval "list [string range $line [string length $command] end]"]
}

# {command clock edge transition side value} -> port names
set resolved {}
set references {}
set port_clocks {}
set kept {}
set delay_slot -1
set timer_lines [split [string trimright [read [set channel [open $raw_file]]]] "\n"]
close $channel

for {set index 0} {$index < [llength $timer_lines]} {incr index} {
    set line [lindex $timer_lines $index]
    set command [lindex [split $line] 0]
    if {$command ni {set_input_delay set_output_delay}} {
        lappend kept $line
        continue
    }
    if {$delay_slot < 0} {
        set delay_slot [llength $kept]
    }

    set value ""
    set clock ""
    set reference ""
    set ports {}
    set edge ""
    set transition ""
    set sides {max min}
    set words [delay_words $line]
    while {[llength $words] > 0} {
        set words [lassign $words word]
        switch -- $word {
            -clock          { set words [lassign $words object]; set clock [lindex $object 1] }
            -reference_pin  { set words [lassign $words object]; set reference [lindex $object 1] }
            -clock_fall     { set edge -clock_fall }
            -rise - -fall   { set transition $word }
            -max - -min     { set sides [list [string range $word 1 end]] }
            -add_delay      {}
            default {
                if {[string is double -strict $word] && $value eq ""} {
                    set value $word
                } elseif {[lindex $word 0] eq "get_ports"} {
                    lappend ports {*}[lindex $word 1]
                } else {
                    error "handoff sdc: word $word of '$line' is not read"
                }
            }
        }
    }
    if {$value eq "" || $clock eq "" || [llength $ports] == 0} {
        error "handoff sdc: '$line' has no value, clock or port"
    }

    # An input arrives at the reference register's arrival plus its budget,
    # and an output is required at that arrival less its budget. The timer
    # takes the late arrival for setup and the early one for hold, and the
    # resolved delay is marked as including a generated clock's insertion.
    # For an output the timer takes that insertion from the other side
    # (early for setup), and the register's own share of the tree from the
    # same side.
    set arrivals {max 0.0 min 0.0}
    if {$reference ne ""} {
        if {$edge ne ""} {
            error "handoff sdc: '$line' counts from a falling edge and a reference pin"
        }
        if {![dict exists $references $clock,$reference]} {
            dict set references $clock,$reference [reference_arrival $reference $clock]
        }
        lassign [dict get $references $clock,$reference] early late insertion_early insertion_late
        if {$command eq "set_input_delay"} {
            set arrivals [list max $late min $early]
        } else {
            set arrivals [list max [expr {$late - $insertion_late + $insertion_early}] \
                               min [expr {$early - $insertion_early + $insertion_late}]]
        }
    }
    foreach side $sides {
        set arrival [dict get $arrivals $side]
        if {$command eq "set_input_delay"} {
            set number [expr {$value + $arrival}]
        } else {
            set number [expr {$value - $arrival}]
        }
        set key [list $command $clock $edge $transition $side [format %.3f $number] [format %.3f $value] \
                     [expr {$reference ne ""}]]
        dict lappend resolved $key {*}$ports
    }
    foreach port $ports {
        dict set port_clocks $command,$port $clock 1
    }
}
if {$delay_slot < 0} {
    error "handoff sdc: the timer wrote no port delay"
}

# A port timed against two clocks keeps -add_delay on its lines
set shared_ports {}
dict for {entry clocks} $port_clocks {
    if {[dict size $clocks] > 1} {
        dict set shared_ports [lindex [split $entry ,] 1] 1
    }
}

# ============================================================================
# Port lists
# ============================================================================

# Bits of every bus, so that a whole bus is written as name[*]
set bus_bits {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
        dict set bus_bits $base $bit 1
    }
}

proc port_patterns {names} {
    set bits {}
    set singles {}
    foreach name [lsort -dictionary -unique $names] {
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict set bits $base $bit 1
        } else {
            lappend singles $name
        }
    }
    set patterns $singles
    dict for {base found} $bits {
        if {[dict size $found] == [dict size [dict get $::bus_bits $base]]} {
            lappend patterns "$base\[*\]"
        } else {
            foreach bit [lsort -integer [dict keys $found]] {
                lappend patterns "$base\[$bit\]"
            }
        }
    }
    return [lsort -dictionary $patterns]
}

# A port query broken into lines of about 100 characters, the first of them
# after a command of the given length
proc port_query {names lead} {
    set lines {}
    set line ""
    set room [expr {max(40, 96 - $lead)}]
    foreach pattern [port_patterns $names] {
        if {$line ne "" && [string length "$line $pattern"] > $room} {
            lappend lines $line
            set line ""
            set room 92
        }
        set line [string trimleft "$line $pattern"]
    }
    lappend lines $line
    return "\[get_ports {[join $lines "\n    "]}\]"
}

# ============================================================================
# Port delay section
# ============================================================================

set mode_names {func "functional mode" shift "scan shift mode"}
set mode_name [expr {[dict exists $mode_names $mode] ? [dict get $mode_names $mode] : "mode $mode"}]
set corner_name [string toupper $corner]
set rule "# [string repeat = 76]"

set delay_lines [list "" $rule "# Port delays" $rule ""]
lappend delay_lines \
    "# The budgets count from the register nearest the clock's mean arrival." \
    "# That register's clock arrival at $corner_name, from the edge at the clock's" \
    "# port, is added to each input delay and taken from each output delay, late" \
    "# for -max and early for -min. Where the clock is generated, the timer takes" \
    "# its insertion from the master at the other side for an output, and the" \
    "# output values follow it. Such a delay includes the source latency of a" \
    "# generated clock, and holds at $corner_name only." \
    "#" \
    [format "#   %-10s %9s %9s %9s %9s  %s" clock early late "insertion" "" "reference register"] \
    [format "#   %-10s %9s %9s %9s %9s" "" ps ps "early ps" "late ps"]
foreach entry [lsort -dictionary [dict keys $references]] {
    set separator [string first , $entry]
    lassign [dict get $references $entry] early late insertion_early insertion_late
    lappend delay_lines [format "#   %-10s %9.3f %9.3f %9.3f %9.3f  %s" [string range $entry 0 $separator-1] \
        $early $late $insertion_early $insertion_late [string range $entry $separator+1 end]]
}

set order {}
dict for {key names} $resolved {
    lassign $key command clock edge transition side number budget referenced
    lappend order [list $command $clock [expr {$side eq "max" ? 0 : 1}] $referenced $budget $key]
}
foreach item [lsort -dictionary $order] {
    set key [lindex $item end]
    lassign $key command clock edge transition side number budget referenced
    set names [dict get $resolved $key]
    set flags [concat $edge $transition -$side]
    if {$referenced} {
        lappend flags -source_latency_included
    }
    foreach name $names {
        if {[dict exists $shared_ports $name]} {
            lappend flags -add_delay
            break
        }
    }
    set head "$command -clock \[get_clocks {$clock}\] [join $flags] $number"
    set label "# $clock -$side, budget [format %g $budget] ps"
    if {!$referenced} {
        append label " from the clock's own edge"
    }
    lappend delay_lines "" $label \
        "$head [port_query $names [string length $head]]"
}

# ============================================================================
# Hand-off file
# ============================================================================

# The timer's own heading, which carries the date, is left out
set first [lsearch -glob $kept "current_design *"]
if {$first < 0 || $first > $delay_slot} {
    error "handoff sdc: no current_design line ahead of the port delays"
}

set body {}
set group_prefix ""
set group_names {}
set continued 0
set title_open 0
foreach line [lrange [linsert $kept $delay_slot "<delays>"] $first end] {
    set continuation $continued
    set continued [string match {*\\} $line]

    # Lines that differ only in their one port are joined
    if {!$continuation && [regexp {^(\S.*) \[get_ports \{([^ \}]+)\}\]$} $line -> prefix name]} {
        if {$prefix ne $group_prefix && $group_prefix ne ""} {
            lappend body "$group_prefix [port_query $group_names [string length $group_prefix]]"
            set group_names {}
        }
        set group_prefix $prefix
        lappend group_names $name
        continue
    }
    if {$group_prefix ne ""} {
        lappend body "$group_prefix [port_query $group_names [string length $group_prefix]]"
        set group_prefix ""
        set group_names {}
    }

    # The timer's section titles take the ruled form, with a blank line ahead
    if {[regexp {^#+$} $line]} {
        if {!$title_open} {
            lappend body "" $rule
        } else {
            lappend body $rule ""
        }
        set title_open [expr {!$title_open}]
    } elseif {$line eq "<delays>"} {
        lappend body {*}$delay_lines ""
    } else {
        lappend body $line
    }
}
if {$group_prefix ne ""} {
    lappend body "$group_prefix [port_query $group_names [string length $group_prefix]]"
}

# A title with nothing under it is dropped
set cleaned {}
for {set index 0} {$index < [llength $body]} {incr index} {
    if {[lindex $body $index] eq $rule && [lindex $body $index+2] eq $rule
        && [lsearch -not -exact [lrange $body $index+3 end] ""] < 0} {
        break
    }
    lappend cleaned [lindex $body $index]
}
set cleaned [string trimright [join $cleaned "\n"]]
regsub -all {\n{3,}} $cleaned "\n\n" cleaned

set out [open $out_file w]
puts $out $rule
puts $out "# [file tail $out_file] : $top hand-off constraints, $mode_name, $corner_name"
puts $out $rule
puts $out ""
puts $out "# Times in ps, capacitances in fF."
puts $out ""
puts $out $cleaned
close $out

puts "handoff sdc: wrote $out_file, [dict size $resolved] delay groups against [dict size $references] reference registers"
