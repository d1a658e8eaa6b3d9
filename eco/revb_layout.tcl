# ============================================================================
# revb_layout.tcl : revision B patched into the routed top
# ============================================================================

foreach name {REVB_START_DIR REVB_ECO_DIR REVB_PATCH REVB_REGION REVB_CLUSTER_ROWS REVB_TAP_SLACK REVB_HOLD_MARGIN LIB_SLOW LIB_FAST PORT_VIEW_SLOW PORT_VIEW_FAST
              TOP_SDC_FUNC TOP_SDC_SHIFT DONT_USE_CELLS LAYOUT_THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
}

source flow/cecina_llr/corners.tcl
source flow/read_constraints.tcl
source flow/cecina_llr/settings.tcl
source flow/cecina_llr/summary.tcl
source flow/cecina_llr/flow_constraints.tcl

set out_dir $::env(REVB_ECO_DIR)
file mkdir $out_dir
set_thread_count $::env(LAYOUT_THREADS)

read_db $::env(REVB_START_DIR)/final.odb

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer $route_adjustment

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Names
# ============================================================================

# The database keeps brackets of flattened names escaped
proc db_name {name} {
    regsub -all {([][])} $name {\\\1} escaped
    return $escaped
}

proc find_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [db_name $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "revb: no instance $name"
}

proc find_net {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [db_name $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "revb: no net $name"
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "revb: no master $name"
    }
    return $master
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "revb: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets [$net getName]
}

# ============================================================================
# Released state
# ============================================================================

set start_names [dict create]
foreach inst [$block getInsts] {
    dict set start_names [$inst getName] 1
}
set start_count [dict size $start_names]
puts "revb: $start_count instances in the released top"

# Parasitics of the released wires, for the repair of the new paths
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/start.spef
read_spef -corner slow $out_dir/start.spef
read_spef -corner fast $out_dir/start.spef
set ::clock_tree_built 1
read_modes $::env(TOP_SDC_FUNC) $::env(TOP_SDC_SHIFT)

global_route -start_incremental

# ============================================================================
# Gate-level patch
# ============================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc net_setup_slack {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms] == 0} {
            error "revb: net [$net getName] has no driver"
        }
        set slack [get_property [get_ports [[lindex $bterms 0] getName]] slack_max]
    } else {
        set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
    }
    if {$slack eq "" || $slack eq "INF"} {
        return 1e9
    }
    return $slack
}

set touched_nets      {}
set changed_registers {}
set new_cells     {}
set new_flops    {}
set fill_taken   {}

proc place_new {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc revb_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "revb: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc revb_flop {name master x y orient qn_net clock_net} {
    set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] [db_name $name]]
    place_new $inst $x $y $orient
    connect $inst QN  [find_net $qn_net]
    connect $inst CLK [find_net $clock_net]
    lappend ::new_flops $inst
}

proc revb_cell {name master x y orient pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [find_master $master] $name]
    place_new $inst $x $y $orient
    foreach {pin net} $pins {
        connect $inst $pin [find_net $net]
    }
    lappend ::new_cells $inst
}

proc revb_changed {name} {
    lappend ::changed_registers [find_inst $name]
}

proc revb_connect {name pin net} {
    set inst [find_inst $name]
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} {
        lappend ::touched_nets [$old getName]
    }
    connect $inst $pin [find_net $net]
}

proc revb_fill {name} {
    set inst [find_inst $name]
    lappend ::fill_taken [$inst getName]
    odb::dbInst_destroy $inst
}

# Released nets that new gates will load, with their setup slack before the
# patch
set tap_slack [dict create]
set patch_file [open $::env(REVB_PATCH)]
foreach line [split [read $patch_file] "\n"] {
    if {[lindex $line 0] ne "revb_cell"} {
        continue
    }
    foreach {pin name} [lindex $line end] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $tap_slack [$net getName]]} {
            dict set tap_slack [$net getName] [net_setup_slack $net]
        }
    }
}
close $patch_file

source $::env(REVB_PATCH)
puts [format "revb: %d flops and %d cells added, %d fillers taken" \
          [llength $new_flops] [llength $new_cells] [llength $fill_taken]]

# Removed gates leave nets without pins
foreach name [lsort -unique $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# ============================================================================
# Targets of the new cells
# ============================================================================

# Each new cell's target is the centroid of the pins on its nets, each net
# weighted by one over its pin count, found in 30 rounds with the released
# cells fixed. A cell whose outputs load new cells only then keeps to the
# near-empty rows above the register block (REVB_CLUSTER_ROWS), where its
# wires pass few released ones; a cell that drives a released cell stays at
# its centroid, beside that cell, so that the released paths it joins keep
# their length. A new buffer on a released clock net stays beside that net's
# driver, so that the net gains as little wire as it can. New cells keep
# REVB_REGION's distance from the core's west edge, where a cell had no pin
# access in a trial. Trials B12 to B25 of the run record led to this.
proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set movable [concat $new_flops $new_cells]
set is_new [dict create]
foreach inst $movable {
    dict set is_new $inst 1
}
set drives_released [dict create]
set clock_fixed [dict create]
foreach inst $movable {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal] && ![dict exists $is_new [$other getInst]]} {
                    dict set drives_released $inst 1
                }
            }
        } elseif {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK" && ![string match revb_* [$net getName]]} {
            set driver [driver_of $net]
            if {$driver eq "NULL"} {
                error "revb: clock net [$net getName] has no driver"
            }
            lassign [[$driver getInst] getLocation] x y
            place_new $inst $x $y R0
            dict set clock_fixed $inst 1
        }
    }
}
puts "revb: [dict size $drives_released] new cells drive released cells, [dict size $clock_fixed] stand beside a clock driver"

set first_row [lindex [$block getRows] 0]
set site_w [[$first_row getSite] getWidth]
set site_h [[$first_row getSite] getHeight]
lassign $::env(REVB_REGION) clamp_x1 clamp_y1 clamp_x2 clamp_y2
lassign $::env(REVB_CLUSTER_ROWS) cluster_y1 cluster_y2
set cluster_low  [expr {int($cluster_y1 * $dbu) / $site_h * $site_h}]
set cluster_high [expr {int($cluster_y2 * $dbu) / $site_h * $site_h}]
for {set round 0} {$round < 30} {incr round} {
    set moved 0.0
    foreach inst $movable {
        if {[dict exists $clock_fixed $inst]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set weight 0.0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set others {}
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lappend others [pin_point $other]
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] ok bx by
                if {$ok} {
                    lappend others [list $bx $by]
                }
            }
            if {[llength $others] == 0} {
                continue
            }
            set net_x 0.0
            set net_y 0.0
            foreach point $others {
                set net_x [expr {$net_x + [lindex $point 0]}]
                set net_y [expr {$net_y + [lindex $point 1]}]
            }
            set count [llength $others]
            set net_weight [expr {1.0 / $count}]
            set sum_x [expr {$sum_x + $net_x / $count * $net_weight}]
            set sum_y [expr {$sum_y + $net_y / $count * $net_weight}]
            set weight [expr {$weight + $net_weight}]
        }
        if {$weight == 0} {
            continue
        }
        set box [$inst getBBox]
        set half_w [expr {([$box xMax] - [$box xMin]) / 2.0}]
        set half_h [expr {([$box yMax] - [$box yMin]) / 2.0}]
        set x [expr {round(($sum_x / $weight - $half_w) / double($site_w)) * $site_w}]
        set y [expr {round(($sum_y / $weight - $half_h) / double($site_h)) * $site_h}]
        set x [expr {max(round($clamp_x1 * $dbu / double($site_w)) * $site_w,
                         min($x, round(($clamp_x2 * $dbu - 2 * $half_w) / double($site_w) - 1) * $site_w))}]
        set y [expr {max(round($clamp_y1 * $dbu / double($site_h) + 1) * $site_h,
                         min($y, round($clamp_y2 * $dbu / double($site_h) - 1) * $site_h))}]
        if {![dict exists $drives_released $inst]} {
            set y [expr {max($cluster_low, min($y, $cluster_high))}]
        }
        lassign [$inst getLocation] old_x old_y
        set moved [expr {$moved + abs($x - $old_x) + abs($y - $old_y)}]
        $inst setLocation $x $y
    }
    puts [format "revb: placement round %d moved %.1f um in all" $round [expr {$moved / double($dbu)}]]
}

# ============================================================================
# Free sites
# ============================================================================

# Rows of the register block's channel: cells and fillers by row
lassign $::env(REVB_REGION) revb_region_x1 revb_region_y1 revb_region_x2 revb_region_y2
set region_x1 [expr {round($revb_region_x1 * $dbu)}]
set region_y1 [expr {round($revb_region_y1 * $dbu)}]
set region_x2 [expr {round($revb_region_x2 * $dbu)}]
set region_y2 [expr {round($revb_region_y2 * $dbu)}]
set row_orient [dict create]
foreach row [$block getRows] {
    set origin [$row getOrigin]
    dict set row_orient [lindex $origin 1] [$row getOrient]
}
set spans    [dict create]
set inst_row [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {$y < $region_y1 || $y > $region_y2 || $x > $region_x2 || ![dict exists $row_orient $y]} {
        continue
    }
    set width [[$inst getMaster] getWidth]
    if {$x + $width < $region_x1 || [dict exists $is_new $inst]} {
        continue
    }
    set is_fill [expr {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0}]
    dict lappend spans $y [list $x [expr {$x + $width}] $inst $is_fill]
    dict set inst_row $inst $y
}
foreach y [dict keys $spans] {
    dict set spans $y [lsort -integer -index 0 [dict get $spans $y]]
}

# The nearest run of fillers that holds the cell; those fillers go
proc place_in_fill {inst} {
    global spans row_orient region_x1 fill_taken inst_row
    lassign [$inst getLocation] target_x target_y
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {y row} $spans {
        set distance_y [expr {abs($y - $target_y)}]
        if {[llength $best] > 0 && $distance_y > [lindex $best 0]} {
            continue
        }
        set count [llength $row]
        for {set start 0} {$start < $count} {incr start} {
            lassign [lindex $row $start] x1 x2 member is_fill
            if {!$is_fill || $x1 < $region_x1} {
                continue
            }
            set end $start
            set reach $x1
            set ok 1
            while {$reach - $x1 < $width} {
                if {$end >= $count} {
                    set ok 0
                    break
                }
                lassign [lindex $row $end] span_x1 span_x2 span_inst span_fill
                if {!$span_fill || $span_x1 != $reach} {
                    set ok 0
                    break
                }
                set reach $span_x2
                incr end
            }
            if {!$ok} {
                continue
            }
            set cost [expr {abs($x1 + $width / 2 - $target_x) + $distance_y}]
            if {[llength $best] == 0 || $cost < [lindex $best 0]} {
                set best [list $cost $y $x1 $start $end $reach]
            }
        }
    }
    if {[llength $best] == 0} {
        error "revb: no free sites for [$inst getName]"
    }
    lassign $best cost y x1 start end reach
    set row [dict get $spans $y]
    foreach span [lrange $row $start [expr {$end - 1}]] {
        set fill [lindex $span 2]
        if {$fill ne "NULL"} {
            lappend fill_taken [$fill getName]
            odb::dbInst_destroy $fill
        }
    }
    set middle [list [list $x1 [expr {$x1 + $width}] $inst 0]]
    if {$reach > $x1 + $width} {
        lappend middle [list [expr {$x1 + $width}] $reach NULL 1]
    }
    dict set spans $y [concat [lrange $row 0 [expr {$start - 1}]] $middle [lrange $row $end end]]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x1 $y
    $inst setPlacementStatus PLACED
    dict set inst_row $inst $y
}

# The new cells go from their targets into the nearest free sites
foreach inst $movable {
    place_in_fill $inst
}

# ============================================================================
# Released nets on tight paths
# ============================================================================

# A released net with little setup slack keeps its load: a clone of its
# driver beside it (or a buffer, for a register, macro or port) takes the new
# gates' pins instead. A new load on such a net slowed an unchanged path by
# 26 ps in the first trial.
set tap_limit $::env(REVB_TAP_SLACK)
set clone_count 0
dict for {name slack} $tap_slack {
    if {$slack >= $tap_limit} {
        continue
    }
    set net [$block findNet $name]
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            lappend new_loads $iterm
        }
    }
    # A net whose released loads all moved to new gates keeps none to
    # protect, and a clone would leave its driver without a load
    if {[llength $new_loads] == 0 || [llength $new_loads] == [llength [$net getITerms]] - 1} {
        continue
    }
    incr clone_count
    set driver [driver_of $net]
    set split_net [odb::dbNet_create $block revb_tap_$clone_count]
    set cloned 0
    if {$driver ne "NULL"} {
        set source [$driver getInst]
        set master [$source getMaster]
        set cloned [expr {![regexp {^(SDF|DFF|ICG|TIE|fakeram|llr_port)} [$master getName]]}]
    }
    if {$cloned} {
        set clone [odb::dbInst_create $block $master revb_clone_$clone_count]
        foreach iterm [$source getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                connect $clone [[$iterm getMTerm] getName] $split_net
            } else {
                connect $clone [[$iterm getMTerm] getName] $pin_net
            }
        }
        lassign [$source getLocation] x y
    } else {
        set clone [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_R] revb_tapbuf_$clone_count]
        connect $clone A $net
        connect $clone Y $split_net
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] x y
        } else {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] ok x y
        }
    }
    $clone setLocation $x $y
    place_in_fill $clone
    lappend new_cells $clone
    foreach iterm $new_loads {
        set pin [[$iterm getMTerm] getName]
        connect [$iterm getInst] $pin $split_net
    }
    lappend touched_nets $name
    puts [format "revb: %s (%.1f ps) gives its new loads to %s" $name $slack [$clone getName]]
}
puts "revb: $clone_count released nets split"

# ============================================================================
# Scan
# ============================================================================

# The new flops join the top chain at its flop nearest to their centre. The
# first takes that flop's successor net on SI, and the last drives the pin
# that the successor net reached before.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sum_x 0
set sum_y 0
foreach inst $new_flops {
    lassign [center $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set center_x [expr {$sum_x / [llength $new_flops]}]
set center_y [expr {$sum_y / [llength $new_flops]}]

set anchor "NULL"
set anchor_distance 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
        continue
    }
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net eq "NULL"} {
        continue
    }
    lassign [center $inst] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$anchor eq "NULL" || $distance < $anchor_distance} {
        set anchor $inst
        set anchor_distance $distance
    }
}
if {$anchor eq "NULL"} {
    error "revb: no chain flop near the new flops"
}

# The successor is the SI pin or scan output reached from the anchor's QN
# through chain buffers
proc scan_successor {net} {
    while 1 {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                return [list iterm $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list bterm $bterm]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [regexp {^BUF} [$master getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq "NULL"} {
            error "revb: chain lost after net [$net getName]"
        }
        set net $next
    }
}

lassign [scan_successor [[$anchor findITerm QN] getNet]] kind successor
set hop_net [$successor getNet]
puts "revb: chain anchor [$anchor getName], successor net [$hop_net getName]"

# Walk the new flops from the anchor, nearest first
set order {}
set left $new_flops
set here [center $anchor]
while {[llength $left] > 0} {
    set best ""
    set best_distance 0
    foreach inst $left {
        lassign [center $inst] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    set here [center $best]
}

# The new flops' scan enable comes from a small buffer of their own on the
# anchor's enable net, beside the anchor. That net gains one pin. Taps
# higher in the enable tree slowed every enable pin below them by 2 ps in
# trials, because the tree is a chain of small buffers.
set enable_net [[$anchor findITerm SE] getNet]
set scan_enable [odb::dbNet_create $block revb_scan_enable]
set enable_buffer [odb::dbInst_create $block [find_master BUFx2_ASAP7_75t_R] revb_sebuf]
lassign [$anchor getLocation] x y
$enable_buffer setLocation $x $y
place_in_fill $enable_buffer
connect $enable_buffer A $enable_net
connect $enable_buffer Y $scan_enable
puts "revb: scan enable taken from [$enable_net getName]"
lappend new_cells $enable_buffer
set previous $hop_net
foreach inst $order {
    connect $inst SI $previous
    connect $inst SE $scan_enable
    set previous [[$inst findITerm QN] getNet]
}
if {$kind eq "iterm"} {
    $successor disconnect
    $successor connect $previous
} else {
    error "revb: the anchor ends its chain, a flop before it is expected"
}
lappend touched_nets [$hop_net getName] [$previous getName] [$scan_enable getName]
puts "revb: [llength $order] flops inserted after [$anchor getName]"

set chain_file [open $out_dir/chain.txt w]
puts $chain_file "anchor [$anchor getName]"
foreach inst $order {
    puts $chain_file "flop [$inst getName]"
}
puts $chain_file "successor [[$successor getInst] getName]"
close $chain_file

global_connect

# ============================================================================
# Repair of the new paths
# ============================================================================

# Only new cells and nets may change, so every released instance and every
# net that the patch left alone is held
set new_names [dict create]
foreach inst [concat $new_flops $new_cells] {
    dict set new_names [$inst getName] 1
}

# The buffers in front of a changed register's new gate lie on its released
# paths, which now have one gate more, so the repair may size them within
# their footprint. The worst flat path lost 18.8 ps to that gate in run B8.
set sized_buffers [dict create]
foreach register $changed_registers {
    set gate [driver_of [[$register findITerm D] getNet]]
    if {$gate eq "NULL" || ![string match revb_* [[$gate getInst] getName]]} {
        continue
    }
    foreach iterm [[$gate getInst] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [string match revb_* [$net getName]]} {
            continue
        }
        while {[llength [$net getITerms]] == 2} {
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            dict set sized_buffers [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
}
puts "revb: [dict size $sized_buffers] released buffers may be sized in place"

# Released cells are locked as well, since the repair's own legalizing
# moved some by a site in an earlier trial
set placed_status [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![dict exists $sized_buffers [$inst getName]]} {
        $inst setDoNotTouch 1
        set status [$inst getPlacementStatus]
        if {$status eq "PLACED"} {
            dict set placed_status $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match revb_* $name]} {
        continue
    }
    $net setDoNotTouch 1
}

# Hold is repaired in each mode, since the shift mode's tester budgets give
# the new paths from the register port no delay ahead of them. The margin is
# wider than the released stage's, because sign-off reads these paths with
# less hold than this session: 7.7 ps were missing at a margin of 20 ps (run
# B6) and 0.2 ps at 30 ps (run B8).
# No repair moves a cell or takes a buffer out, and sizes keep their
# footprint, so that the released placement stands
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_buffer_removal -match_cell_footprint
foreach mode {func shift} {
    set_mode $mode
    repair_timing -hold -hold_margin $::env(REVB_HOLD_MARGIN) -skip_cell_moves -match_cell_footprint
}
set_mode func
# A buffer sized up keeps its place and takes the fillers to its right,
# or returns to its released size where a cell stands there
proc widen_in_place {inst old_width} {
    global spans inst_row fill_taken
    if {![dict exists $inst_row $inst]} {
        return 0
    }
    set y     [dict get $inst_row $inst]
    set row   [dict get $spans $y]
    set index [lsearch -exact -index 2 $row $inst]
    lassign [lindex $row $index] x1 x2
    set reach [expr {$x1 + [[$inst getMaster] getWidth]}]
    set end [expr {$index + 1}]
    set fills {}
    set edge $x2
    while {$edge < $reach} {
        if {$end >= [llength $row]} {
            return 0
        }
        lassign [lindex $row $end] span_x1 span_x2 span_inst span_fill
        if {!$span_fill || $span_x1 != $edge} {
            return 0
        }
        lappend fills $span_inst
        set edge $span_x2
        incr end
    }
    foreach fill $fills {
        if {$fill ne "NULL"} {
            lappend fill_taken [$fill getName]
            odb::dbInst_destroy $fill
        }
    }
    set middle [list [list $x1 $reach $inst 0]]
    if {$edge > $reach} {
        lappend middle [list $reach $edge NULL 1]
    }
    dict set spans $y [concat [lrange $row 0 [expr {$index - 1}]] $middle [lrange $row $end end]]
    return 1
}

set sized 0
set reverted 0
dict for {name master} $sized_buffers {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] eq $master} {
        continue
    }
    set old_width [[find_master $master] getWidth]
    if {[[$inst getMaster] getWidth] > $old_width && ![widen_in_place $inst $old_width]} {
        $inst swapMaster [find_master $master]
        incr reverted
    } else {
        incr sized
    }
}
puts "revb: $sized released buffers sized by the repair, $reverted returned to their size"

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
dict for {inst status} $placed_status {
    $inst setPlacementStatus $status
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Cells that the repair added, taken into free sites like the patch's own
set repair_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_names $name] && ![dict exists $new_names $name]} {
        lappend repair_cells $inst
    }
}
puts "revb: [llength $repair_cells] cells added by the repair"

# The repair's cells and nets take the ECO's names, so that no new cell
# reuses the name of a released one
set serial 0
foreach inst $repair_cells {
    incr serial
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && ![string match revb_* [$net getName]]} {
            $net rename revb_repair_net_$serial
        }
    }
    $inst rename revb_repair_$serial
}

# The repair sized some new cells up, so every new cell is placed again,
# in the sites that new cells and taken fillers left
proc release_sites {inst} {
    global spans inst_row
    set y [dict get $inst_row $inst]
    set row [dict get $spans $y]
    set index 0
    foreach span $row {
        if {[lindex $span 2] eq $inst} {
            dict set spans $y [lreplace $row $index $index [list [lindex $span 0] [lindex $span 1] NULL 1]]
            return
        }
        incr index
    }
    error "revb: [$inst getName] is not in its row"
}
set placed_cells [concat $new_flops $new_cells]
foreach inst $placed_cells {
    release_sites $inst
}
foreach inst $placed_cells {
    place_in_fill $inst
}

foreach inst $repair_cells {
    place_in_fill $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend touched_nets [$net getName]
        }
    }
}
global_connect

# ============================================================================
# Routing
# ============================================================================

global_route -end_incremental
detailed_route \
    -output_drc  $out_dir/revb_drc.rpt \
    -or_seed     $route_seed \
    -verbose     1

# The gaps that new cells left in the fill are filled again
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Results
# ============================================================================

write_db  $out_dir/eco.odb
write_def $out_dir/eco.def

# Cells and nets of the change, for the comparison of endpoint slacks
set end_names [dict create]
foreach inst [$block getInsts] {
    dict set end_names [$inst getName] 1
}
set change [open $out_dir/change.txt w]
foreach inst [concat $new_flops $new_cells $repair_cells] {
    puts $change "cell [$inst getName]"
}
foreach name [lsort -unique $touched_nets] {
    if {[$block findNet $name] ne "NULL"} {
        puts $change "net $name"
    }
}

# A changed register's output carries the change on to everything it feeds
foreach inst $changed_registers {
    puts $change "net [[[$inst findITerm QN] getNet] getName]"
}
close $change

set added_fill 0
dict for {name value} $end_names {
    if {![dict exists $start_names $name]} {
        incr added_fill
    }
}
set added_fill [expr {$added_fill - [llength $new_flops] - [llength $new_cells] - [llength $repair_cells]}]
puts [format "revb: %d flops, %d patch cells and %d repair cells added" \
          [llength $new_flops] [llength $new_cells] [llength $repair_cells]]
puts [format "revb: %d fillers taken and %d placed again, %d nets touched" \
          [llength $fill_taken] $added_fill [llength [lsort -unique $touched_nets]]]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef -corner slow $out_dir/eco.spef
read_spef -corner fast $out_dir/eco.spef
write_stage_summary $out_dir/eco_summary.txt
