# ============================================================================
# clock_padding.tcl : delay buffers behind the partition's clock pins
# ============================================================================

# The top drives all three clock pins from gates on one branch, so every
# tree is padded at its pin up to the latest one, and the crossings keep
# their aligned edges. Each pass puts one buffer behind the pin and times
# the tree again with the stage's own parasitics.
proc pad_clock_pins {clocks parasitics} {
    set block [ord::get_db_block]
    set target 0.0
    foreach clock $clocks {
        set target [expr {max($target, [mean_clock_arrival $clock slow])}]
    }
    foreach clock $clocks {
        set padding 0
        while {1} {
            set latency [mean_clock_arrival $clock slow]
            puts [format "pad %s: mean %.1f ps against %.1f ps, %d buffers" $clock $latency $target $padding]
            if {$target - $latency < $::clock_pad_step || $padding >= $::clock_pad_limit} {
                break
            }
            set net [[[$block findBTerm $clock] getNet] getName]
            insert_buffer -buffer_cell $::clock_pad_buffer -net $net \
                -buffer_name ${clock}_pad -net_name ${clock}_pad
            incr padding
            estimate_parasitics {*}$parasitics
        }
    }
}
