# ============================================================================
# settings.tcl : top-level floorplan and layout stage settings
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

# Die across, west to east. The end channels stay within 12 um once the
# width is rounded up to the placement grid.
set end_channel           11.8
set channel               6.0
set column_width          135.0
set partition_count       8
set placement_grid        0.144
set core_margin           1.08

# The margin leaves twelve rows above and below every strip for the port
# buffers between pin and partition. Its M5 straps then reach M8 straps of
# both supplies, which a margin of eight rows did not (run T3: 5.1% of drop
# in the north rows).
set edge_margin_y         6.48

# Bank column
set sram_width            16.72
set sram_height           84.0
set pair_channel          10.0
set tier_slots            {left middle right}
set bank_slots            {0 {1 left} 7 {1 right} 1 {2 left} 3 {2 middle} 6 {2 right} 2 {3 left} 4 {3 middle} 5 {3 right}}
set macro_halo            1.08

# PLL keep-out, centred on the south edge
set keepout_width         45.0
set keepout_height        35.0
set keepout_layers        {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Pins
set clock_pin_layer       M5
set clock_pin_spacing     2.016
set west_pin_layer        M4
set west_pin_pitch        0.480
set scan_pin_layer        M5
set scan_pin_pitch        0.480
set pin_length            0.240

# Power grid
set rail_width            0.018
set strap_width           0.120
set strap_spacing         0.072
set strap_pitch           5.376
set mesh_width            1.600
set mesh_spacing          3.800
set mesh_pitch            10.800

# The M8 straps stand twice as dense as the M9 ones, so that every M5 strap
# below meets a stack at least every 5.4 um
set m8_spacing            1.100
set m8_pitch              5.400
set stack_cut_pitch       0.078
set stack_cut_rows        8
set mesh_cut_pitch        0.114
set min_route_layer       M2
set max_route_layer       M7

# Taps
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25

# ============================================================================
# Placement
# ============================================================================

# Scan. The top's own chains follow the partitions' 32 on the scan ports.
set scan_chain_count      4
set scan_chain_base       32
set scan_sync_pattern     {(^|[./])u_stage[12]$}
set scan_sync_first       {(^|[./])u_stage1$}

# Regions and density
set place_density         0.60
set gate_zone_height      16.2
set regs_zone_height      120.0
set root_zone_width       8.0
set root_zone_height      3.24
set port_buffer_cell      BUFx2_ASAP7_75t_R
set place_setup_margin    0

# ============================================================================
# Clock trunk and trees
# ============================================================================

# Trunk, on M6 over the lower part of the strips
set clock_wire_layer      M6
set trunk_root_buffer     BUFx16f_ASAP7_75t_R
set trunk_hub_buffer      BUFx16f_ASAP7_75t_R
set trunk_leaf_buffer     BUFx12f_ASAP7_75t_R
set trunk_y               12.0
set scan_clock_buffer     BUFx8_ASAP7_75t_R
set scan_clock_y          18.0

# Register trees. The slew aim is at SS, so that clock pins stay under 60 ps
# at TT. The buffers are LVT, as in the partitions' trees and the pads, so
# that a tree matched to the partitions at SS stays matched at FF: with RVT
# trees under the LVT pads, trial N12's bank registers (clk_lnk) matched the
# partitions' at SS (+3.8 ps) and arrived 36.1 ps before them at FF.
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer     BUFx12f_ASAP7_75t_L
set clock_max_skew        15
set clock_max_slew        70

# Register tree padding
set clock_pad_buffer      BUFx4_ASAP7_75t_L
set clock_pad_scene       slow
set clock_pad_limit       24
set clock_pad_least       8
set clock_pad_step        15
set clock_pad_batch       4

# SRAM clocks lead their bank's registers by this much at FF. The SRAM pins
# are sinks of the clk_lnk domain, whose skew limit they share, and at SS a
# tap chosen at FF leads by about 1.75 times as much. A lead of 45 ps put
# the earliest SRAM 133 ps before the latest register at SS, so the lead is
# kept small and hold into the SRAMs is left to repair. The forwarded clocks
# leave with the registers' mean, against which the port budgets count.
set sram_clock_lead       10
set forward_clock_lag     0

# Each SRAM clock pin has a buffer of its own, about 15 ps at FF with the
# pin's 25 fF, placed this far outside the macro's edge beside the pin
set sram_clock_buffer         BUFx8_ASAP7_75t_R
set sram_clock_buffer_delay   15
set sram_clock_buffer_offset  2.0

# Repair after the tree
set setup_margin          10
set hold_margin           15

# ============================================================================
# Routing and fill
# ============================================================================

# Global routes come near the extracted wires, so hold repair there takes a
# small margin only.
set route_adjustment      0.20
set route_hold_margin     5
set route_seed            1

# Last repair on the routed top. The routed wires are extracted, so the
# margins are small.
set eco_setup_margin      5
set eco_hold_margin       5
# A hold buffer leaves a path that misses setup only with this much hold
# left at both corners and in both modes (hold_trim.tcl)
set eco_hold_trim_margin  10

# Fill, one set for each threshold in the rows. Decap cells are left out,
# since their metal placed after routing can break spacing to the wires.
set fill_cells            {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
