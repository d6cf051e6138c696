# ----------------------------------------------------------------------------
# views.tcl : top-level abstract and timing model of one corner
# ----------------------------------------------------------------------------

# One corner and one mode per session, as for the partition: with several
# corners loaded the fast model takes the slow clock to output. The
# constraints lose set_driving_cell, whose delay the model would otherwise
# count into every arc.
set design           psb_top
set timing_corners   $::env(VIEW_CORNER)
set clock_tree_built 1
set role [dict get {SS slow TT typical FF fast} $timing_corners]
set mode $::env(VIEW_MODE)
set flow_common [file normalize [file join [file dirname [info script]] .. common]]

source $flow_common/platform.tcl
source $flow_common/corners.tcl
source $flow_common/checks.tcl

set views $::env(VIEWS_DIR)
file mkdir $views
set sdc_in  [open $::env(SDC)]
set sdc_out [open $views/views_${role}_$mode.sdc w]
while {[gets $sdc_in line] >= 0} {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

# Macros
# The partitions come in through their own view of the same corner and mode.
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(PARTITION_LEF)
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(PARTITION_LIB)

# Routed design
read_db $::env(VIEW_DB)
read_sdc_strict $views/views_${role}_$mode.sdc
source $flow_common/rc.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# The functional views keep plain names, as the partition's do.
set view psb_top_[expr {$mode eq "func" ? $role : "${mode}_$role"}]
write_timing_model -library_name $view -cell_name psb_top $views/$view.lib

# The abstract does not depend on the corner or mode, so the slow functional
# session writes it.
if {$role eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/psb_top.lef
}
