# ============================================================================
# read_constraints.tcl : SDC reading that fails on unmatched names
# ============================================================================

# Each object query of the SDC is wrapped while the file is read, so that a
# pattern which finds nothing (and was not asked with -quiet) is collected
# and stops the run once the whole file has been read.
proc read_constraints {sdc_file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::constraint_misses {}
    foreach query $queries {
        rename ::$query ::unguarded_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unguarded_QUERY {*}$args]
            if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
                lappend ::constraint_misses "QUERY $args"
            }
            return $found
        }]
    }

    set status [catch {read_sdc $sdc_file} message]

    foreach query $queries {
        rename ::$query {}
        rename ::unguarded_$query ::$query
    }
    if {$status} {
        error "reading $sdc_file failed: $message"
    }
    if {[llength $::constraint_misses] > 0} {
        foreach miss $::constraint_misses {
            puts "FAIL constraint matches nothing: $miss"
        }
        error "[llength $::constraint_misses] constraint queries in $sdc_file match nothing"
    }
    puts "constraints: $sdc_file read, every query matched"
    report_constraint_references
}

# Each budget that counts from a register names it as a reference pin, and
# the register is chosen from the arrivals that the session has when the
# file is read. The choice and that register's arrival are printed, so that
# sessions can be compared.
proc report_constraint_references {} {
    close [file tempfile copy .sdc]
    write_sdc $copy
    set channel [open $copy]
    set uses {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
                 $line -> direction clock pin]} {
            dict incr uses [list $clock $pin $direction]
        }
    }
    close $channel
    file delete $copy
    dict for {key count} $uses {
        lassign $key clock pin direction
        set reference [get_pins -quiet $pin]
        if {[llength $reference] != 1} {
            error "constraints: reference pin $pin of $clock is not found"
        }
        puts [format "constraints: %s budgets of %s count from %s (%d delays), arrival %.2f to %.2f ps" \
            $direction $clock $pin $count [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
    }
    if {[dict size $uses] == 0} {
        puts "constraints: no budget counts from a register"
    }
}
