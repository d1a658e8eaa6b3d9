# ============================================================================
# cecina_llr_shift.sdc : top-level constraints, scan shift mode
# ============================================================================

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_scan -period 10000 -waveform {0 5000} [get_ports clk_scan]

# The forwarded clock pins carry clk_scan through gates that are forced on.
# They are clocks in this mode as in the functional one, measured at their
# pins.
create_generated_clock -name clk_fab_out -source [get_ports clk_scan] -divide_by 1 [get_ports clk_fab_out]
create_generated_clock -name clk_sb_out  -source [get_ports clk_scan] -divide_by 1 [get_ports clk_sb_out]

set_clock_uncertainty -setup 300 [get_clocks {clk_scan clk_fab_out clk_sb_out}]
set_clock_uncertainty -hold  8   [get_clocks {clk_scan clk_fab_out clk_sb_out}]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Mode
# ============================================================================

# Shift holds scan_mode high: the root mux passes clk_scan and every clock
# gate is forced on by its test enable, so the dividers are bypassed.
# scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports scan_mode]

# The link clock is stopped during shift, and the root mux shuts it out
set_case_analysis 0 [get_ports clk_lnk]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# The tester drives and strobes every data pin on clk_scan, so all take the
# scan budget.
set scan [at_mean_arrival clk_scan]

set data_in  [get_ports {scan_in[*] scan_en phy_rx_data[*] phy_rx_valid[*] sb_rx_msg[*] sb_rx_valid[*]
                         fab_tx_data[*] fab_tx_valid[*] fab_rx_ready[*]
                         ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set data_out [get_ports {scan_out[*] phy_tx_data[*] phy_tx_valid[*] sb_tx_msg[*] sb_tx_valid[*]
                         fab_rx_data[*] fab_rx_valid[*] fab_tx_ready[*]
                         ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

set_input_delay  {*}$scan -max 3000 $data_in
set_input_delay  {*}$scan -min 0    $data_in
set_output_delay {*}$scan -max 3000 $data_out
set_output_delay {*}$scan -min 0    $data_out


# ============================================================================
# Asynchronous resets
# ============================================================================

# The bound counts from the clock edge itself, as in the functional mode
set_input_delay -clock clk_scan 0 [get_ports {rst_lnk_n rst_fab_n rst_sb_n}]

# Asynchronous reset release, bounded from the pins to every synchronizer
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_lnk_n rst_fab_n rst_sb_n}]

# The synchronizers' removal window is not a functional hold check
set_false_path -hold -from [get_ports {rst_lnk_n rst_fab_n rst_sb_n}]

# Asynchronous reset release at the partitions' pins, for a partition without
# timing arcs yet
set_max_delay 889 -ignore_clock_latency -to [get_pins {u_port*/rst_lnk_n u_port*/rst_fab_n u_port*/rst_sb_n}]

# No hold check at the partitions' reset pins, as at the synchronizers
set_false_path -hold -to [get_pins {u_port*/rst_lnk_n u_port*/rst_fab_n u_port*/rst_sb_n}]

# rst_fab_n forces ahb_hreadyout high through one gate, at once and without
# a clock, and its release hands the pin back to its register
set_false_path -from [get_ports rst_fab_n] -to [get_ports ahb_hreadyout]
