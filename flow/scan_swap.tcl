# ============================================================================
# scan_swap.tcl : replace plain flip-flops by their scan twins
# ============================================================================

# Expects scan_sync_pattern from the level's settings. ASAP7's SDFH has the
# same QN output and D polarity as DFFHQN, so D, CLK and QN move across
# unchanged. SI stays open until the chains are stitched after placement.

set block           [ord::get_db_block]
set db              [ord::get_db]
set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
    error "scan swap: no net scan_en in [$block getName]"
}

# Flops to swap
set swap_list {}
set kept_list {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set is_sync     [regexp $scan_sync_pattern [$inst getName]]
    if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
        if {$is_sync} {
            lappend kept_list $inst
        } else {
            lappend swap_list [list $inst SDFH${drive}_ASAP7_75t_$flavor]
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        # Flops without a scan twin are allowed only inside the synchronizers
        if {[string match SDF* $master_name] || !$is_sync} {
            error "scan swap: [$inst getName] ($master_name) has no scan twin"
        }
        lappend kept_list $inst
    }
}

# Swap, keeping each instance's name
foreach item $swap_list {
    lassign $item inst twin_name
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan swap: master $twin_name is not loaded"
    }
    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
}

puts [format "scan swap: %d flops to scan twins, %d synchronizer flops kept plain" \
    [llength $swap_list] [llength $kept_list]]
