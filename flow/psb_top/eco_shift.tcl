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

source [file join [file dirname [info script]] write_lanes.tcl]

time_extracted
report_shift before
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/7_eco_shift_hold_before.rpt

# Write lanes
# In shift the tester strobes the write pins against the mean scan_clk
# arrival of the top's registers, and the partition's write flops are clocked
# ahead of it. On run t19 (partition r11) the write pins missed shift hold by
# up to 27.4 ps at SS, and the repair below put two or three buffers after
# the port buffer of the missing lanes, where they drive the pin's load: up
# to 121 ps on phy7_cmd[28], so that functional setup of the write window
# fell to -78.8 ps on 1,323 pins. A trial that padded every lane of a
# channel and its forwarded clock alike kept the window's centre but not its
# width (t20a: the room of a channel's window, setup plus hold, fell from
# 18.7 ps to 2.0 ps), because each cell's delay follows its own load and the
# derates of the two paths part. Here only a lane that misses gets a cell,
# right after the partition pin, and the shortest one that brings it to the
# margin. The write flops share one clock branch in both modes, so a lane
# that is early in shift is early in the functional mode too, and a lane
# padded to the margin stays ahead of the channel's latest lane, which sets
# functional setup. The lanes are then held against the repair.
set write_margin 8.0
proc pad_write_lanes {floor} {
    global write_margin write_pad_masters timing_scenes
    set padded 0
    for {set channel 0} {$channel < 8} {incr channel} {
        set ports [write_ports $channel]
        set slacks [port_slack_dict $ports min $timing_scenes]
        set level {}
        dict for {name slack} $slacks {
            if {$slack >= $floor} {
                continue
            }
            set pad [lane_pad $name]
            if {$pad eq ""} {
                set pad [pad_lane $name [lindex $write_pad_masters 0]]
                dict set level $name [list $pad 0]
            } else {
                set master [[[[ord::get_db_block] findInst $pad] getMaster] getName]
                dict set level $name [list $pad [lsearch -exact $write_pad_masters $master]]
            }
        }
        if {[dict size $level] == 0} {
            puts [format "Write lanes of channel %d: shift hold %.1f ps, no pad" $channel \
                      [tcl::mathfunc::min {*}[dict values $slacks]]]
            continue
        }
        # Each lane under the margin takes the next longer cell, until every
        # padded lane meets it or has the longest.
        set top [expr {[llength $write_pad_masters] - 1}]
        while {1} {
            set slacks [port_slack_dict $ports min $timing_scenes]
            set changed 0
            dict for {name entry} $level {
                lassign $entry pad index
                if {[dict get $slacks $name] < $write_margin && $index < $top} {
                    incr index
                    replace_cell [get_cells $pad] [lindex [get_lib_cells */[lindex $write_pad_masters $index]] 0]
                    dict set level $name [list $pad $index]
                    incr changed
                }
            }
            if {$changed == 0} {
                break
            }
        }
        set counts {}
        dict for {name entry} $level {
            dict incr counts [lindex $write_pad_masters [lindex $entry 1]]
        }
        puts [format "Write lanes of channel %d: %d pads (%s), shift hold %.1f ps before routing" \
                  $channel [dict size $level] $counts [tcl::mathfunc::min {*}[dict values $slacks]]]
        incr padded
    }
    return $padded
}
set pad_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
for {set pass 1} {$pass <= 2} {incr pass} {
    global_route -start_incremental
    unset_dont_use $pad_cells
    set padded [pad_write_lanes [expr {$pass == 1 ? $write_margin : 0.0}]]
    set_dont_use $pad_cells
    if {$padded == 0} {
        global_route -end_incremental
        break
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/7_eco_shift_drc.rpt -verbose 1
    reroute_markers $reports/7_eco_shift_drc.rpt 3
    time_extracted
    report_shift "after write pads $pass"
}
hold_write_lanes 1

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

hold_write_lanes 0
for {set channel 0} {$channel < 8} {incr channel} {
    lassign [write_slacks $channel $timing_scenes] setup hold
    puts [format "Write lanes of channel %d: shift setup %.1f ps, hold %.1f ps" $channel $setup $hold]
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
