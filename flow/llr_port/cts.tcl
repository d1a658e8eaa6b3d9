# ============================================================================
# cts.tcl : partition clock trees and timing repair after them
# ============================================================================

source flow/llr_port/corners.tcl
source flow/read_constraints.tcl
source flow/llr_port/settings.tcl
source flow/llr_port/finish_settings.tcl
source flow/llr_port/summary.tcl
source flow/llr_port/clock_padding.tcl

set out_dir $::env(PORT_CTS_DIR)
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(PORT_PLACE_DIR)/placed.odb
read_constraints $::env(PORT_SDC_FUNC)

source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires are routed on M5 over the rows, so they are estimated there
set_wire_rc -clock -layer $clock_wire_layer
# The router's estimates foretell the finish stage's extraction from its
# rules. With the platform's layer values alone, record run R10's global
# routes put the clk_fab tree's mean arrival at 261.4 ps at FF against
# 208.8 ps extracted, and the repair there added 951 hold buffers.
source $::env(PNR_ESTIMATES)

# ============================================================================
# Scan input buffers
# ============================================================================

# The port buffers of placement leave out inputs under case analysis, so the
# scan inputs get theirs here
set block [ord::get_db_block]
foreach port [get_ports {scan_in[*]}] {
    set net [[[$block findBTerm [get_name $port]] getNet] getName]
    insert_buffer -buffer_cell $port_buffer_cell -net $net \
        -buffer_name scan_in_buffer -net_name scan_in_buffered
}

# ============================================================================
# Clock gates
# ============================================================================

# Each gate of the RTL is an ICGx1 in RVT and drives a branch of up to 256
# flops, which makes it the slowest stage of the tree. The stronger LVT gate
# of the same function takes about 25 ps off the insertion delay at SS.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gate_count 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "clock gates: $gate_count made $clock_gate_cell"
detailed_placement

estimate_parasitics -placement

# ============================================================================
# Clock trees
# ============================================================================

# The builder spends skew on data paths unless a limit is given, and the
# port budgets need every port register near its clock's mean arrival.
clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew \
    -max_slew  $clock_max_slew \
    -sink_clustering_max_diameter $clock_sink_span

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Clock padding
# ============================================================================

pad_clock_pins {clk_lnk clk_fab clk_sb} -placement

detailed_placement

# ============================================================================
# Port budgets and repair
# ============================================================================

# Port budgets count from the mean arrival, which the tree has just set
read_constraints $::env(PORT_SDC_FUNC)
source flow/llr_port/flow_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin -max_buffer_percent $hold_buffer_percent

# The gates' test enable is constant in both modes, and the flow reads its
# slew far below sign-off's (190 against 340 ps at SS), so repair leaves it
# over the 320 ps limit of SE. Its drivers are made strong LVT buffers.
set enable_master [[ord::get_db] findMaster $gate_enable_buffer]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm SE] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            $driver swapMaster $enable_master
        }
    }
}

detailed_placement
optimize_mirroring
global_connect

check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

write_stage_summary $out_dir/cts_summary.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow \
    -fields {slew cap fanout} -digits 1 > $out_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast \
    -fields {slew cap fanout} -digits 1 > $out_dir/cts_hold_paths.txt

# ============================================================================
# Results
# ============================================================================

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
