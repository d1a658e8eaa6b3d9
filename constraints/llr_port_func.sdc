# ============================================================================
# llr_port_func.sdc : partition constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_lnk -period 888.889 -waveform {0 444.444} [get_ports clk_lnk]

# The divided clocks come from clock gates in the top's channel that share
# the clk_lnk branch of this partition. Each rises with clk_lnk and stays high
# for half a clk_lnk period, so both are generated clocks of clk_lnk on their
# own pins, and every crossing is timed on aligned edges.
create_generated_clock -name clk_fab -source [get_ports clk_lnk] -edges {1 2 5} [get_ports clk_fab]
create_generated_clock -name clk_sb  -source [get_ports clk_lnk] -edges {1 2 9} [get_ports clk_sb]

set_clock_uncertainty -setup 26.67  [get_clocks clk_lnk]
set_clock_uncertainty -setup 53.33  [get_clocks clk_fab]
set_clock_uncertainty -setup 106.67 [get_clocks clk_sb]
set_clock_uncertainty -hold  8      [get_clocks {clk_lnk clk_fab clk_sb}]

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

# Functional operation holds scan_mode low, so every clock gate follows its
# enable. The shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_mode]

# The scan enable is low in functional operation, so each scan flop takes its
# functional input.
set_case_analysis 0 [get_ports scan_en]

# No test data is shifted in functional operation. The scan inputs are timed
# in the shift mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# Each budget is the top's budget for the interface plus the top-level part
# between the top's pin (or register) and this partition's pin, so that both
# levels count from the mean clock arrival at the same registers.
#
#   interface     top budget   top-level part                      partition
#   PHY           355          25   port buffer and pin wire       380
#   sideband      1420         25   port buffer and pin wire       1445
#   fabric        890          25   port buffer and pin wire       915
#   bank          inner        400  hop to the bank controller     400
#   cfg and sts   inner        550  llr_regs in the west channel   550
#   scan out      355          25   pin beside the port            380

set lnk [at_mean_arrival clk_lnk]
set fab [at_mean_arrival clk_fab]
set sb  [at_mean_arrival clk_sb]

# PHY, clk_lnk
set_input_delay  {*}$lnk -max 380 [get_ports {phy_rx_data[*] phy_rx_valid}]
set_input_delay  {*}$lnk -min 0   [get_ports {phy_rx_data[*] phy_rx_valid}]
set_output_delay {*}$lnk -max 380 [get_ports {phy_tx_data[*] phy_tx_valid}]
set_output_delay {*}$lnk -min 0   [get_ports {phy_tx_data[*] phy_tx_valid}]

# Sideband, clk_sb
set_input_delay  {*}$sb -max 1445 [get_ports {sb_rx_msg[*] sb_rx_valid}]
set_input_delay  {*}$sb -min 0    [get_ports {sb_rx_msg[*] sb_rx_valid}]
set_output_delay {*}$sb -max 1445 [get_ports {sb_tx_msg[*] sb_tx_valid}]
set_output_delay {*}$sb -min 0    [get_ports {sb_tx_msg[*] sb_tx_valid}]

# Fabric, clk_fab
set_input_delay  {*}$fab -max 915 [get_ports {fab_tx_data[*] fab_tx_valid fab_rx_ready}]
set_input_delay  {*}$fab -min 0   [get_ports {fab_tx_data[*] fab_tx_valid fab_rx_ready}]
set_output_delay {*}$fab -max 915 [get_ports {fab_rx_data[*] fab_rx_valid fab_tx_ready}]
set_output_delay {*}$fab -min 0   [get_ports {fab_rx_data[*] fab_rx_valid fab_tx_ready}]

# Bank controller, clk_lnk
set_input_delay  {*}$lnk -max 400 [get_ports {bk_rd_data[*]}]
set_input_delay  {*}$lnk -min 0   [get_ports {bk_rd_data[*]}]
set_output_delay {*}$lnk -max 400 [get_ports {bk_wr_en bk_wr_addr[*] bk_wr_data[*] bk_rd_en bk_rd_addr[*]}]
set_output_delay {*}$lnk -min 0   [get_ports {bk_wr_en bk_wr_addr[*] bk_wr_data[*] bk_rd_en bk_rd_addr[*]}]

# Register port, launched and captured by clk_fab registers of llr_regs
set_input_delay  {*}$fab -max 550 [get_ports {cfg_*}]
set_input_delay  {*}$fab -min 0   [get_ports {cfg_*}]
set_output_delay {*}$fab -max 550 [get_ports {sts_*}]
set_output_delay {*}$fab -min 0   [get_ports {sts_*}]

# Scan outputs carry the last flop of each chain once the chains are stitched
set_output_delay {*}$lnk -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$lnk -min 0   [get_ports {scan_out[*]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The raw resets reach only the asynchronous pins of the reset synchronizers.
# Their release is synchronized there, so the path needs only a bound that
# keeps the reset net buffered, and no hold check.
set_input_delay {*}$lnk 0 [get_ports rst_lnk_n]
set_input_delay {*}$fab 0 [get_ports rst_fab_n]
set_input_delay {*}$sb  0 [get_ports rst_sb_n]

# Asynchronous reset release, bounded and synchronized at the pins
set_max_delay 444 -ignore_clock_latency -from [get_ports {rst_lnk_n rst_fab_n rst_sb_n}]

# The synchronizer's own removal window is not a functional hold check
set_false_path -hold -from [get_ports {rst_lnk_n rst_fab_n rst_sb_n}]
