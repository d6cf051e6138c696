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

set route_fix_passes 4
# The checker runs in its own process, with the session's thread count.
set check_threads $::env(THREADS)
set check_script [file join [file dirname [info script]] route_check.tcl]
# One run of the checker on the current database; returns the marker count
proc check_routes {pass boxes} {
    global results reports check_script check_threads
    set def $results/7_route_fix_check.def
    write_def $def
    set box_file ""
    if {[llength $boxes] > 0} {
        set box_file $reports/7_route_fix_boxes$pass.txt
        set channel [open $box_file w]
        foreach box $boxes {
            puts $channel $box
        }
        close $channel
    }
    set report $reports/7_route_fix_check$pass.rpt
    set log    $results/logs/7_route_fix_check$pass.log
    set env_args [list CHECK_DEF=$def CHECK_LEFS=[open_tool_lefs] CHECK_REPORT=$report \
                      CHECK_BOXES=$box_file THREADS=$check_threads]
    if {[catch {exec env {*}$env_args $::env(OPENROAD) -no_init -exit $check_script > $log 2>@1} message]} {
        error "route check pass $pass failed: $message (see $log)"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {ROUTE CHECK MARKERS (\d+)} $text match markers]} {
        error "route check pass $pass gave no marker count (see $log)"
    }
    file delete $def
    if {$markers != [marker_count $report]} {
        error "route check pass $pass counted $markers markers, its report holds [marker_count $report]"
    }
    puts "Route check pass $pass: $markers markers in [expr {[llength $boxes] ? [llength $boxes] : {the whole die, in}}] strips"
    return $markers
}

# Markers of a checker report: one list {key layer x y nets} each, where key
# names the marker's layer and box, and x, y its centre in DEF units
proc report_markers {report} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set markers {}
    set nets {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type:} $line]} {
            set nets {}
        } elseif {[regexp {srcs:} $line]} {
            set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                       $line match x1 y1 x2 y2 layer]} {
            set x [expr {round(($x1 + $x2) / 2.0 * $units)}]
            set y [expr {round(($y1 + $y2) / 2.0 * $units)}]
            lappend markers [list "$layer $x1 $y1 $x2 $y2" $layer $x $y $nets]
        }
    }
    close $channel
    return $markers
}

# Cells moved off markers that routing again did not clear
# On trial t13, 43 of the 193 markers came back at the same place after three
# passes of routing their nets again: end-of-line rules on M2 and M3 at the
# pins of flops and complex gates, where the router takes the same pin
# access every time. Each cell of a marker's nets whose outline holds the
# marker is moved by two sites, to the right in even passes and to the left
# in odd ones, and the placement is legalized, so that the pins are reached
# from other tracks. Returns the nets of the moved cells.
proc move_marker_cells {markers pass} {
    global site_width
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set step [expr {round(2 * $site_width * $units) * ($pass % 2 ? -1 : 1)}]
    set reach [expr {round(0.2 * $units)}]
    set moved {}
    set nets {}
    foreach marker $markers {
        lassign $marker key layer x y names
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master getType] eq "BLOCK" || [$inst isFixed] || [dict exists $moved [$inst getName]]} {
                    continue
                }
                set box [$inst getBBox]
                if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach ||
                    $y < [$box yMin] - $reach || $y > [$box yMax] + $reach} {
                    continue
                }
                lassign [$inst getLocation] inst_x inst_y
                $inst setLocation [expr {$inst_x + $step}] $inst_y
                $inst setPlacementStatus PLACED
                dict set moved [$inst getName] 1
                foreach pin [$inst getITerms] {
                    set pin_net [$pin getNet]
                    if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [$pin_net getSigType] ni {POWER GROUND}} {
                        dict set nets [$pin_net getName] $pin_net
                    }
                }
            }
        }
    }
    puts "Route fix pass $pass: [dict size $moved] cells moved by [expr {$step / double($units)}] um"
    return [dict values $nets]
}

# The x extent of every net, widened by 5 um, merged into full-height strips
proc net_strips {nets} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set spans {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {$box eq "NULL" || $box eq ""} {
            continue
        }
        lappend spans [list [expr {max([$die xMin], [$box xMin] - $margin)}] \
                           [expr {min([$die xMax], [$box xMax] + $margin)}]]
    }
    set strips {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $strips] > 0 && $low <= [lindex $strips end 2]} {
            lset strips end 2 [expr {max($high, [lindex $strips end 2])}]
        } else {
            lappend strips [list $low [$die yMin] $high [$die yMax]]
        }
    }
    return $strips
}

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
    detailed_route -output_drc $reports/7_route_fix_drc$pass.rpt -verbose 1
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
