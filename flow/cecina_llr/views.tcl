# ============================================================================
# views.tcl : top-level timing view of one corner, and abstract
# ============================================================================

foreach name {VIEW_CORNER VIEW_LIBS VIEW_PORT_LIB VIEW_SDC TOP_FINAL_DIR TOP_VIEWS_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
}
set corner  $::env(VIEW_CORNER)
set out_dir $::env(TOP_VIEWS_DIR)
file mkdir $out_dir

source flow/read_constraints.tcl
source flow/cecina_llr/settings.tcl

# One corner a session, the partition's view of the same corner with it
foreach library [concat $::env(VIEW_LIBS) [list $::env(VIEW_PORT_LIB)]] {
    read_liberty $library
}
read_db $::env(TOP_FINAL_DIR)/final.odb

read_spef $::env(TOP_FINAL_DIR)/final.spef

# The copy of the constraints has no driving cell on the ports, which would
# else be counted into every arc of the view
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Timing view
# ============================================================================

write_timing_model -library_name cecina_llr_$corner -cell_name cecina_llr $out_dir/cecina_llr_$corner.lib

# ============================================================================
# Abstract
# ============================================================================

# The abstract obstructs the whole outline on every layer. The PLL keep-out
# is opened again, since the chip places its PLL there and the block has no
# cell or wire inside it.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/cecina_llr.lef

    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_x [expr {double([$die xMax]) / $scale}]
    set die_y [expr {double([$die yMax]) / $scale}]
    set blockages [$block getBlockages]
    if {[llength $blockages] != 1} {
        error "views: [llength $blockages] placement blockages, the keep-out alone expected"
    }
    set box [[lindex $blockages 0] getBBox]
    set keepout_x1 [expr {double([$box xMin]) / $scale}]
    set keepout_x2 [expr {double([$box xMax]) / $scale}]
    set keepout_y2 [expr {double([$box yMax]) / $scale}]
    if {[$box yMin] != 0 || $keepout_x1 <= 0 || $keepout_x2 >= $die_x} {
        error "views: the keep-out does not stand on the south edge inside the die"
    }

    set file [open $out_dir/cecina_llr.lef r]
    set lines [split [read $file] "\n"]
    close $file
    set opened 0
    set output {}
    foreach line $lines {
        if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x y]
                && abs($x - $die_x) < 0.0005 && abs($y - $die_y) < 0.0005} {
            lappend output [format "%sRECT  0 0 %.3f %.3f ;" $indent $keepout_x1 $die_y]
            lappend output [format "%sRECT  %.3f 0 %.3f %.3f ;" $indent $keepout_x2 $die_x $die_y]
            lappend output [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent $keepout_x1 $keepout_y2 \
                                $keepout_x2 $die_y]
            incr opened
        } else {
            lappend output $line
        }
    }
    if {$opened == 0} {
        error "views: no obstruction of the whole outline found in the abstract"
    }
    set file [open $out_dir/cecina_llr.lef w]
    puts -nonewline $file [join $output "\n"]
    close $file
    puts "views: keep-out opened on $opened obstruction layers"
}
