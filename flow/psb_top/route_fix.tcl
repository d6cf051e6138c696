# ----------------------------------------------------------------------------
# route_fix.tcl : design rule markers of the whole routed die, found by the
#                 open-source checker and mended by routing their nets again
# ----------------------------------------------------------------------------

# The routed stages route again only what they change and check only there;
# on trial t13 they ended with no marker of their own, and sign-off's routing
# check then found 328 in 13 of its first 22 tiles. This stage writes the
# closing database as DEF, checks the whole die with route_check.tcl, routes
# every signal net that a marker names again from scratch, and checks again
# the strips that those nets span, up to route_fix_passes times. It then
# times the result as the closing session does and saves the stage.
set stage_input      7_eco_close
set timing_corners   {SS FF}
set timing_modes     {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# On run t17 four passes went 183, 56, 15 and 7 markers, and the last 7
# (M3 minimum width and end-of-line spacing on four nets) stayed to sign-off.
# On trial t18a six passes went 184, 59, 14, 4, 5 and 19: the router does
# not see these markers, so a net routed again can take the same faulty
# shape, or one next to it, and the passes did not converge. Each pass now
# also closes the place of every marker to the router while it routes the
# marker's nets again (keep_out_markers in route_common.tcl).
set route_fix_passes 8
source [file join [file dirname [info script]] route_common.tcl]
set route_stage 7_route_fix

set boxes {}
set markers 0
set last_keys {}
for {set pass 1} {$pass <= $route_fix_passes} {incr pass} {
    set markers [check_routes $pass $boxes]
    if {$markers == 0 || $pass == $route_fix_passes} {
        break
    }
    set nets [marker_nets $reports/7_route_fix_check$pass.rpt]
    puts "Route fix pass $pass: $markers markers on [llength $nets] signal nets"
    # Markers that came back at the same place
    set found [report_markers $reports/7_route_fix_check$pass.rpt]
    set again {}
    foreach marker $found {
        if {[lsearch -exact $last_keys [lindex $marker 0]] >= 0} {
            lappend again $marker
        }
    }
    set last_keys [lmap marker $found {lindex $marker 0}]
    puts "Route fix pass $pass: [llength $again] markers came back at the same place"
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
    set obstructions [keep_out_markers $found [report_marker_types $reports/7_route_fix_check$pass.rpt]]
    detailed_route -output_drc $reports/7_route_fix_drc$pass.rpt -verbose 1
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    # The next pass checks where the nets ran before and run now
    set boxes {}
    foreach strip [lsort -integer -index 0 [concat $before [net_strips $nets]]] {
        if {[llength $boxes] > 0 && [lindex $strip 0] <= [lindex $boxes end 2]} {
            lset boxes end 2 [expr {max([lindex $strip 2], [lindex $boxes end 2])}]
        } else {
            lappend boxes $strip
        }
    }
}
puts "ROUTE FIX: $markers markers left after pass $pass"

# ----------------------------------------------------------------------------
# Timing of the result
# ----------------------------------------------------------------------------

time_extracted
set channel [open $reports/7_route_fix_scenes.rpt w]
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
close $channel
report_design_area
save_stage 7_route_fix
