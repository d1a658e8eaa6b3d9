# ============================================================================
# floorplan.tcl : partition outline, pins, taps, grid and scan flops
# ============================================================================

source flow/kit.tcl
source flow/read_constraints.tcl
source flow/llr_port/settings.tcl

set out_dir $::env(PORT_FLOORPLAN_DIR)
file mkdir $out_dir

read_verilog $::env(PORT_NETLIST)
link_design llr_port

# ============================================================================
# Scan flops
# ============================================================================

# The swap comes first, so that the outline is sized on the scan cells
source flow/scan_swap.tcl

read_constraints $::env(PORT_SDC_FUNC)

# ============================================================================
# Outline
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core width is fixed by the strip, so the height carries the area
set core_width  [expr {$die_width - 2 * $core_margin_x}]
set core_sites  [expr {round($core_width / $site_width)}]
set core_width  [expr {$core_sites * $site_width}]
set core_target [expr {$cell_area * (1.0 + $repair_allowance) / $target_utilization}]
set core_rows   [expr {int(ceil($core_target / $core_width / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

puts [format "outline: cell area %.1f um2 x %.2f / %.2f = %.1f um2 of core" \
    $cell_area [expr {1.0 + $repair_allowance}] $target_utilization $core_target]
puts [format "outline: core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um" \
    $core_width $core_height $core_sites $core_rows $die_width $die_height]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
                     [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# ============================================================================
# Pins
# ============================================================================

# Ports of one bus in bit order, buses in the order given
proc ordered_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend group [list $bit $name]
        }
        if {[llength $group] == 0} {
            error "pins: no port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend ports [lindex $entry 1]
        }
    }
    return $ports
}

# Track position nearest to a coordinate
proc snap_to_track {layer_name coordinate axis} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    if {$axis eq "x"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set pitch  [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set pitch  [lindex [$grid getGridPatternY 0] 2]
    }
    set steps [expr {round(($coordinate * $dbu - $origin) / double($pitch))}]
    return [expr {($origin + $steps * $pitch) / double($dbu)}]
}

# Pins spread evenly along a horizontal edge, cycling through the layers
proc place_row_pins {ports layers y x_low x_high} {
    set count [llength $ports]
    set step  [expr {($x_high - $x_low) / $count}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set x [snap_to_track $layer [expr {$x_low + ($index + 0.5) * $step}] x]
        set width [expr {$layer eq "M5" ? 0.024 : 0.018}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] \
            -pin_size [list $width $::pin_length] -force_to_die_boundary
        incr index
    }
    return $step
}

# Pins at a fixed pitch up a vertical edge, from y_low
proc place_column_pins {ports layer x y_low pitch} {
    set y $y_low
    foreach port $ports {
        set y_track [snap_to_track $layer $y y]
        place_pin -pin_name $port -layer $layer -location [list $x $y_track] \
            -pin_size [list $::pin_length 0.024] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    return $y
}

set x_low  $pin_edge_clearance
set x_high [expr {$die_width - $pin_edge_clearance}]

# North: fabric transmit and receive, in port order
set fabric_ports [ordered_ports {fab_tx_data fab_tx_valid fab_tx_ready fab_rx_data fab_rx_valid fab_rx_ready}]
set step [place_row_pins $fabric_ports $north_pin_layers $die_height $x_low $x_high]
puts [format "pins: %d fabric pins on the north edge, %.3f um apart" [llength $fabric_ports] $step]

# South: sideband at the outer end, PHY toward the bank column
set south_ports [ordered_ports {sb_rx_msg sb_rx_valid sb_tx_msg sb_tx_valid \
                                phy_rx_data phy_rx_valid phy_tx_data phy_tx_valid}]
set step [place_row_pins $south_ports $south_pin_layers 0 $x_low $x_high]
puts [format "pins: %d PHY and sideband pins on the south edge, %.3f um apart" [llength $south_ports] $step]

# East, lowest first: clocks, resets and scan, then the bank interface
set control_ports [ordered_ports {clk_lnk clk_fab clk_sb rst_lnk_n rst_fab_n rst_sb_n \
                                  scan_mode scan_en scan_in scan_out}]
set y [place_column_pins $control_ports $east_pin_layer $die_width 2.0 $control_pin_pitch]

# The read data sits lowest, nearest the egress and the PHY pins
set bank_ports [ordered_ports {bk_rd_data bk_rd_en bk_rd_addr bk_wr_en bk_wr_addr bk_wr_data}]
set bank_top   [expr {$bank_zone_fraction * $die_height}]
set bank_pitch [expr {floor(($bank_top - $y) / [llength $bank_ports] / 0.048) * 0.048}]
if {$bank_pitch < 0.096} {
    error [format "pins: %d bank pins do not fit below %.1f um" [llength $bank_ports] $bank_top]
}
set y [place_column_pins $bank_ports $east_pin_layer $die_width $y $bank_pitch]
puts [format "pins: %d bank pins on the east edge up to %.1f um, %.3f um apart" \
    [llength $bank_ports] $y $bank_pitch]

set status_ports [ordered_ports {cfg_enable cfg_retry_limit cfg_replay_timeout cfg_clear_errors \
                                 cfg_clear_replays sts_link_up sts_error sts_replaying \
                                 sts_crc_errors sts_replays}]
set y [place_column_pins $status_ports $east_pin_layer $die_width [expr {$y + 2.0}] $status_pin_pitch]
puts [format "pins: %d configuration and status pins on the east edge up to %.1f um" \
    [llength $status_ports] $y]

set placed [expr {[llength $fabric_ports] + [llength $south_ports] + [llength $control_ports] \
                  + [llength $bank_ports] + [llength $status_ports]}]
set total [llength [get_ports *]]
if {$placed != $total} {
    error "pins: $placed of $total ports placed"
}

# ============================================================================
# Taps
# ============================================================================

# Endcaps at both row ends and one tap between them keep every cell
# within the kit's 30 um tap reach across the 45 um rows.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name partition -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid partition -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid partition -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid partition -layer $strap_layer -width $strap_width \
    -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers [list M2 $strap_layer]

pdngen

# ============================================================================
# Results
# ============================================================================

write_db  $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
