# ----------------------------------------------------------------------------
# route_mend.tcl : the last design rule markers of the routed top, mended on
#                  the route fix stage's database
# ----------------------------------------------------------------------------

# On trial t18c the route fix stage left 4 markers after eight passes: two
# M2 end-of-line markers, each between the same two nets, that moved back
# and forth between two places two tracks apart. An obstruction held for
# one pass closed one place, and the next pass took the other again. This
# stage checks the whole die, and then, up to route_mend_passes times,
# routes the marker nets again as the route fix stage does, with two
# differences:
# - the places of the markers of all earlier passes stay closed to the
#   router in each later pass, so that a place once faulty stays closed
#   (the obstructions stand only while the router runs, so that the checker
#   reads none of them);
# - a marker on the same layer between the same nets as a marker of any
#   earlier pass counts as come back, wherever it lies, and the cells at it
#   move by two sites.
# The result is then timed as the closing session does, and the stage is
# saved.
# A script that sets mend_stage and stage_input before sourcing this one
# mends another stage's database under its own name (clock_mend.tcl).
if {![info exists mend_stage]} {
    set mend_stage  7_route_mend
    set stage_input 7_route_fix
}
set timing_corners   {SS FF}
set timing_modes     {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

set route_mend_passes 6
source [file join [file dirname [info script]] route_common.tcl]
set route_stage $mend_stage

set boxes {}
set markers 0
set seen {}
set closed {}
set closed_types {}
for {set pass 1} {$pass <= $route_mend_passes} {incr pass} {
    set markers [check_routes $pass $boxes]
    if {$markers == 0 || $pass == $route_mend_passes} {
        break
    }
    set report $reports/${mend_stage}_check$pass.rpt
    set nets [marker_nets $report]
    puts "Route mend pass $pass: $markers markers on [llength $nets] signal nets"
    set found [report_markers $report]
    set again {}
    foreach marker $found {
        set sources [list [lindex $marker 1] [lsort [lindex $marker 4]]]
        if {[lsearch -exact $seen $sources] >= 0} {
            lappend again $marker
        }
    }
    foreach marker $found {
        lappend seen [list [lindex $marker 1] [lsort [lindex $marker 4]]]
    }
    puts "Route mend pass $pass: [llength $again] markers came back on the same layer and nets"
    set before [net_strips $nets]
    global_route -start_incremental
    if {[llength $again] > 0} {
        foreach net [move_marker_cells $again $pass] {
            if {[lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
        detailed_placement
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    lappend closed {*}$found
    lappend closed_types {*}[report_marker_types $report]
    set obstructions [keep_out_markers $closed $closed_types]
    detailed_route -output_drc $reports/${mend_stage}_drc$pass.rpt -verbose 1
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set boxes {}
    foreach strip [lsort -integer -index 0 [concat $before [net_strips $nets]]] {
        if {[llength $boxes] > 0 && [lindex $strip 0] <= [lindex $boxes end 2]} {
            lset boxes end 2 [expr {max([lindex $strip 2], [lindex $boxes end 2])}]
        } else {
            lappend boxes $strip
        }
    }
}
puts "ROUTE MEND: $markers markers left after pass $pass"

# ----------------------------------------------------------------------------
# Timing of the result
# ----------------------------------------------------------------------------

time_extracted
set channel [open $reports/${mend_stage}_scenes.rpt w]
puts $channel [format "%-10s %10s %10s" scene setup_ps hold_ps]
foreach scene $timing_scenes {
    set paths_max [find_timing_paths -scenes $scene -path_delay max -group_path_count 1 \
                       -endpoint_path_count 1 -sort_by_slack]
    set paths_min [find_timing_paths -scenes $scene -path_delay min -group_path_count 1 \
                       -endpoint_path_count 1 -sort_by_slack]
    set setup [expr {[llength $paths_max] ? [get_property [lindex $paths_max 0] slack] : "inf"}]
    set hold  [expr {[llength $paths_min] ? [get_property [lindex $paths_min 0] slack] : "inf"}]
    puts $channel [format "%-10s %10s %10s" $scene $setup $hold]
}
puts $channel "Route check markers left: $markers"
free_test_nets {
    report_check_types -max_slew -max_capacitance -violators > $reports/${mend_stage}_limits.rpt
}
close $channel
report_design_area
save_stage $mend_stage
