# ----------------------------------------------------------------------------
# handoff_sdc.tcl : constraints of one mode with budgets resolved
# ----------------------------------------------------------------------------

# The mode's constraints take their port budgets from the sign-off command's
# helper (at_mean_arrival), which names a register near the mean clock
# arrival of the routed layout. Here they are read at SS on the handed-off
# parasitics and written out again, so that the reference pins are fixed and
# the file needs nothing else to run.
set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set flow_common      [file normalize [file join [file dirname [info script]] .. flow common]]
set timing_corners   SS
set clock_tree_built 1
set_thread_count $::env(THREADS)

source $flow_common/corners.tcl
source $flow_common/checks.tcl
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

read_db   $::env(ODB)
read_spef $::env(SPEF)
read_sdc_strict $::env(SDC)
write_sdc -digits 3 $::env(OUT)
