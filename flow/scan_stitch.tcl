# ============================================================================
# scan_stitch.tcl : scan chains by location and the scan_en tree
# ============================================================================

# Expects scan_chain_count and scan_sync_first from the level's settings, and
# a placed block whose scan flops still have SI open. A level whose chains
# follow others' on the same ports sets scan_chain_base.

set block [ord::get_db_block]
set db    [ord::get_db]

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows of bins, walked east and west in turn, going up or down
proc serpentine_order {insts bin_height direction} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_center $inst] x y
        set bin [expr {$y / $bin_height}]
        set along [expr {$bin % 2 == 0 ? $x : -$x}]
        if {$direction eq "down"} {
            set bin [expr {-$bin}]
            set along [expr {-$along}]
        }
        lappend keyed [list $bin $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    return [$bterm getNet]
}

# Removes a tie or buffer whose output drives nothing, then its own driver
proc remove_dead_driver {inst} {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF|HB)} $master_name]} {
        return
    }
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
            return
        }
        if {[$iterm isInputSignal]} {
            set input_net $net
        }
    }
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL"} {
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_dead_driver [$iterm getInst]
            }
        }
    }
}

set dbu        [$block getDbUnitsPerMicron]
set bin_height [expr {round(2.16 * $dbu)}]
if {![info exists scan_chain_base]} {
    set scan_chain_base 0
}

# ============================================================================
# Chains
# ============================================================================

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set flop_count [llength $scan_flops]
if {$flop_count < $scan_chain_count} {
    error "scan stitch: $flop_count scan flops for $scan_chain_count chains"
}

# Flops that share a clock net (a gate's branch or the root) follow each
# other, because a hop between branches meets their skew and costs hold
# buffers. The groups go from south to north by their centre, each one
# walked as a serpentine, and the whole order is cut into equal chains.
set groups {}
foreach inst $scan_flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    dict lappend groups $key $inst
}
set keyed {}
dict for {key members} $groups {
    set y_sum 0
    foreach inst $members {
        incr y_sum [lindex [inst_center $inst] 1]
    }
    lappend keyed [list [expr {$y_sum / [llength $members]}] $key]
}
set flop_order {}
foreach entry [lsort -integer -index 0 $keyed] {
    lappend flop_order {*}[serpentine_order [dict get $groups [lindex $entry 1]] $bin_height up]
}
puts [format "scan stitch: %d flops on %d clock nets" $flop_count [dict size $groups]]

# A chain that would end on a synchronizer's first stage takes one flop
# more or less, within the tolerance on chain lengths
set cuts {0}
for {set chain 1} {$chain <= $scan_chain_count} {incr chain} {
    set cut [expr {($flop_count * $chain) / $scan_chain_count}]
    if {$chain < $scan_chain_count} {
        foreach shift [list 0 1 -1] {
            if {![regexp $scan_sync_first [[lindex $flop_order [expr {$cut + $shift - 1}]] getName]]} {
                incr cut $shift
                break
            }
        }
    }
    lappend cuts $cut
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order  [lrange $flop_order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
    set length [llength $order]

    if {[regexp $scan_sync_first [[lindex $order end] getName]]} {
        error "scan stitch: chain $chain would end on [[lindex $order end] getName]"
    }

    set port_bit [expr {$scan_chain_base + $chain}]
    set previous_net [port_net scan_in\[$port_bit\]]
    set index 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block scan_chain_${chain}_$index]
            $output connect $previous_net
        }
        incr index
    }

    # The RTL ties scan_out low; the port moves onto the last flop's output
    set out_bterm [$block findBTerm scan_out\[$port_bit\]]
    set out_net   [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_dead_driver $driver
        }
    }
    $out_bterm disconnect
    odb::dbNet_destroy $out_net
    $out_bterm connect $previous_net

    puts [format "scan stitch: chain %d holds %d flops, from %s to %s" \
        $port_bit $length [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# ============================================================================
# scan_en tree
# ============================================================================

# Leaves serve compact groups of SE pins in chain order; each level above
# gathers the buffers below it in the same way until the port drives few.
# Buffers that placement's own repair put on the net are taken out first.
set scan_enable_net [port_net scan_en]
set sinks    {}
set pending  [list [list $scan_enable_net 0]]
set tree_buffers {}
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
            set parity [expr {[regexp {^(INV|CKINV)} $master_name] ? 1 - $inversions : $inversions}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $parity]
                }
            }
            lappend tree_buffers $inst
        } elseif {$inversions} {
            error "scan_en tree: [$inst getName] ($master_name) sees scan_en inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $scan_enable_net
}
foreach inst $tree_buffers {
    foreach output [$inst getITerms] {
        set net [$output getNet]
        if {[$output isOutputSignal] && $net ne "NULL" && $net ne $scan_enable_net} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
puts "scan_en tree: [llength $sinks] pins, [llength $tree_buffers] earlier buffers taken out"

set group_size    24
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set level 0
while {[llength $sinks] > $group_size} {
    set insts {}
    foreach iterm $sinks {
        lappend insts [$iterm getInst]
        set sink_of([$iterm getInst]) $iterm
    }
    set ordered [serpentine_order $insts [expr {$bin_height * (2 << $level)}] up]
    set next_sinks {}
    for {set start 0} {$start < [llength $ordered]} {incr start $group_size} {
        set group [lrange $ordered $start [expr {$start + $group_size - 1}]]
        set name  scan_en_level${level}_[expr {$start / $group_size}]
        set net   [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set x_sum 0
        set y_sum 0
        foreach inst $group {
            set iterm $sink_of($inst)
            $iterm disconnect
            $iterm connect $net
            lassign [inst_center $inst] x y
            incr x_sum $x
            incr y_sum $y
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_enable_net
        $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next_sinks [$buffer findITerm A]
    }
    puts [format "scan_en tree: level %d has %d buffers" $level [llength $next_sinks]]
    array unset sink_of
    set sinks $next_sinks
    incr level
}
