# ============================================================================
# check_constraints.tcl : constraints of one mode against a netlist
# ============================================================================

# The run fails on a query that matches nothing and on any finding of
# check_setup: an unconstrained endpoint, an input without a delay, an
# unclocked register, a loop or a generated clock without a master.

source flow/read_constraints.tcl

foreach lib $env(LIB_SLOW) {
    read_liberty $lib
}
foreach netlist $env(CHECK_NETLIST) {
    read_verilog $netlist
}
link_design $env(CHECK_TOP)

read_constraints $env(CHECK_SDC)

# ============================================================================
# Completeness
# ============================================================================

# A clock's own source is no endpoint, so a forwarded clock's output port
# needs no output delay. Every other finding fails the run.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}

sta::with_output_to_variable findings {check_setup -verbose}
set failed {}
set heading ""
set items {}
foreach line [concat [split $findings "\n"] [list "Warning: end"]] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![string match "Warning:*" $line]} {
        lappend items [string trim $line]
        continue
    }
    set left {}
    foreach item $items {
        if {$item ni $sources} {
            lappend left "  $item"
        }
    }
    if {$heading ne "" && ([llength $left] > 0 || [llength $items] == 0)} {
        lappend failed $heading {*}$left
    }
    set heading $line
    set items {}
}
if {[llength $failed] > 0} {
    puts [join $failed "\n"]
    puts "FAIL $env(CHECK_SDC): check_setup is not clean"
    exit 1
}

# ============================================================================
# Ideal-clock slack, for information
# ============================================================================

foreach clock [all_clocks] {
    puts [format "clock %-14s period %9.3f" [get_name $clock] [get_property $clock period]]
}
report_wns
report_tns
report_worst_slack -min
puts "PASS $env(CHECK_SDC): every query matched, check_setup clean"
