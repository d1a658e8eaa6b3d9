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

# The status outputs are clk_lnk registers that llr_regs samples on clk_fab,
# across the top, where their setup is the tightest path of the design. The
# estimates before detailed routing put the clk_fab tree further behind
# clk_lnk at FF than the extracted layout does (record run R9: reference
# registers at 238.3 and 212.7 ps at global route, 193.7 and 182.2 ps on the
# final layout), so hold repair padded these outputs with up to three
# buffers (84 ps at SS) where sign-off found 74 ps of hold to spare. The
# flow leaves their hold alone; sign-off times it from the committed
# constraints, and the top repairs the hold of the whole path where it
# falls short.
set_false_path -hold -to [get_ports {sts_*}]

# At the top, each clock of a port comes through a clock gate of its own,
# and the gates' delays differ by a few ps at FF, which the partition's
# sign-off, with its clock pins aligned, cannot see. In record run T11's
# flat run, u_rx_fifo.free_entries[3] to u_credit.sb_tx_msg[19] (clk_lnk to
# clk_sb) kept 6.98 ps of hold in the partition alone and missed by 0.17 ps
# in u_port0: the clk_sb gate took 25.7 ps late against 19.5 ps early for
# the clk_lnk gate. Hold repair therefore keeps 10 ps more on every path
# between two of the partition's clocks than on paths within one clock:
# 18 ps in place of the functional constraints' 8 ps.
foreach launch {clk_lnk clk_fab clk_sb} {
    foreach capture {clk_lnk clk_fab clk_sb} {
        if {$launch ne $capture} {
            set_clock_uncertainty -hold 18 -from [get_clocks $launch] -to [get_clocks $capture]
        }
    }
}
