# ============================================================================
# handoff_dropped_delay.awk : hand-off constraints without sb_rx_valid's delays
# ============================================================================

/^set_input_delay/ {
    in_delay = 1
}

in_delay {
    while (match($0, /[ {]sb_rx_valid[ }]/)) {
        $0 = substr($0, 1, RSTART) substr($0, RSTART + RLENGTH - 1)
    }
}

/\}\]$/ {
    in_delay = 0
}

{
    print
}
