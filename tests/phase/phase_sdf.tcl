# ============================================================================
# phase_sdf.tcl : SDF of both final levels at one corner
# ============================================================================

source flow/read_constraints.tcl

# ============================================================================
# Inputs
# ============================================================================

foreach name {PHASE_LEFS PHASE_LIBS PHASE_TOP_NETLIST PHASE_TOP_SPEF PHASE_PORT_NETLIST PHASE_PORT_SPEF
              PHASE_INSTANCES PHASE_SDC PHASE_SDF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "missing input: environment variable $name is not set"
    }
}

set missing {}
foreach path [concat $::env(PHASE_LEFS) $::env(PHASE_LIBS) $::env(PHASE_TOP_NETLIST) $::env(PHASE_TOP_SPEF) \
                  $::env(PHASE_PORT_NETLIST) $::env(PHASE_PORT_SPEF) $::env(PHASE_SDC)] {
    if {![file isfile $path] || [file size $path] == 0} {
        lappend missing $path
    }
}
if {[llength $missing] > 0} {
    error "missing input: [join $missing {, }]"
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

# The plain timer has no LEF reader and needs none
if {[info commands read_lef] ne ""} {
    foreach lef $::env(PHASE_LEFS) {
        read_lef $lef
    }
}

foreach library $::env(PHASE_LIBS) {
    read_liberty $library
}

read_verilog $::env(PHASE_PORT_NETLIST)
read_verilog $::env(PHASE_TOP_NETLIST)

# The partition copies' parasitics need a hierarchical link, which the plain
# timer makes anyway
if {[catch {link_design -hier cecina_llr} message]} {
    if {![string match "*-hier*" $message]} {
        error $message
    }
    link_design cecina_llr
}

foreach instance $::env(PHASE_INSTANCES) {
    if {[llength [get_cells -quiet $instance]] != 1} {
        error "missing input: no llr_port instance $instance in the top's netlist"
    }
}

# Each partition copy takes the partition's own parasitics
read_spef $::env(PHASE_TOP_SPEF)
foreach instance $::env(PHASE_INSTANCES) {
    read_spef -path $instance $::env(PHASE_PORT_SPEF)
}

# A loaded driver left out of the parasitics would be timed without its
# wire, so the run stops on one
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
    }
}
if {$unannotated > 0} {
    error "missing input: no parasitics for $unannotated loaded drivers"
}
puts "phase sdf: every loaded driver has parasitics"

# ============================================================================
# Boundary
# ============================================================================

# The constraints give the input drivers and output loads. Their derates
# are taken off, so that the SDF holds the corner's nominal delays.
set ::clock_tree_built 1
read_constraints $::env(PHASE_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# ============================================================================
# SDF
# ============================================================================

# Options that only one timer knows come from the caller
set sdf_options {}
if {[info exists ::env(PHASE_SDF_OPTIONS)]} {
    set sdf_options $::env(PHASE_SDF_OPTIONS)
}
write_sdf -divider / -digits 4 -no_timestamp -no_version {*}$sdf_options $::env(PHASE_SDF)
puts "phase sdf: wrote $::env(PHASE_SDF)"
