# ============================================================================
# corners.tcl : slow and fast timing views of the layout stages
# ============================================================================

foreach name {PLATFORM_DIR LIB_SLOW LIB_FAST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
}
set platform_dir $::env(PLATFORM_DIR)

# SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for hold. The technology
# and cell views come with the stage's database.
define_corners slow fast
foreach library $::env(LIB_SLOW) {
    read_liberty -corner slow $library
}
foreach library $::env(LIB_FAST) {
    read_liberty -corner fast $library
}
