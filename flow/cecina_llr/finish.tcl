# ============================================================================
# finish.tcl : top-level final database, DEF, netlist and checks
# ============================================================================

source flow/cecina_llr/corners.tcl
source flow/read_constraints.tcl
source flow/cecina_llr/settings.tcl
source flow/cecina_llr/summary.tcl

set out_dir $::env(TOP_FINAL_DIR)
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(TOP_ECO_DIR)/eco.odb

# ============================================================================
# Checks
# ============================================================================

set failures {}

check_placement -verbose

set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_count > 0} {
    lappend failures "$antenna_count antenna violations"
}

# Router markers are counted for the summary and judged at sign-off, so
# that the GDS is still written for reading them in place
drt::check_drc -output_file $out_dir/drc.rpt
set drc_count 0
if {[file exists $out_dir/drc.rpt]} {
    set drc_count [regexp -all -line {^violation type} [read [open $out_dir/drc.rpt]]]
}
puts "final: $drc_count router markers, listed in $out_dir/drc.rpt"

# ============================================================================
# Results
# ============================================================================

write_db  $out_dir/final.odb
write_def $out_dir/final.def

# Fill and taps carry no logic, so the hand-off netlist leaves them out
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $out_dir/final.v

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef -corner slow $out_dir/final.spef
read_spef -corner fast $out_dir/final.spef

# The budgets' reference registers are chosen on the final parasitics
set ::clock_tree_built 1
source flow/cecina_llr/flow_constraints.tcl
read_modes $::env(TOP_SDC_FUNC) $::env(TOP_SDC_SHIFT)

write_stage_summary $out_dir/final_summary.txt
set report [open $out_dir/final_summary.txt a]
puts $report ""
puts $report [format "%-24s %10d" "router markers" $drc_count]
puts $report [format "%-24s %10d" "antenna violations" $antenna_count]
close $report

if {[llength $failures] > 0} {
    error "final checks failed: [join $failures {, }]"
}
puts "final checks passed"
