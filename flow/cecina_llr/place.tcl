# ============================================================================
# place.tcl : top-level placement, port buffers and scan chains
# ============================================================================

source flow/kit.tcl
source flow/read_constraints.tcl
source flow/cecina_llr/settings.tcl

read_liberty $::env(PORT_VIEW_SLOW)

set out_dir $::env(TOP_PLACE_DIR)
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(TOP_FLOORPLAN_DIR)/floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "place: no instance $name"
    }
    return $inst
}

# ============================================================================
# Scan flops
# ============================================================================

source flow/scan_swap.tcl

read_constraints $::env(TOP_SDC_FUNC)
source $platform_dir/setRC.tcl
# The router's estimates foretell the extraction from its rules, as in the
# partition flow. With the layer values alone, trial N13's tree stage gave
# 5,981 hold buffers to paths that then missed setup on the routed top
# (540 ends).
source $::env(PNR_ESTIMATES)
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Placement regions
# ============================================================================

# Each unit of the top is held to its own area of the floorplan by a region
# while it is placed.
proc make_region {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {to_dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %-14s %4d cells in %.2f %.2f %.2f %.2f um" $name [llength $insts] {*}$box]
}

proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc box_um {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                 [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Bank controller and its clock gate, in the channel between its two SRAMs
for {set port 0} {$port < $partition_count} {incr port} {
    lassign [box_um [find_inst u_bank${port}_even.u_macro]] even_x1 even_y1 even_x2 even_y2
    lassign [box_um [find_inst u_bank${port}_odd.u_macro]]  odd_x1  odd_y1  odd_x2  odd_y2
    set insts [concat [insts_matching "^u_bank_ctrl${port}\\."] \
                      [list [find_inst u_clk_gen.u_cg_bank${port}_lnk.u_icg]]]
    make_region bank$port [list $even_x2 $even_y1 $odd_x1 $even_y2] $insts
}

# Port clock gates, in the channel beside the partition's clock pins
for {set port 0} {$port < $partition_count} {incr port} {
    set partition [find_inst u_port$port]
    lassign [box_um $partition] x1 y1 x2 y2
    set pin_y [lindex [box_um [$partition findITerm clk_lnk]] 1]
    if {$port < $partition_count / 2} {
        set zone [list $x2 $y1 [expr {$x2 + $channel}] [expr {$pin_y + $gate_zone_height}]]
    } else {
        set zone [list [expr {$x1 - $channel}] $y1 $x1 [expr {$pin_y + $gate_zone_height}]]
    }
    set insts {}
    foreach domain {lnk fab sb} {
        lappend insts [find_inst u_clk_gen.u_cg_port${port}_${domain}.u_icg]
    }
    make_region gates$port $zone $insts
}

# Register port and the fab reset synchronizer, in the west end channel
# beside the AHB pins
set west_x2 [lindex [box_um [find_inst u_port0]] 0]
set middle_y [expr {double([[$block getDieArea] yMax]) / $dbu / 2}]
set insts [concat [insts_matching {^u_regs\.}] [insts_matching {^u_rst_fab_(async|sync)\.}]]
make_region regs [list $core_margin [expr {$middle_y - $regs_zone_height / 2}] \
                       $west_x2 [expr {$middle_y + $regs_zone_height / 2}]] $insts

# Root mux, phase counter, the gates of the register port, the reset
# synchronizer and the forwarded clocks, in the slot between the keep-out and
# the second tier
set die_x_center [expr {double([[$block getDieArea] xMax]) / $dbu / 2}]
set slot_x1 [expr {$die_x_center - $keepout_width / 2}]
set slot_x2 [expr {$die_x_center + $keepout_width / 2}]
set slot_y2 ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lassign [box_um $inst] x1 y1 x2 y2
        if {$x2 > $slot_x1 && $x1 < $slot_x2 && ($slot_y2 eq "" || $y1 < $slot_y2)} {
            set slot_y2 $y1
        }
    }
}
if {$slot_y2 eq ""} {
    error "place: no SRAM tier above the keep-out"
}
set insts {}
foreach inst [insts_matching {^(u_clk_gen\.|u_rst_lnk_(async|sync)\.)}] {
    if {![regexp {u_cg_(port|bank)\d+_|u_root_mux} [$inst getName]]} {
        lappend insts $inst
    }
}
make_region clock_gen [list $slot_x1 $keepout_height $slot_x2 $slot_y2] $insts

# The root mux takes clk_lnk where it enters, at the keep-out's north edge
set clock_pin [[lindex [[$block findBTerm clk_lnk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
make_region root [list [expr {$clock_x - $root_zone_width / 2}] $keepout_height \
                       [expr {$clock_x + $root_zone_width / 2}] [expr {$keepout_height + $root_zone_height}]] \
    [insts_matching {^u_clk_gen\.u_root_mux\.}]

# ============================================================================
# Partition chains
# ============================================================================

# The partitions' chains reach their ports in the netlist already
set chain_misses 0
for {set port 0} {$port < $partition_count} {incr port} {
    for {set chain 0} {$chain < 4} {incr chain} {
        foreach direction {scan_in scan_out} {
            set bit [expr {4 * $port + $chain}]
            set net [[$block findBTerm $direction\[$bit\]] getNet]
            set iterm [[find_inst u_port$port] findITerm $direction\[$chain\]]
            if {[$iterm getNet] ne $net} {
                puts "FAIL $direction\[$bit\] does not reach u_port$port/$direction\[$chain\]"
                incr chain_misses
            }
        }
    }
}
if {$chain_misses > 0} {
    error "scan: $chain_misses partition chains do not reach their ports"
}

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density

# ============================================================================
# Scan chains
# ============================================================================

source flow/scan_stitch.tcl

# ============================================================================
# Port buffers
# ============================================================================

# Every port that switches gets a buffer between its pin and the partition
# or logic behind it. buffer_ports leaves out the ports under case analysis
# in the functional mode and the forwarded clocks, which get theirs here.
buffer_ports -buffer_cell $port_buffer_cell

set case_ports [concat [get_ports {scan_in[*]}] [get_ports scan_en]]
foreach port $case_ports {
    set name [get_full_name $port]
    set net  [[$block findBTerm $name] getNet]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
        -buffer_name port_buffer -net_name port_net
}
foreach name {clk_fab_out clk_sb_out} {
    set net [[$block findBTerm $name] getNet]
    set driver_count 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            incr driver_count
        }
    }
    if {$driver_count == 0} {
        insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
            -buffer_name ${name}_buffer -net_name ${name}_net
    }
}

global_placement -timing_driven -density $place_density -incremental

# The regions have served once the units stand in their areas. Left in, they
# would keep the buffers of repair and of the clock tree out of the channels.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
global_connect

# ============================================================================
# Checks
# ============================================================================

set failures {}

check_placement -verbose

# The forwarded clock pins carry clocks of their own and no output delay
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
sta::with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set loose {}
foreach line [split $unconstrained "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match Warning* $name] && $name ni $clock_sources} {
        lappend loose $name
    }
}
if {[llength $loose] > 0} {
    puts $unconstrained
    lappend failures "[llength $loose] unconstrained endpoints"
}

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$open_supplies > 0} {
    lappend failures "$open_supplies supply pins unconnected"
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

source flow/cecina_llr/summary.tcl
write_stage_summary $out_dir/place_summary.txt

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $out_dir/place_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end \
    > $out_dir/place_endpoints.txt

# ============================================================================
# Results
# ============================================================================

write_db  $out_dir/placed.odb
write_def $out_dir/placed.def

if {[llength $failures] > 0} {
    error "placement checks failed: [join $failures {, }]"
}
puts "placement checks passed"
