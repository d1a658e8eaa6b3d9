# ============================================================================
# corners.tcl : slow and fast views of the top's layout stages
# ============================================================================

foreach name {PLATFORM_DIR LIB_SLOW LIB_FAST PORT_VIEW_SLOW PORT_VIEW_FAST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
}
set platform_dir $::env(PLATFORM_DIR)

# SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for hold, each with the
# partition's view of the same corner
define_corners slow fast
foreach library [concat $::env(LIB_SLOW) [list $::env(PORT_VIEW_SLOW)]] {
    read_liberty -corner slow $library
}
foreach library [concat $::env(LIB_FAST) [list $::env(PORT_VIEW_FAST)]] {
    read_liberty -corner fast $library
}
