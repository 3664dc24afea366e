# ============================================================================
# image.tcl
# Picture of a placed or routed DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach view $::env(BLOCK_LEFS) {
    read_lef $view
}
read_def $::env(IMAGE_DEF)

# Supply nets would hide the cells
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)
