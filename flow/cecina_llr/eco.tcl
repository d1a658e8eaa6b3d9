# ============================================================================
# eco.tcl : last repair of the routed top, on extracted wires
# ============================================================================

source flow/cecina_llr/corners.tcl
source flow/read_constraints.tcl
source flow/cecina_llr/settings.tcl
source flow/cecina_llr/summary.tcl
source flow/cecina_llr/flow_constraints.tcl
source flow/cecina_llr/hold_trim.tcl

set out_dir $::env(TOP_ECO_DIR)
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(TOP_ROUTE_DIR)/routed.odb

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# The router's estimates foretell the extraction from its rules, as in the
# partition flow. With the layer values alone, trial N13's tree stage gave
# 5,981 hold buffers to paths that then missed setup on the routed top
# (540 ends).
source $::env(PNR_ESTIMATES)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# ============================================================================
# Ends that miss on the routed wires
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/before.spef
read_spef -corner slow $out_dir/before.spef
read_spef -corner fast $out_dir/before.spef

# The budgets' reference registers are chosen on the extracted wires. The
# shift mode's scenes come with its constraints and get the wires after them,
# or its hold is timed without any (T9: 40 ps short of sign-off at FF).
set ::clock_tree_built 1
read_modes $::env(TOP_SDC_FUNC) $::env(TOP_SDC_SHIFT)
read_spef -corner shift_slow $out_dir/before.spef
read_spef -corner shift_fast $out_dir/before.spef

write_stage_summary $out_dir/before_summary.txt

# Setup ends under the aim and hold ends under zero, in every scene of both
# modes. The router's timer read T10's worst path (u_port7/sts_error to
# u_regs.read_data[7]) 6 ps better than sign-off, so the stage aims 10 ps
# beyond the repairs' own margin.
set eco_setup_aim [expr {$eco_setup_margin + 10}]

proc failing_ends {setup_aim} {
    set count 0
    foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
        set_mode $mode
        foreach {side limit} [list max $setup_aim min 0] {
            incr count [llength [find_timing_paths -path_delay $side -scenes $scenes -group_path_count 100000 \
                                     -endpoint_path_count 1 -slack_max $limit]]
        }
    }
    set_mode func
    return $count
}

set missing [failing_ends 0]
set short [failing_ends $eco_setup_aim]
puts "eco: $missing ends miss before the repair, $short with the setup aim of $eco_setup_aim ps"

# Needless hold buffers come off every path within this much of setup, not
# only off failing ones. The tree and route stages repair hold on estimated
# wires and leave more than the extracted wires need. On a clk_fab input
# path, which the router's timer reads 13 ps short of OpenSTA (tools page),
# they can make it the router's worst, and the hand-off check then fails.
set eco_trim_window 60
set trim_names [hold_buffers_on_misses $eco_trim_window]
puts "eco: [llength $trim_names] hold buffers on paths under $eco_trim_window ps of setup slack"

# ============================================================================
# Repair
# ============================================================================

# The repair runs on the extracted wires of both modes. The fill gives way
# to the new cells, and only their nets and the ones that they split are
# routed again. Hold buffers that the paths near or under the aim do not
# need are taken off first.
if {$short > 0 || [llength $trim_names] > 0} {
    remove_fillers
    global_route -start_incremental
    trim_hold_buffers $eco_trim_window $eco_hold_trim_margin
    collapse_buffer_pairs $eco_setup_aim 10
    repair_timing -setup -setup_margin $eco_setup_aim
    repair_timing -hold  -hold_margin  $eco_hold_margin
    detailed_placement
    global_route -end_incremental
    detailed_route \
        -output_drc  $out_dir/eco_drc.rpt \
        -or_seed     $route_seed \
        -verbose     1
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}

# ============================================================================
# Results
# ============================================================================

write_db  $out_dir/eco.odb
write_def $out_dir/eco.def

# ============================================================================
# Reports
# ============================================================================

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
foreach scene {slow fast shift_slow shift_fast} {
    read_spef -corner $scene $out_dir/eco.spef
}

write_stage_summary $out_dir/eco_summary.txt
puts "eco: [failing_ends 0] ends miss after the repair, [failing_ends $eco_setup_aim] with the setup aim"
