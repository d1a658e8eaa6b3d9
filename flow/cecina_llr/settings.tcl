# ============================================================================
# settings.tcl : die, bank column, keep-out, pin and grid settings
# ============================================================================

# Die across, west to east
set end_channel           12.0
set channel               6.0
set column_width          135.0
set partition_count       8
set placement_grid        0.144
set edge_margin_y         2.16
set core_margin           1.08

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
set stack_cut_pitch       0.078
set mesh_cut_pitch        0.114
set min_route_layer       M2
set max_route_layer       M7

# Taps
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25
