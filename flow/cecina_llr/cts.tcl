# ============================================================================
# cts.tcl : top-level clock trunk, trees and repair after them
# ============================================================================

source flow/cecina_llr/corners.tcl
source flow/read_constraints.tcl
source flow/cecina_llr/settings.tcl
source flow/cecina_llr/summary.tcl
source flow/cecina_llr/flow_constraints.tcl
source flow/cecina_llr/clock_pads.tcl

set out_dir $::env(TOP_CTS_DIR)
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(TOP_PLACE_DIR)/placed.odb
set_mode func
read_constraints $::env(TOP_SDC_FUNC)

source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer $clock_wire_layer
# The router's estimates foretell the extraction from its rules, as in the
# partition flow. With the layer values alone, trial N13's tree stage gave
# 5,981 hold buffers to paths that then missed setup on the routed top
# (540 ends).
source $::env(PNR_ESTIMATES)

estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the bank controller's registers. Their clock pins are taken off
# here and joined to the register tree of their bank once it is built.
set sram_clocks {}
for {set port 0} {$port < $partition_count} {incr port} {
    foreach parity {even odd} {
        set iterm [[find_inst u_bank${port}_${parity}.u_macro] findITerm clk]
        lappend sram_clocks [list $port $iterm]
        $iterm disconnect
    }
}

# ============================================================================
# Clock gates
# ============================================================================

# Each clock gate of the RTL is an ICGx1 in RVT. The port gates drive the
# partitions' clock pins, where the partitions' trees start. The partition's
# views measure those trees from an ideal edge at the pin, and the weak
# gate's slow edge made them later in the flat layout of trial N11: the
# clk_lnk registers' mean arrival at SS was 548.9 ps there against 535.3 ps
# in this level's estimate from the views, and the flat run's port budgets
# counted from a register 18.9 ps later than this level's did (phy_rx_data
# to u_port0 at -0.16 ps flat, +19.36 ps here). Every gate becomes the
# stronger LVT gate of the same function, as in the partitions, which keeps
# the edge at the pin sharp and the gates' delays moving from SS to FF as the
# LVT trees behind them do.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_count 0
foreach inst [$block getInsts] {
    if {[string match u_clk_gen.*.u_icg [$inst getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr gate_count
    }
}
puts "clock gates: $gate_count made [$gate_master getName]"

# ============================================================================
# Trunk
# ============================================================================

# The trunk is built by hand, because the tree builder balanced the gates
# against the trees behind them and ran far over the latency budget. A root
# buffer above the keep-out drives one hub in the middle channel of each
# side. Each hub drives two leaf buffers in the channels beside it, and each
# leaf drives the gate set beside it and the set one strip further out. Every
# leaf carries one near and one far set, so the branches match by
# construction. The banks, the register port, the reset gates and the phase
# counter hang on two more buffers of the root.
proc add_clock_buffer {name master location input_net} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net   [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc move_clock_pin {inst_name pin_name net} {
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect $net
}

proc channel_x {port} {
    global partition_count channel
    set box [[find_inst u_port$port] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$port < $partition_count / 2} {
        return [expr {double([$box xMax]) / $dbu + $channel / 2}]
    }
    return [expr {double([$box xMin]) / $dbu - $channel / 2}]
}

set root_net [[[find_inst u_clk_gen.u_root_mux.u_mux] findITerm Y] getNet]
lassign [[[find_inst u_clk_gen.u_root_mux.u_mux] findITerm Y] getAvgXY] found root_x root_y
set root_x [expr {double($root_x) / $dbu}]
set root_y [expr {double($root_y) / $dbu}]

# The root buffer stands on the die's middle, so that both hubs are as far
# from it. The buffers beside it keep to either side.
set middle_x [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
set root_width [expr {double([[[ord::get_db] findMaster $trunk_root_buffer] getWidth]) / $dbu}]
set trunk_net [add_clock_buffer clock_root $trunk_root_buffer \
    [list [expr {$middle_x - $root_width / 2}] [expr {$root_y + 1.0}]] $root_net]
set half [expr {$partition_count / 2}]
set quarter [expr {$partition_count / 4}]
foreach side {west east} first [list 0 $half] {
    # The hub stands in the channel between the two leaves of its side
    set hub_port [expr {$first + $quarter - ($side eq "east" ? 1 : 0)}]
    set hub_net [add_clock_buffer clock_hub_$side $trunk_hub_buffer \
        [list [channel_x $hub_port] $trunk_y] $trunk_net]
    foreach pair {0 1} {
        # Leaf at the inner set of its pair, the outer set one strip away
        set near [expr {$side eq "west" ? $first + 2 * $pair + 1 : $first + 2 * $pair}]
        set far  [expr {$side eq "west" ? $near - 1 : $near + 1}]
        set leaf_net [add_clock_buffer clock_leaf$near $trunk_leaf_buffer \
            [list [channel_x $near] $trunk_y] $hub_net]
        foreach port [list $near $far] {
            foreach domain {lnk fab sb} {
                move_clock_pin u_clk_gen.u_cg_port${port}_${domain}.u_icg CLK $leaf_net
            }
        }
    }
}

# Feeds of the bank gates and of the slot's own gates and registers
set bank_net [add_clock_buffer clock_banks $trunk_leaf_buffer [list [expr {$middle_x + 3.0}] [expr {$root_y + 1.0}]] $trunk_net]
for {set port 0} {$port < $partition_count} {incr port} {
    move_clock_pin u_clk_gen.u_cg_bank${port}_lnk.u_icg CLK $bank_net
}
set slot_net [add_clock_buffer clock_slot $trunk_leaf_buffer [list [expr {$middle_x - 5.0}] [expr {$root_y + 1.0}]] $trunk_net]
foreach gate {u_cg_regs_fab u_cg_top_lnk u_cg_fab_out u_cg_sb_out} {
    move_clock_pin u_clk_gen.${gate}.u_icg CLK $slot_net
}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match u_clk_gen.* [$inst getName]] && [$inst getName] ne "clock_root"} {
        $iterm disconnect
        $iterm connect $slot_net
    }
}
set loose {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loose [[$iterm getInst] getName]
    }
}
if {$loose ne "clock_root"} {
    error "cts: the root net still drives $loose"
}

# ============================================================================
# Scan clock
# ============================================================================

# clk_scan runs from the west pins to the root mux. Its repair buffers from
# placement are taken out, and a chain of clock buffers takes their place,
# one in each channel of the way, so that the whole wire is a clock that
# repair leaves alone.
set scan_clock_net [[$block findBTerm clk_scan] getNet]
while {1} {
    set loads {}
    foreach iterm [$scan_clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        break
    }
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $scan_clock_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

set mux_input [[find_inst u_clk_gen.u_root_mux.u_mux] findITerm B1]
$mux_input disconnect
set pin_box [[lindex [[$block findBTerm clk_scan] getBPins] 0] getBBox]
set pin_y [expr {double([$pin_box yMin]) / $dbu}]
set chain_net $scan_clock_net
set stops [list [list [expr {$core_margin + 2.0}] $pin_y] [list [expr {$core_margin + 2.0}] $scan_clock_y]]
for {set port 0} {$port < $partition_count / 2} {incr port} {
    lappend stops [list [channel_x $port] $scan_clock_y]
}
lappend stops [list [expr {$middle_x - $keepout_width / 4}] [expr {$root_y + 2.0}]]
set index 0
foreach stop $stops {
    set chain_net [add_clock_buffer clock_scan$index $scan_clock_buffer $stop $chain_net]
    incr index
}
$mux_input connect $chain_net

detailed_placement

# ============================================================================
# Register trees
# ============================================================================

set tree_nets [list [$bank_net getName]]
for {set port 0} {$port < $partition_count} {incr port} {
    lappend tree_nets [[gate_output u_cg_bank${port}_lnk] getName]
}
lappend tree_nets [[gate_output u_cg_regs_fab] getName] [[gate_output u_cg_top_lnk] getName]

clock_tree_synthesis \
    -clk_nets  $tree_nets \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew \
    -max_slew  $clock_max_slew \
    -no_gate_clones \
    -no_tree_balance \
    -no_insertion_delay

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Register tree padding
# ============================================================================

# The pads are measured on global routes, which time the long clock wires
# closer to the router's than the placement estimate does
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment
global_route -allow_congestion
estimate_parasitics -global_routing

pad_trees global

# ============================================================================
# SRAM clocks
# ============================================================================

# Each SRAM joins the net of its bank's tree whose arrival at FF, with the
# SRAM's own buffer, comes nearest to a set lead on the bank's registers.
# The lead buys some of the hold that the SRAM's inputs need, from the setup
# that its short paths do not. The buffer stands beside the macro's clock
# pin, whose load on a leaf net would else slow that leaf's registers.
proc clock_nets_below {net} {
    set found [list $net]
    set pending [list $net]
    while {[llength $pending] > 0} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return ""
}

foreach entry $sram_clocks {
    lassign $entry port iterm
    set registers [mean_arrival [register_clock_pins "^u_bank_ctrl${port}\\."] fast]
    set wanted [expr {$registers - $sram_clock_lead - $sram_clock_buffer_delay}]
    set best ""
    set best_error ""
    foreach net [clock_nets_below [gate_output u_cg_bank${port}_lnk]] {
        if {[string match clock_sram_* [$net getName]]} {
            continue
        }
        set time [rise_arrival [net_driver_pin $net] fast]
        if {$time eq ""} {
            continue
        }
        set error [expr {abs($time - $wanted)}]
        if {$best eq "" || $error < $best_error} {
            set best $net
            set best_error $error
            set best_time $time
        }
    }
    set macro [$iterm getInst]
    set pin_box [$iterm getBBox]
    set macro_box [$macro getBBox]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set buffer_x [expr {double([$macro_box xMin]) / $dbu - $sram_clock_buffer_offset}]
    } else {
        set buffer_x [expr {double([$macro_box xMax]) / $dbu + $sram_clock_buffer_offset}]
    }
    set location [list $buffer_x [expr {double([$pin_box yMin]) / $dbu}]]
    set name clock_sram_[string map {. _} [$macro getName]]
    $iterm connect [add_clock_buffer $name $sram_clock_buffer $location $best]
    puts [format "sram clock: %s on %s through %s, %.1f ps before its registers at FF" \
        [$macro getName] [$best getName] $name [expr {$registers - $best_time - $sram_clock_buffer_delay}]]
}

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

write_stage_summary $out_dir/tree_summary.txt

# ============================================================================
# Port budgets and repair
# ============================================================================

# Port budgets count from the mean arrival, which the tree has just set.
# The repairs time on global routes, as the padding did.
read_modes $::env(TOP_SDC_FUNC) $::env(TOP_SDC_SHIFT)
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
report_checks -path_delay min -group_path_count 5000 -scenes fast -format end -slack_max $hold_margin \
    > $out_dir/cts_hold_ends.txt
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental
global_connect

check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing

write_stage_summary $out_dir/cts_summary.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -scenes slow \
    -fields {slew cap fanout} -digits 1 > $out_dir/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -scenes fast \
    -fields {slew cap fanout} -digits 1 > $out_dir/cts_hold_paths.txt

# ============================================================================
# Results
# ============================================================================

write_db  $out_dir/cts.odb
write_def $out_dir/cts.def
