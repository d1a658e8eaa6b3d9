# ============================================================================
# kit.tcl : ASAP7 technology, cells and slow-corner timing views
# ============================================================================

foreach name {PLATFORM_DIR LIB_SLOW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "environment variable $name is not set"
    }
}
set platform_dir $::env(PLATFORM_DIR)

# Technology and cell views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef

# Liberty at SS (0.63 V, 100 C)
foreach library $::env(LIB_SLOW) {
    read_liberty $library
}
