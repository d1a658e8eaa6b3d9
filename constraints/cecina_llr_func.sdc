# ============================================================================
# cecina_llr_func.sdc : top-level constraints, functional mode
# ============================================================================

# Times in ps, capacitances in fF.

source /opt/signoff/sdc.tcl

# Ports of one partition's slice of a flat bus
proc port_slice {name width port} {
    set bits {}
    for {set bit [expr {$width * $port}]} {$bit < $width * ($port + 1)} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return [get_ports $bits]
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk_lnk -period 888.889 -waveform {0 444.444} [get_ports clk_lnk]

# The divided clocks are clock gates on the root branch, opened by the phase
# counter every second (fab) or fourth (sb) clk_lnk cycle. Each rises with
# clk_lnk and stays high for half a clk_lnk period, and every crossing is
# timed on aligned edges.

# The fabric gates of the eight partitions and of llr_regs open together and
# make one clock. Its registers at the top (llr_regs) are padded to the
# partitions' own registers, so the fabric and AHB-Lite budgets count from
# one mean arrival that stands for both levels.
create_generated_clock -name clk_fab -source [get_ports clk_lnk] -edges {1 2 5} \
    [get_pins {u_clk_gen.u_cg_port*_fab.u_icg/GCLK u_clk_gen.u_cg_regs_fab.u_icg/GCLK}]

# The sideband clock of each partition, at its gate. No register of the top
# is on it, so its budgets count from the gate's output.
for {set port 0} {$port < 8} {incr port} {
    create_generated_clock -name clk_sb$port -source [get_ports clk_lnk] -edges {1 2 9} \
        [get_pins u_clk_gen.u_cg_port${port}_sb.u_icg/GCLK]
}

# Forwarded clocks, measured at their pins
create_generated_clock -name clk_fab_out -source [get_ports clk_lnk] -edges {1 2 5} [get_ports clk_fab_out]
create_generated_clock -name clk_sb_out  -source [get_ports clk_lnk] -edges {1 2 9} [get_ports clk_sb_out]

set_clock_uncertainty -setup 26.67  [get_clocks clk_lnk]
set_clock_uncertainty -setup 53.33  [get_clocks {clk_fab clk_fab_out}]
set_clock_uncertainty -setup 106.67 [get_clocks clk_sb*]
set_clock_uncertainty -hold  8      [get_clocks {clk_lnk clk_fab* clk_sb*}]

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

# Functional operation holds scan_mode low: the root mux passes clk_lnk and
# every clock gate follows its enable. The shift mode has its own constraints.
set_case_analysis 0 [get_ports scan_mode]

# The scan clock is not driven in functional operation, and the root mux
# shuts it out.
set_case_analysis 0 [get_ports clk_scan]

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

set lnk [at_mean_arrival clk_lnk]

# PHY, clk_lnk, south edge
set_input_delay  {*}$lnk -max 355 [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set_input_delay  {*}$lnk -min 0   [get_ports {phy_rx_data[*] phy_rx_valid[*]}]
set_output_delay {*}$lnk -max 355 [get_ports {phy_tx_data[*] phy_tx_valid[*]}]
set_output_delay {*}$lnk -min 0   [get_ports {phy_tx_data[*] phy_tx_valid[*]}]

# Sideband, on each partition's own sideband clock, south edge
for {set port 0} {$port < 8} {incr port} {
    set sb     [at_mean_arrival clk_sb$port]
    set sb_in  [concat [port_slice sb_rx_msg 32 $port] [port_slice sb_rx_valid 1 $port]]
    set sb_out [concat [port_slice sb_tx_msg 32 $port] [port_slice sb_tx_valid 1 $port]]
    set_input_delay  {*}$sb -max 1420 $sb_in
    set_input_delay  {*}$sb -min 0    $sb_in
    set_output_delay {*}$sb -max 1420 $sb_out
    set_output_delay {*}$sb -min 0    $sb_out
}

# Fabric, clk_fab, north edge
set fab [at_mean_arrival clk_fab]
set_input_delay  {*}$fab -max 890 [get_ports {fab_tx_data[*] fab_tx_valid[*] fab_rx_ready[*]}]
set_input_delay  {*}$fab -min 0   [get_ports {fab_tx_data[*] fab_tx_valid[*] fab_rx_ready[*]}]
set_output_delay {*}$fab -max 890 [get_ports {fab_rx_data[*] fab_rx_valid[*] fab_tx_ready[*]}]
set_output_delay {*}$fab -min 0   [get_ports {fab_rx_data[*] fab_rx_valid[*] fab_tx_ready[*]}]

# AHB-Lite and interrupt, clk_fab, west edge
set_input_delay  {*}$fab -max 980 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fab -min 0   [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fab -max 980 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fab -min 0   [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

# Once the chains are stitched, each scan output shows the last flop of its
# chain in functional operation too, where nothing samples it. The budget
# keeps the pin timed and buffered, and leaves the wire from the bank column
# to the west edge most of the cycle.
set_output_delay {*}$lnk -max 100 [get_ports {scan_out[*]}]
set_output_delay {*}$lnk -min 0   [get_ports {scan_out[*]}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The raw resets reach the top's reset synchronizers and each partition's
# reset pins. The release is synchronized at every synchronizer, so the path
# needs only a bound that keeps the reset tree buffered, and no hold check.
# The bound counts from the clock edge itself, with no reference pin, so that
# the register latency stays in it. The partition adds 444 ps behind its pin.
set_input_delay -clock clk_lnk 0 [get_ports {rst_lnk_n rst_fab_n rst_sb_n}]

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
