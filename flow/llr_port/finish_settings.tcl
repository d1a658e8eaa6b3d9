# ============================================================================
# finish_settings.tcl : partition clock tree, routing and finishing settings
# ============================================================================

# Scan input buffers
set port_buffer_cell      BUFx3_ASAP7_75t_L

# Clock tree. LVT buffers take about 30% off the insertion delay of RVT ones,
# which the partition's share of the clk_lnk latency needs. The slew aim is
# at SS, so that clock pins stay under 60 ps at TT.
set clock_wire_layer      M5
set clock_gate_cell       ICGx4_ASAP7_75t_L
set gate_enable_buffer    BUFx12f_ASAP7_75t_L
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer     BUFx16f_ASAP7_75t_L
set clock_max_skew        40
set clock_max_slew        60

# Sink clusters wider than this (um) came out of routing with leaf nets of
# up to 25 fF and 75 ps at TT, where the estimate at the tree had met the aim
set clock_sink_span       30

# Clock padding
set clock_pad_buffer      BUFx4_ASAP7_75t_L
set clock_pad_step        15
set clock_pad_limit       12

# Repair after the tree. Hold repair stops at a share of the cell count, and
# the scan chains between gated branches of one clock need more than the
# default fifth of it.
set setup_margin          10
set hold_margin           10
set hold_buffer_percent   40

# Slew repair on global routes aims this many percent under the limit,
# because extracted wires come out slower than the estimate
set slew_margin           20

# Routing. Global routes are near the extracted wires, so hold repair there
# takes a small margin only, where the tree stage took the larger one.
set layer_adjustment      0.25
set route_hold_margin     5
set route_setup_floor     -20
set route_hold_floor      -5

# Fill, one set for each threshold in the rows. Decap cells are left out,
# since their metal placed after routing can break spacing to the wires.
set fill_cells            {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
