# ============================================================================
# settings.tcl : partition outline, pin, grid and scan settings
# ============================================================================

# Outline. The width is 852 sites and 958.5 M5 pitches, so that a mirrored
# copy keeps its M5 pins on the top's M5 tracks. The core keeps 5 sites
# from the east and west edges and 2 rows from the north and south edges,
# where the pins stand. The allowance for the tree and repair is the growth
# of cells and taps over the scan-swapped netlist that record run R10 gave
# (12.3%), and one point more, so that the routed partition stays under the
# target.
set die_width             46.008
set core_margin_x         0.270
set core_margin_y         0.540
set target_utilization    0.52
set repair_allowance      0.13

# Placed band: from two points under the target less the allowance still
# to come, up to two points over the target
set utilization_low       0.444
set utilization_high      0.540

# Pins
set north_pin_layers      {M5 M3}
set south_pin_layers      {M5 M3}
set east_pin_layer        M4
set pin_edge_clearance    0.500
set pin_length            0.240
set bank_zone_fraction    0.333
set control_pin_pitch     1.008
set status_pin_pitch      0.480

# Power grid. The top feeds each strap through stacks from its M8 mesh,
# and the straps are wide enough for two cuts a row in those stacks. The
# offset counts from the core's west edge, 0.270 um inside the outline, so
# the first strap's centre line stays 3.168 um inside it.
set rail_width            0.018
set strap_layer           M5
set strap_width           0.216
set strap_spacing         0.072
set strap_pitch           5.376
set strap_offset          2.898
set min_route_layer       M2
set max_route_layer       M5

# Taps
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25

# Scan
set scan_chain_count      4
set scan_sync_pattern     {(^|[./])u_stage[12]$}
set scan_sync_first       {(^|[./])u_stage1$}
set scan_chain_tolerance  1

# Placement
set place_density         0.62
