# ----------------------------------------------------------------------------
# scan_swap.tcl : top-level scan flops
# ----------------------------------------------------------------------------

set stage_input 1_floorplan
source [file join [file dirname [info script]] setup.tcl]
source $flow_common/scan.tcl

swap_scan_flops scan_en

save_stage 2_scan
