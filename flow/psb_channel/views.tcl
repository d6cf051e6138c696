# ----------------------------------------------------------------------------
# views.tcl : channel partition abstract and timing model of one corner
# ----------------------------------------------------------------------------

# One corner and one mode per session: with several corners loaded, every
# model takes the slow clock to output. The constraints lose set_driving_cell,
# whose delay the model would otherwise count into every arc, and the top adds
# its own driver.
set stage_input      8_final
set timing_corners   $::env(VIEW_CORNER)
set clock_tree_built 1
set role [dict get {SS slow TT typical FF fast} $timing_corners]

# The functional views keep their plain names. A shift view is written from
# the shift constraints, where the clock multiplexers select scan_clk.
set view_mode $::env(VIEW_MODE)
set view_suffix $role
if {$view_mode ne "func"} {
    set view_suffix ${view_mode}_$role
}
set view psb_channel_$view_suffix

set results $::env(RESULTS)
set sdc_in  [open $::env(SDC)]
set sdc_out [open $results/views_$view_suffix.sdc w]
while {[gets $sdc_in line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
set sdc_file $results/views_$view_suffix.sdc

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal M2-M6 -clock M4-M6
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name $view -cell_name psb_channel $results/$view.lib

# The abstract does not depend on the corner or mode, so the functional slow
# session writes it.
if {$view_mode eq "func" && $role eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/psb_channel.lef
}
