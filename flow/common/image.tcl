# ----------------------------------------------------------------------------
# image.tcl : layout picture of a stage DEF
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, macros, pins and bands; the grid only where asked for
set show_grid [expr {$::env(IMAGE_GRID) ? "true" : "false"}]
save_image -width $::env(IMAGE_WIDTH) \
    -display_option [list Nets/Power $show_grid] \
    -display_option [list Nets/Ground $show_grid] \
    -display_option {Misc/Instances/Names false} \
    -display_option {Misc/Regions true} \
    $::env(IMAGE_PNG)
