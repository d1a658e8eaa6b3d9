# ============================================================================
# layout_image.tcl : picture of a placed layout from its DEF
# ============================================================================

foreach name {PLATFORM_DIR IMAGE_DEF IMAGE_FILE} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
if {[info exists ::env(IMAGE_LEFS)]} {
    foreach lef $::env(IMAGE_LEFS) {
        read_lef $lef
    }
}

read_def $::env(IMAGE_DEF)

# Cells, macros, pins and the clock wires; no signal or supply wires, and
# no fill, so that the top's own cells and the clock trunk stand out
set image_width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
    set image_width $::env(IMAGE_WIDTH)
}
save_image \
    -width $image_width \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock true} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE_FILE)
