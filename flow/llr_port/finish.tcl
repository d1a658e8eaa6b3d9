# ============================================================================
# finish.tcl : partition final database, DEF and netlist
# ============================================================================

source flow/llr_port/corners.tcl
source flow/read_constraints.tcl
source flow/llr_port/settings.tcl
source flow/llr_port/finish_settings.tcl
source flow/llr_port/summary.tcl

set out_dir $::env(PORT_FINAL_DIR)
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(PORT_ROUTE_DIR)/routed.odb

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose

set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_count > 0} {
    error "final: $antenna_count antenna violations"
}

# ============================================================================
# Results
# ============================================================================

write_db  $out_dir/final.odb
write_def $out_dir/final.def

# Fill and taps carry no logic, so the netlist for the top leaves them out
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
read_constraints $::env(PORT_SDC_FUNC)
source flow/llr_port/flow_constraints.tcl
set_propagated_clock [all_clocks]

write_stage_summary $out_dir/final_summary.txt
