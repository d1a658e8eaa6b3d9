# ============================================================================
# cts.tcl : partition clock trees and timing repair after them
# ============================================================================

source flow/llr_port/corners.tcl
source flow/read_constraints.tcl
source flow/llr_port/settings.tcl
source flow/llr_port/finish_settings.tcl
source flow/llr_port/summary.tcl

set out_dir $::env(PORT_CTS_DIR)
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(PORT_PLACE_DIR)/placed.odb
read_constraints $::env(PORT_SDC_FUNC)

source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires are routed on M5 over the rows, so they are estimated there
set_wire_rc -clock -layer $clock_wire_layer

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
    -max_slew  $clock_max_slew

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Clock padding
# ============================================================================

# The top drives all three clock pins from gates on one branch, so every
# tree is padded at its pin up to the latest one, and the crossings keep
# their aligned edges. Each pass puts one buffer behind the pin.
proc clock_pin_net {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    return [[$bterm getNet] getName]
}

set target 0.0
foreach clock {clk_lnk clk_fab clk_sb} {
    set target [expr {max($target, [mean_clock_arrival $clock slow])}]
}
foreach clock {clk_lnk clk_fab clk_sb} {
    set padding 0
    while {1} {
        set latency [mean_clock_arrival $clock slow]
        puts [format "pad %s: mean %.1f ps against %.1f ps, %d buffers" $clock $latency $target $padding]
        if {$target - $latency < $clock_pad_step || $padding >= $clock_pad_limit} {
            break
        }
        insert_buffer -buffer_cell $clock_pad_buffer -net [clock_pin_net $clock] \
            -buffer_name ${clock}_pad -net_name ${clock}_pad
        incr padding
        estimate_parasitics -placement
    }
}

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
