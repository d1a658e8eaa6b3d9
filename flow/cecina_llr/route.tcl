# ============================================================================
# route.tcl : top-level global and detailed routing, and fill
# ============================================================================

source flow/cecina_llr/corners.tcl
source flow/read_constraints.tcl
source flow/cecina_llr/settings.tcl
source flow/cecina_llr/summary.tcl
source flow/cecina_llr/flow_constraints.tcl
source flow/cecina_llr/clock_pads.tcl

set out_dir $::env(TOP_ROUTE_DIR)
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(TOP_CTS_DIR)/cts.odb

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# The router's estimates foretell the extraction from its rules, as in the
# partition flow. With the layer values alone, trial N13's tree stage gave
# 5,981 hold buffers to paths that then missed setup on the routed top
# (540 ends).
source $::env(PNR_ESTIMATES)
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Pin tracks of the mirrored partitions
# ============================================================================

# The strips east of the column are mirrored copies. Their M5 pins stay on
# the top's M5 tracks, but their M3 pins land half an M3 pitch off, where the
# router finds no access. Each such pin gets a track of its own, in runs of
# even pitch.
set block [ord::get_db_block]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set off_track {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M3"} {
                    continue
                }
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                if {($x - $track_origin) % $track_step != 0} {
                    dict set off_track $x 1
                }
            }
        }
    }
}
set positions [lsort -integer [dict keys $off_track]]
set runs 0
set index 0
while {$index < [llength $positions]} {
    set start [lindex $positions $index]
    set count 1
    set step $track_step
    if {$index + 1 < [llength $positions]} {
        set step [expr {[lindex $positions [expr {$index + 1}]] - $start}]
        while {$index + $count < [llength $positions] &&
               [lindex $positions [expr {$index + $count}]] - [lindex $positions [expr {$index + $count - 1}]] == $step} {
            incr count
        }
    }
    $track_grid addGridPatternX $start $count $step
    incr runs
    incr index $count
}
puts "pin tracks: [llength $positions] M3 pins of mirrored partitions off track, $runs track runs added"

# ============================================================================
# Global route
# ============================================================================

# M8 and M9 carry the supply mesh alone
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

# A route with overflow stops the stage and leaves its report for reading
global_route \
    -guide_file              $out_dir/route.guide \
    -congestion_report_file  $out_dir/congestion.rpt

# Port budgets count from the register nearest the mean arrival, which is
# chosen when the constraints are read, so they are read on the routes'
# wires. The shift scenes that they define take the estimate once more.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_modes $::env(TOP_SDC_FUNC) $::env(TOP_SDC_SHIFT)
estimate_parasitics -global_routing

# ============================================================================
# Repair on global routes
# ============================================================================

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $route_hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
write_stage_summary $out_dir/global_route_summary.txt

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

detailed_route \
    -output_drc  $out_dir/route_drc.rpt \
    -or_seed     $route_seed \
    -verbose     1

# ============================================================================
# Register tree trim
# ============================================================================

# Extracted wires are faster than the global routes that set the pads, the
# long ones most, so the trees are measured once more on them, and a tree
# that ends early gets the pads that it lacks.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/trim.spef
read_spef -corner slow $out_dir/trim.spef
read_spef -corner fast $out_dir/trim.spef
set trim_count [pad_trees trim]
puts "register tree trim: $trim_count pad buffers"

# Hold is repaired once more on the extracted wires, since the trim and the
# extraction move the clock arrivals. The new nets are short and go
# unannotated until the second pass routes them.
repair_timing -hold -hold_margin $route_hold_margin

# The second pass runs whether or not cells were added, since extraction
# drops the router's patches
global_route -start_incremental
detailed_placement
global_route -end_incremental
detailed_route \
    -output_drc  $out_dir/route_drc.rpt \
    -or_seed     $route_seed \
    -verbose     1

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
