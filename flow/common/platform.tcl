# ----------------------------------------------------------------------------
# platform.tcl : ASAP7 views, sites and cell choices
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results      $::env(RESULTS)
set_thread_count $::env(THREADS)

# Physical views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set site        asap7sc7p5t
set row_height  0.270
set site_width  0.054
set tap_master  TAPCELL_ASAP7_75t_L
