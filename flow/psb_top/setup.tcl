# ----------------------------------------------------------------------------
# setup.tcl : top-level views, netlist and constraints
# ----------------------------------------------------------------------------

set design      psb_top
set flow_common [file normalize [file join [file dirname [info script]] .. common]]

source $flow_common/platform.tcl
source $flow_common/corners.tcl
source $flow_common/checks.tcl

# Macros: the staging SRAMs and the hardened channel partition
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $::env(CHANNEL_VIEWS)/psb_channel.lef
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(CHANNEL_VIEWS)/psb_channel_ss.lib

# Design
if {[info exists stage_input]} {
    read_db $results/$stage_input.odb
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}
set_dont_use $dont_use_cells

# Constraints, with the 5% OCV derates
if {![info exists sdc_file]} {
    set sdc_file $::env(SDC)
}
read_sdc_strict $sdc_file

source $flow_common/rc.tcl
