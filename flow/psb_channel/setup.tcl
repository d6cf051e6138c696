# ----------------------------------------------------------------------------
# setup.tcl : channel partition views, netlist and constraints
# ----------------------------------------------------------------------------

set design      psb_channel
set flow_common [file normalize [file join [file dirname [info script]] .. common]]

source $flow_common/platform.tcl
source $flow_common/corners.tcl
source $flow_common/checks.tcl

# Design
if {[info exists stage_input]} {
    read_db $results/$stage_input.odb
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}
set_dont_use $dont_use_cells

# Constraints, with the 5% OCV derates
# Stages that repair hold read the shift constraints too, as a mode of their
# own. In shift, scan_clk runs through every domain's tree at once, so the
# crossings, the reset inputs and the chains are timed for hold there.
if {![info exists sdc_file]} {
    set sdc_file $::env(SDC)
}
if {![info exists timing_modes]} {
    set timing_modes func
}
proc read_constraints {} {
    global sdc_file timing_modes timing_scenes
    if {[llength $timing_modes] == 1} {
        read_sdc_strict $sdc_file
    } else {
        read_sdc_strict $sdc_file func
        read_sdc_strict $::env(SHIFT_SDC) shift
    }
    if {![info exists timing_scenes]} {
        define_scenes $timing_modes
    }
}
read_constraints
source $flow_common/test_nets.tcl

source $flow_common/rc.tcl
