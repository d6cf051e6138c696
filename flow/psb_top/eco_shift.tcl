# ----------------------------------------------------------------------------
# eco_shift.tcl : shift-mode hold repair on the routed database, with the
#                 partition's shift views
# ----------------------------------------------------------------------------

# The timer binds the partition to one view in a session, so the routed ECO
# times shift with the partition's functional view. In shift the partition's
# multiplexers select its scan_clk pin, and its shift view clocks the inputs
# later than the functional one (about 27 ps at FF in the hold arcs of
# bc_data). Sign-off times shift with the shift views, and in run t11 the
# partitions' broadcast and scan inputs missed hold there by up to 65.2 ps at
# BC, on 344 endpoints, while the flow saw them met. This session binds the
# shift views, times the shift mode alone at the slow and fast corners, and
# repairs its hold; only the nets that the repair touches are routed again.
set stage_input      7_eco
set timing_corners   {SS FF}
set timing_modes     shift
set partition_mode   shift
set sdc_file         $::env(SHIFT_SDC)
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# Worst slack of one scene and side in ps
proc scene_slack {scene side} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side \
                          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return inf
    }
    return [get_property $path slack]
}

# Hold misses of a scene, counted over endpoints
proc hold_misses {scene} {
    llength [find_timing_paths -scenes $scene -path_delay min -slack_max 0.0 \
                 -group_path_count 100000 -endpoint_path_count 1]
}

proc report_shift {label} {
    global timing_scenes
    foreach scene $timing_scenes {
        puts [format "Shift ECO %s: %s setup %.1f ps, hold %.1f ps, %d hold misses" $label $scene \
                  [scene_slack $scene max] [scene_slack $scene min] [hold_misses $scene]]
    }
    puts [format "Shift ECO %s: %d slew or load misses" $label \
              [free_test_nets {expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}}]]
}

time_extracted
report_shift before
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/7_eco_shift_hold_before.rpt

# The same margin as the functional rounds, which covers the gap to
# sign-off's own extraction, on the misses alone: the functional session
# already holds every other end to it. The repair takes plain buffers. With
# the delay cells and every end under the margin, a first trial on run t12
# put 2,641 cells on 629 ends, the NoC read data outputs among them, and
# left 77 pins over the slew limit (up to 737 ps), where delay cells drove
# the wires to the north pins and to the partitions' broadcast pins. The
# repair sizes no cell down either: this session cannot see functional
# setup, and in run t12 the 401 cells that it resized took functional setup
# at SS from -37.2 to -59.0 ps.
#
# The repair runs in rounds, each ended by routing and extraction, since on
# trial t13 one round left shift hold at FF at -11.1 ps, where the routes
# of the new buffers came longer or shorter than estimated.
set shift_rounds 2
for {set round 1} {$round <= $shift_rounds} {incr round} {
    set misses 0
    foreach scene $timing_scenes {
        incr misses [hold_misses $scene]
    }
    if {$misses == 0} {
        break
    }
    puts "Shift ECO round $round: $misses hold misses"
    global_route -start_incremental
    repair_timing -hold -hold_margin 8 -hold_missed_only -skip_size_down
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/7_eco_shift_drc.rpt -verbose 1
    reroute_markers $reports/7_eco_shift_drc.rpt 3
    time_extracted
    report_shift "after round $round"
}

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/7_eco_shift_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/7_eco_shift_setup.rpt
free_test_nets {
    report_check_types -max_slew -max_capacitance -violators > $reports/7_eco_shift_limits.rpt
}
report_design_area
save_stage 7_eco_shift
