# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# Called by tools/tools.mk as: gatesyn tools/synth.tcl TOP OUT_DIR
lassign $argv top out_dir
set rtl        $env(SYNTH_RTL)
set sdc        $env(SYNTH_SDC)
set units      $env(SYNTH_UNITS)
set blackboxes [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]

# ============================================================================
# Libraries
# ============================================================================

foreach lib $env(LIB_SLOW) {
    read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $env(THREADS)

# ============================================================================
# Design
# ============================================================================

set read_options {}
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl -top $top {*}$read_options $rtl

# Units stay modules, so that cells carry their unit's name in the flat netlist
set_keep_hierarchy $units

# Registers keep their names and polarity, and none is merged or dropped as
# constant, so that the register-by-register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers. A zero
# latency makes the estimate count them so, instead of from the clock source
# less an estimated tree.
set_clock_latency 0 [all_clocks]

# Instantiated clock gates stay, the always-enabled ones too
set_dont_touch [get_cells -hierarchical *u_icg]

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out_dir/stages

report_results        > $out_dir/results.txt
report_cell_usage     > $out_dir/cells_by_unit.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_design_area    > $out_dir/area.txt
report_checks -path_count 20 -format end > $out_dir/paths.txt
report_wns -max       > $out_dir/wns.txt
report_tns -max       > $out_dir/tns.txt
report_estimate       > $out_dir/estimate.txt

write_netlist -flat -paths $out_dir/synth.v
