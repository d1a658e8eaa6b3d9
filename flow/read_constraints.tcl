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
}
