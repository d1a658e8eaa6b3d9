# ============================================================================
# flow_constraints.tcl : both modes, and layout-only settings for repair
# ============================================================================

# The functional mode times the slow and fast scenes of the corners. The
# shift mode gets scenes of its own at the same corners, so that repair sees
# the hold of the scan paths too.
proc read_modes {func_sdc shift_sdc} {
    set_mode func
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]

    set_mode shift
    define_scene shift_slow -mode shift -liberty [concat $::env(LIB_SLOW) [list $::env(PORT_VIEW_SLOW)]]
    define_scene shift_fast -mode shift -liberty [concat $::env(LIB_FAST) [list $::env(PORT_VIEW_FAST)]]
    read_constraints $shift_sdc
    set_propagated_clock [all_clocks]

    set_mode func
}

# The repairs work under the settings below, and the stage reports are made
# after they are withdrawn, on the committed constraints alone.

# The fabric and sideband clocks of a partition reach no register of the top,
# so their port budgets count from the gate's output and leave out the
# partition's own tree. Hold at those partition inputs, and setup at those
# outputs, then read about one tree short in the functional mode, which
# nothing at the top but padding far beyond the cell budget could close. The
# repairs leave them be there.
proc partition_clock_ports {} {
    return [list \
        [get_ports -quiet {fab_tx_data[*] fab_tx_valid[*] fab_rx_ready[*] sb_rx_msg[*] sb_rx_valid[*]}] \
        [get_ports -quiet {fab_rx_data[*] fab_rx_valid[*] fab_tx_ready[*] sb_tx_msg[*] sb_tx_valid[*]}]]
}

# The reset bounds count from the clock edge, as the constraints' own
# comment states. With the budget's reference pin the mean register latency
# would come out of the bound, so the flow times them without it.
proc apply_flow_constraints {} {
    set_mode func
    lassign [partition_clock_ports] inputs outputs
    set_false_path -hold  -from $inputs
    set_false_path -setup -to   $outputs
    set_input_delay -clock clk_lnk 0 [get_ports {rst_lnk_n rst_fab_n rst_sb_n}]

    set_mode shift
    set_input_delay -clock clk_scan 0 [get_ports {rst_lnk_n rst_fab_n rst_sb_n}]

    set_mode func
}

proc withdraw_flow_constraints {func_sdc shift_sdc} {
    set_mode func
    lassign [partition_clock_ports] inputs outputs
    unset_path_exceptions -hold  -from $inputs
    unset_path_exceptions -setup -to   $outputs
    read_constraints $func_sdc
    set_propagated_clock [all_clocks]

    set_mode shift
    read_constraints $shift_sdc
    set_propagated_clock [all_clocks]

    set_mode func
}
