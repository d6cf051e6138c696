# ----------------------------------------------------------------------------
# setup.tcl : top-level views, netlist and constraints
# ----------------------------------------------------------------------------

set design      psb_top
set flow_common [file normalize [file join [file dirname [info script]] .. common]]

source $flow_common/platform.tcl
source $flow_common/corners.tcl
source $flow_common/checks.tcl

# Macros: the staging SRAMs and the hardened channel partition
# The partition has a timing view for each corner. The router's timer binds
# the partition to one view in every scene, so the shift scenes time it with
# its functional view too; sign-off times shift with the partition's shift
# views. The SRAM has a typical view alone, which serves every corner with
# the wider derate of the SDC.
set partition_views $::env(PARTITION_VIEWS)
set sram_lib        $lib_dir/fakeram_256x64.lib
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $partition_views/psb_channel.lef
read_liberty $sram_lib
# A session that sets partition_mode to shift binds the shift views instead,
# and times the shift mode alone.
if {![info exists partition_mode]} {
    set partition_mode func
}
set view_prefix [expr {$partition_mode eq "func" ? "psb_channel_" : "psb_channel_${partition_mode}_"}]
foreach corner $timing_corners {
    set view $partition_views/$view_prefix[dict get {SS slow TT typical FF fast} $corner].lib
    read_liberty $view
    lappend libs($corner) $sram_lib $view
}

# Design
if {[info exists stage_input]} {
    read_db $results/$stage_input.odb
} else {
    read_verilog $::env(NETLIST)
    link_design $design
}
set_dont_use $dont_use_cells


# Constraints, with the 5% OCV derates
# Stages that repair hold read the shift constraints as a mode of their own,
# because scan_clk then clocks every domain and the chains need hold repair.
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

source $flow_common/rc.tcl

# Hooks of the layout tool
# A hook holds commands of the layout tool that OpenROAD lacks; tools/hooks
# gives them, and LAYOUT_HOOKS names that folder. A missing hook stops the
# stage.
proc layout_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} {
        error "LAYOUT_HOOKS is not set, so hook $name cannot run"
    }
    set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {![file exists $file]} {
        error "no hook $file"
    }
    uplevel #0 [list source $file]
}

# From the trunk stage on, estimates come from the extraction rules, and the
# trunk's nets keep their layers and lengths in every stage that routes.
if {[info exists stage_input] && $stage_input ni {1_floorplan 2_scan 3_pdn}} {
    layout_hook estimates
    if {$stage_input ne "4_place"} {
        layout_hook trunk_routing
    }
}

source $flow_common/test_nets.tcl
