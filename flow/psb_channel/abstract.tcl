# ----------------------------------------------------------------------------
# abstract.tcl : channel partition LEF and SS timing model
# ----------------------------------------------------------------------------

# The model is written with the SS corner alone and from constraints without
# set_driving_cell. With a second corner loaded the fast view takes the slow
# clock to output, and a port driver adds its delay to every arc.
set stage_input 4_place
set views $::env(CHANNEL_VIEWS)
file mkdir $views

set sdc_in  [open $::env(SDC)]
set sdc_out [open $views/psb_channel_model.sdc w]
while {[gets $sdc_in line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
set sdc_file $views/psb_channel_model.sdc

source [file join [file dirname [info script]] setup.tcl]

estimate_parasitics -placement
write_timing_model -library_name psb_channel_ss -cell_name psb_channel $views/psb_channel_ss.lib
write_abstract_lef -bloat_occupied_layers $views/psb_channel.lef
