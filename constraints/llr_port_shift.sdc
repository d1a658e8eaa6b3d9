# ============================================================================
# llr_port_shift.sdc : partition constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

# In shift the top's root mux passes clk_scan and every gate in the channel is
# forced on, so all three clock pins carry clk_scan.
create_clock -name clk_scan -period 10000 -waveform {0 5000} [get_ports {clk_lnk clk_fab clk_sb}]

set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold  8   [get_clocks clk_scan]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================

# Shift holds scan_mode high, which forces the FIFO word gates on through
# their test enables. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Pins that the tester drives take the top's scan budget of 3000 ps plus the
# top-level part of the functional mode (25 ps at the pin rows, 500 ps for
# scan_en, which one west pin fans out across the die). Inner interfaces keep
# their functional hop.
#
#   interface                  top budget   top-level part   partition
#   scan in and out            3000         25               3025
#   scan enable                3000         500              3500
#   PHY, sideband, fabric      3000         25               3025
#   bank                       inner        400              400
#   cfg and sts                inner        550              550

set scan [at_mean_arrival clk_scan]

# Scan ports. The top's scan budget counts from the mean of all its
# registers, but the first flop of a chain may sit behind another of the
# three gates that feed this partition's clock pins. At FF that pair leads
# the capture by up to 40.3 ps more than this partition sees (run V1), most
# of it the 5% derates on the top's own 290 ps of tree, which a port budget
# gets no reconvergence credit for. The early arrival is stated here, 45 ps
# ahead of the mean, so that the partition pads its own scan inputs.
set_input_delay  {*}$scan -max 3025 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan -min -45  [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 3025 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0    [get_ports {scan_out[*]}]
set_input_delay  {*}$scan -max 3500 [get_ports scan_en]
set_input_delay  {*}$scan -min 0    [get_ports scan_en]

# Pin-row interfaces: PHY, sideband, fabric
set_input_delay  {*}$scan -max 3025 [get_ports {phy_rx_data[*] phy_rx_valid sb_rx_msg[*] sb_rx_valid}]
set_input_delay  {*}$scan -min 0    [get_ports {phy_rx_data[*] phy_rx_valid sb_rx_msg[*] sb_rx_valid}]
set_input_delay  {*}$scan -max 3025 [get_ports {fab_tx_data[*] fab_tx_valid fab_rx_ready}]
set_input_delay  {*}$scan -min 0    [get_ports {fab_tx_data[*] fab_tx_valid fab_rx_ready}]
set_output_delay {*}$scan -max 3025 [get_ports {phy_tx_data[*] phy_tx_valid sb_tx_msg[*] sb_tx_valid}]
set_output_delay {*}$scan -min 0    [get_ports {phy_tx_data[*] phy_tx_valid sb_tx_msg[*] sb_tx_valid}]
set_output_delay {*}$scan -max 3025 [get_ports {fab_rx_data[*] fab_rx_valid fab_tx_ready}]
set_output_delay {*}$scan -min 0    [get_ports {fab_rx_data[*] fab_rx_valid fab_tx_ready}]

# Bank controller
set_input_delay  {*}$scan -max 400 [get_ports {bk_rd_data[*]}]
set_input_delay  {*}$scan -min 0   [get_ports {bk_rd_data[*]}]
set_output_delay {*}$scan -max 400 [get_ports {bk_wr_en bk_wr_addr[*] bk_wr_data[*] bk_rd_en bk_rd_addr[*]}]
set_output_delay {*}$scan -min 0   [get_ports {bk_wr_en bk_wr_addr[*] bk_wr_data[*] bk_rd_en bk_rd_addr[*]}]

# Register port
set_input_delay  {*}$scan -max 550 [get_ports {cfg_*}]
set_input_delay  {*}$scan -min 0   [get_ports {cfg_*}]
set_output_delay {*}$scan -max 550 [get_ports {sts_*}]
set_output_delay {*}$scan -min 0   [get_ports {sts_*}]

# ============================================================================
# Asynchronous resets
# ============================================================================

set_input_delay {*}$scan 0 [get_ports {rst_lnk_n rst_fab_n rst_sb_n}]

# Asynchronous reset release, bounded and synchronized at the pins
set_max_delay 444 -ignore_clock_latency -from [get_ports {rst_lnk_n rst_fab_n rst_sb_n}]

# The synchronizer's own removal window is not a functional hold check
set_false_path -hold -from [get_ports {rst_lnk_n rst_fab_n rst_sb_n}]
