# ============================================================================
# views.tcl : partition timing view of one corner, and hand-off files
# ============================================================================

foreach name {VIEW_CORNER VIEW_LIBS VIEW_SDC PORT_FINAL_DIR PORT_VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
}
set corner   $::env(VIEW_CORNER)
set out_dir  $::env(PORT_VIEWS_DIR)
file mkdir $out_dir

source flow/read_constraints.tcl
source flow/llr_port/settings.tcl
source flow/llr_port/finish_settings.tcl

# One corner a session, since with several loaded every view takes the
# slow clock-to-output
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(PORT_FINAL_DIR)/final.odb

read_spef $::env(PORT_FINAL_DIR)/final.spef

# The copy of the constraints has no driving cell on the ports, which would
# else be counted into every arc of the view
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Timing view
# ============================================================================

write_timing_model -library_name llr_port_$corner -cell_name llr_port $out_dir/llr_port_$corner.lib

# ============================================================================
# Clock slew
# ============================================================================

# Worst slew at the inputs of the clock network: tree buffers, gates and
# register clock pins
set worst_slew 0.0
set worst_pin  none
set clock_pins 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
        continue
    }
    incr clock_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  [get_full_name $pin]
    }
}
set report [open $out_dir/clock_slew_$corner.txt w]
puts $report [format "%s: %d clock pins, worst slew %.1f ps at %s" $corner $clock_pins $worst_slew $worst_pin]
close $report

# ============================================================================
# Register arrival
# ============================================================================

# Mean arrival at the registers of each clock, behind the clock port. The
# top pads its own trees to it, since the view carries only the range.
set report [open $out_dir/clock_arrival_$corner.txt w]
foreach clock {clk_lnk clk_fab clk_sb} {
    puts $report [format "%s %.2f" $clock [mean_clock_arrival $clock]]
}
close $report

# ============================================================================
# Hand-off files
# ============================================================================

# The abstract, netlist and parasitics are the same at every corner, so the
# slow session writes them
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/llr_port.lef
    write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $out_dir/llr_port.v
    file copy -force $::env(PORT_FINAL_DIR)/final.spef $out_dir/llr_port.spef
}
