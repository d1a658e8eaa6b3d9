# ============================================================================
# place.tcl : partition placement, scan stitching and placement checks
# ============================================================================

source flow/kit.tcl
source flow/read_constraints.tcl
source flow/llr_port/settings.tcl

set out_dir $::env(PORT_PLACE_DIR)
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(PORT_FLOORPLAN_DIR)/floorplan.odb
read_constraints $::env(PORT_SDC_FUNC)

source $platform_dir/setRC.tcl
# The router's estimates foretell the finish stage's extraction from its
# rules. With the platform's layer values alone, record run R10's global
# routes put the clk_fab tree's mean arrival at 261.4 ps at FF against
# 208.8 ps extracted, and the repair there added 951 hold buffers.
source $::env(PNR_ESTIMATES)
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density

# ============================================================================
# Scan chains and port buffers
# ============================================================================

source flow/scan_stitch.tcl

buffer_ports

global_placement -timing_driven -density $place_density -incremental

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# New buffers and the scan_en tree take their supplies here
global_connect

# ============================================================================
# Checks
# ============================================================================

set failures {}

check_placement -verbose

sta::with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    lappend failures "unconstrained endpoints"
}

# Every supply pin on its net, taps included
set block [ord::get_db_block]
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
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        puts "FAIL check_power_grid $supply: $message"
        lappend failures "power grid $supply"
    }
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

set report [open $out_dir/place_summary.txt w]

set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "%-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "%-28s %10.1f um2" "core area" $core_area]
puts $report [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "%-28s %10d" "instances" [llength [$block getInsts]]]

puts $report ""
puts $report [format "%-12s %12s %12s %10s" clock "WNS (ps)" "TNS (ps)" "failing"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -to $clock -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0]
    set wns "none"
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$wns eq "none" || $slack < $wns} {
            set wns [format %.1f $slack]
        }
    }
    set tns 0.0
    foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $report [format "%-12s %12s %12.1f %10d" $name $wns $tns [llength $paths]]
}
close $report

report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $out_dir/place_paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end \
    > $out_dir/place_endpoints.txt
puts [read [open $out_dir/place_summary.txt]]

# ============================================================================
# Results
# ============================================================================

write_db      $out_dir/placed.odb
write_def     $out_dir/placed.def
# Taps carry no logic, so the netlist for equivalence leaves them out
write_verilog -remove_cells [list $tap_master] $out_dir/placed.v
write_abstract_lef -bloat_occupied_layers $out_dir/llr_port.lef

if {[llength $failures] > 0} {
    error "placement checks failed: [join $failures {, }]"
}
puts "placement checks passed"
