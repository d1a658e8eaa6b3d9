# ============================================================================
# flow_constraints.tcl : layout-only additions to the functional constraints
# ============================================================================

# The functional constraints hold the scan inputs at 0, but in shift the
# first flop of each chain captures them straight from the pin. They are
# timed against clk_lnk here, with the early arrival of the shift mode's
# budget, so that hold repair pads them for that mode. The three trees end
# within a few ps of each other, so the clk_lnk mean stands for the mean of
# clk_scan.
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival clk_lnk] -min -45 [get_ports {scan_in[*]}]
