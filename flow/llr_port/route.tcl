# ============================================================================
# route.tcl : partition global and detailed routing, and fill
# ============================================================================

source flow/llr_port/corners.tcl
source flow/read_constraints.tcl
source flow/llr_port/settings.tcl
source flow/llr_port/finish_settings.tcl
source flow/llr_port/summary.tcl

set out_dir $::env(PORT_ROUTE_DIR)
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(PORT_CTS_DIR)/cts.odb

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# The router's estimates foretell the finish stage's extraction from its
# rules. With the platform's layer values alone, record run R10's global
# routes put the clk_fab tree's mean arrival at 261.4 ps at FF against
# 208.8 ps extracted, and the repair there added 951 hold buffers.
source $::env(PNR_ESTIMATES)
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Global route
# ============================================================================

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $layer_adjustment

# A route with overflow stops the stage and leaves its report for reading
global_route \
    -guide_file              $out_dir/route.guide \
    -congestion_report_file  $out_dir/congestion.rpt \
    -verbose

estimate_parasitics -global_routing

# Port budgets count from the register nearest the mean arrival, which is
# chosen when the constraints are read, so they are read on the routes' wires
set ::clock_tree_built 1
read_constraints $::env(PORT_SDC_FUNC)
source flow/llr_port/flow_constraints.tcl
set_propagated_clock [all_clocks]
write_stage_summary $out_dir/global_route_summary.txt

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $route_hold_margin -max_buffer_percent $hold_buffer_percent

# The functional constraints hold scan_en at 0, which hides the slews of
# its tree, and timing repair sizes drivers down. The slews are repaired
# once more after it, with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing

# Detailed routing takes most of the stage, so it starts only on timing
# that it can keep
foreach corner {slow fast} {
    foreach clock [all_clocks] {
        lassign [slack_figures $clock $corner max] setup
        lassign [slack_figures $clock $corner min] hold
        if {$setup ne "none" && $setup < $route_setup_floor} {
            error "global route: [get_name $clock] misses setup at $corner by $setup ps"
        }
        if {$hold ne "none" && $hold < $route_hold_floor} {
            error "global route: [get_name $clock] misses hold at $corner by $hold ps"
        }
    }
}

# ============================================================================
# Antennas
# ============================================================================

# The kit has no antenna rules, so a finding here means a changed LEF
set antenna_count [check_antennas -report_file $out_dir/antenna.rpt]
if {$antenna_count > 0} {
    error "global route: $antenna_count antenna violations"
}

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Results
# ============================================================================

write_db  $out_dir/routed.odb
write_def $out_dir/routed.def

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/routed.spef
read_spef -corner slow $out_dir/routed.spef
read_spef -corner fast $out_dir/routed.spef

write_stage_summary $out_dir/route_summary.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow \
    -fields {slew cap fanout} -digits 1 > $out_dir/route_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast \
    -fields {slew cap fanout} -digits 1 > $out_dir/route_hold_paths.txt
