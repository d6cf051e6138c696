# ----------------------------------------------------------------------------
# views.tcl : channel partition abstract and timing model of one corner
# ----------------------------------------------------------------------------

# One corner per session: with several loaded, every model takes the slow
# clock to output. The constraints lose set_driving_cell, whose delay the
# model would otherwise count into every arc, and the top adds its own driver.
set stage_input      8_final
set timing_corners   $::env(VIEW_CORNER)
set clock_tree_built 1
set role [dict get {SS slow TT typical FF fast} $timing_corners]

set results $::env(RESULTS)
set sdc_in  [open $::env(SDC)]
set sdc_out [open $results/views_$role.sdc w]
while {[gets $sdc_in line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
set sdc_file $results/views_$role.sdc

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal M2-M6 -clock M4-M6
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name psb_channel_$role -cell_name psb_channel \
    $results/psb_channel_$role.lib

# The abstract does not depend on the corner, so the slow session writes it.
if {$role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/psb_channel.lef
}
