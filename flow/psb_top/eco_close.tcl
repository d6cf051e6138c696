# ----------------------------------------------------------------------------
# eco_close.tcl : last functional setup, hold and slew repair, routed
# ----------------------------------------------------------------------------

# The routed ECO's last steps (delay cells moved to their loads and buffered,
# the hold repair after them) and the shift session each change cells after
# the last setup repair. In run t12 they left setup at -37.2 ps at SS on the
# write FIFO's output registers and two pins 1.4 ps over the slew limit. This
# session times the functional views again, mends setup by repair and by
# sizing under a hold floor, hold with plain buffers on the misses alone, and
# slew by larger drivers, and routes the changed nets. Each round ends on the
# extracted result.
set stage_input      7_eco_shift
set timing_corners   {SS FF}
set timing_modes     {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] upsize.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] free_spot.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

proc scene_slack {scene side} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side \
                          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return inf
    }
    return [get_property $path slack]
}

proc worst_slacks {} {
    global timing_scenes
    set setup inf
    set hold inf
    foreach scene $timing_scenes {
        set setup [expr {min($setup, [scene_slack $scene max])}]
        set hold  [expr {min($hold,  [scene_slack $scene min])}]
    }
    list $setup $hold
}

proc design_rule_misses {} {
    free_test_nets {
        expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
    }
}

time_extracted

# Trunk repeaters
# The trunk's root drives 234 um of M6 and M7 wire to each first branch
# point. On run t16, with the trunk kept off M2, the far end of the western
# half reached 354 ps of slew at SS (clock_trunk_l1_0/A, limit 320), which
# no sizing mends: the root is the largest buffer. Where an input of a first
# branch point is over 300 ps, each of the two gets a repeater halfway from
# the root, both so that the halves stay equal, and the closing rounds below
# repair the timing that the move of the clock brings.
proc trunk_slew {} {
    set worst 0.0
    foreach side {0 1} {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [get_property [get_pins clock_trunk_l1_$side/A] slew_max_$edge])}]
        }
    }
    return $worst
}
proc trunk_repeaters {} {
    set block [ord::get_db_block]
    lassign [inst_centre [$block findInst clock_trunk_root]] root_x root_y
    foreach side {0 1} {
        set branch [$block findInst clock_trunk_l1_$side]
        lassign [inst_centre $branch] x y
        set input [$branch findITerm A]
        set repeater [clock_buffer clock_trunk_rep_$side BUFx16f_ASAP7_75t_L \
                          [expr {($root_x + $x) / 2.0}] [expr {($root_y + $y) / 2.0}] [$input getNet]]
        $input disconnect
        $input connect [[$repeater findITerm Y] getNet]
    }
}
source $flow_common/clock.tcl
source [file join [file dirname [info script]] port_clock.tcl]
set trunk_worst [trunk_slew]
puts [format "Trunk: worst slew at the first branch points %.1f ps" $trunk_worst]
if {$trunk_worst > 300.0} {
    global_route -start_incremental
    trunk_repeaters
    layout_hook trunk_routing
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/7_eco_close_drc.rpt -verbose 1
    reroute_markers $reports/7_eco_close_drc.rpt 3
    time_extracted
    puts [format "Trunk: repeaters in, worst slew at the first branch points %.1f ps" [trunk_slew]]
    # The repeaters move every sink under the root but not the NoC port
    # registers, whose tree hangs on the trunk's drive cell: on run t16 the
    # read data outputs then missed their budget by 148.9 ps. The port
    # registers go back to the mean arrival, as in the routed ECO.
    global_route -start_incremental
    align_port_clocks $reports/7_eco_close_port_clocks.rpt 25.0
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/7_eco_close_drc.rpt -verbose 1
    reroute_markers $reports/7_eco_close_drc.rpt 3
    time_extracted
}

# Repeaters on branches that sizing did not mend
# On run t17 the hold repair of closing round 2 put a delay cell 124 um from
# the driver of an SRAM write data net (hold52563, driven by _21190_ with
# three SRAM pins), and round 3 found its input at 392.6 ps of slew (limit
# 320). On trial t18a a larger driver (INVx5 to INVx8) left it at 339.2 ps.
# Each input pin still over its slew limit after the sizing gets a buffer
# in the free stretch of a row nearest the point halfway between its net's
# driver and the pin, which then drives that pin alone, so the driver no
# longer sees the long branch. The caller routes the nets again.
proc slew_violators {} {
    tee -variable limits -quiet {report_check_types -max_slew -violators}
    set names {}
    foreach line [split $limits \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}
# The pins come from the timer at the call, and the drivers' own pins also
# from the caller: those that missed on the extracted wires at the start of
# the round. Inside the round the timer's estimate of such a net can pass
# (hold51515/Y on trial t23f: 321.6 ps extracted, under 320 ps estimated
# through five rounds), and a delay cell's pin that no sizing mends stays
# over. A delay cell whose only load is a port has no loads for a buffer
# to take over, and stays (hold51515 drives noc_rdata[250]); the clock ECO
# stage swaps it with the buffer that drives it.
proc repeat_violating_loads {{extracted {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set names [slew_violators]
    foreach name $extracted {
        set iterm [$block findITerm $name]
        if {$iterm ne "NULL" && [$iterm isOutputSignal] && [lsearch -exact $names $name] < 0 &&
            [string match HB* [[[$iterm getInst] getMaster] getName]]} {
            lappend names $name
        }
    }
    set count 0
    foreach name $names {
        set load [$block findITerm $name]
        if {$load eq "NULL"} {
            continue
        }
        # A driver's own pin over the limit, which sizing left, is a delay
        # cell with no larger drive: on t23 hold34110 (HB1xp67) drove two
        # SRAM data pins 22 um inside the SRAM row at 320.1 ps. A buffer in
        # the free stretch nearest the centre of its loads takes them all.
        if {[$load isOutputSignal]} {
            set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"]
            if {[llength $loads] == 0} {
                continue
            }
            set x 0.0
            set y 0.0
            foreach pin $loads {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
                set x [expr {$x + $load_x}]
                set y [expr {$y + $load_y}]
            }
            set x [expr {$x / [llength $loads] / $dbu}]
            set y [expr {$y / [llength $loads] / $dbu}]
            set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $loads \
                            -location [list $x $y] -buffer_name slew_rep]
            set inst [$block findInst [get_full_name $buffer]]
            if {[catch {place_free $inst $x $y} left]} {
                puts "  $name: buffer [get_full_name $buffer] left to the legaliser: $left"
                set left 0.0
            }
            incr count
            puts [format "  %-40s buffer %s for %d loads %.1f um from (%.2f, %.2f) um" \
                      $name [get_full_name $buffer] [llength $loads] $left $x $y]
            continue
        }
        if {![$load isInputSignal]} {
            continue
        }
        set net [$load getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$load getAvgXY] found load_x load_y
        set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
        set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
        set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $name] \
                        -location [list $x $y] -buffer_name slew_rep]
        set inst [$block findInst [get_full_name $buffer]]
        if {[catch {place_free $inst $x $y} left]} {
            puts "  $name: repeater [get_full_name $buffer] left to the legaliser: $left"
            set left 0.0
        }
        incr count
        puts [format "  %-40s repeater %s %.1f um from (%.2f, %.2f) um" $name [get_full_name $buffer] $left $x $y]
    }
    puts "Repeaters on slew misses: $count"
    return $count
}

# Delay cells far from their nets
# On run t23 the routed ECO left noc_rdata[162] 296 ps short of setup at SS,
# 274 ps more than any other endpoint: a delay cell of the earlier hold
# repair on that output (hold32672) stood at (847.6, 82.4) um, some 60 um
# from its driver and its load, which lie near (888, 139.6) um, so the chain
# drove two long wires at 283 and 310 ps of slew; four rounds of repair and
# sizing left it. On trials t23a to t23e (run record t23) the closing
# rounds moved such cells onto their nets, and the chain's cells and
# repeaters went back and forth between the two places from round to round
# (t23e: setup -274.3, -31.1, -223.0, -377.2 ps). A delay cell on a path
# short of setup whose centre stands more than the given distance from the
# centre of the other pins on its nets is taken out instead, and the hold repair of the same round puts
# in what hold then needs, at the pins it serves. Cells held against repair
# (the write lanes' pads) stay.
proc remove_stray_delay_cells {distance} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq "" || [get_property $cell is_hierarchical]} {
                continue
            }
            if {[string match HB* [get_name [get_lib_cells -of_objects $cell]]]} {
                lappend names [get_full_name $cell]
            }
        }
    }
    set strays {}
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isFixed] || [$inst isDoNotTouch]} {
            continue
        }
        set x 0.0
        set y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [$other getAvgXY] found other_x other_y
                    set x [expr {$x + $other_x}]
                    set y [expr {$y + $other_y}]
                    incr count
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found other_x other_y
                set x [expr {$x + $other_x}]
                set y [expr {$y + $other_y}]
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        set x [expr {$x / $count / $dbu}]
        set y [expr {$y / $count / $dbu}]
        lassign [inst_centre $inst] inst_x inst_y
        set offset [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$offset > $distance} {
            lappend strays $name
            puts [format "  %-40s at (%.2f, %.2f) um, %.1f um from its nets' centre (%.2f, %.2f) um: taken out" \
                      $name $inst_x $inst_y $offset $x $y]
        }
    }
    # remove_buffers with no instance strips every buffer, so it is called
    # only with names.
    if {[llength $strays] > 0} {
        remove_buffers {*}$strays
    }
    puts "Stray delay cells taken out: [llength $strays]"
    return [llength $strays]
}

# Placement of the changes alone
# On the routed layout the legaliser moves whatever it needs to, and it
# takes as free only the places that the routing leaves open: on trials
# t23a and t23b the closing rounds moved a slew repeater 99.8 um and clock
# leaf buffers 102.1 and 52.3 um, and setup swung from -274.3 to -436.1 ps;
# in a trial on the shift session's database, a cell put into a free
# stretch of a row that check_placement passed went 28 to 75 um away. Each round
# therefore records every placed cell's master and place before its edits.
# The unchanged cells stay where they are, each new or changed cell goes
# into the free stretch of a row nearest its own place, and check_placement
# judges the result; the detailed router then routes round the new cells.
proc placement_key {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
proc placement_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set snapshot [$inst getName] [placement_key $inst]
        }
    }
    return $snapshot
}
proc inside_region {inst} {
    set box [$inst getBBox]
    foreach region_box [[$inst getRegion] getBoundaries] {
        if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
            [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
            return 1
        }
    }
    return 0
}
proc place_changes {snapshot} {
    set changed {}
    set fenced {}
    set changed_fenced {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [placement_key $inst]} {
            if {[$inst getRegion] ne "NULL"} {
                lappend fenced $inst
            } else {
                lappend changed $inst
            }
        }
    }
    # A fenced cell takes the nearest free stretch too, when that lies in
    # its fence; otherwise the legaliser places it. On trial t23d the
    # legaliser took a repeater of a fenced chain (slew_rep61033)
    # from (888.7, 139.6) to (847.4, 82.5) um, and setup fell from +1.1 to
    # -122.0 ps.
    set legalise {}
    foreach inst $fenced {
        lassign [inst_centre $inst] x y
        set old_location [$inst getLocation]
        set old_orient [$inst getOrient]
        if {![catch {place_free $inst $x $y} left] && [inside_region $inst]} {
            lappend changed_fenced $inst
            if {$left > 5.0} {
                puts [format "  %-40s placed %.1f um from (%.2f, %.2f) um in its fence" [$inst getName] $left $x $y]
            }
            continue
        }
        $inst setOrient $old_orient
        $inst setLocation {*}$old_location
        lappend legalise $inst
    }
    set fenced $legalise
    set far 0
    set worst 0.0
    foreach inst $changed {
        lassign [inst_centre $inst] x y
        set left [place_free $inst $x $y]
        set worst [expr {max($worst, $left)}]
        if {$left > 5.0} {
            incr far
            puts [format "  %-40s placed %.1f um from (%.2f, %.2f) um" [$inst getName] $left $x $y]
        }
    }
    # Fenced cells with no free stretch in their fence are left to the
    # legaliser, which keeps them in it, with every other cell held.
    if {[llength $fenced] > 0} {
        set held {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $fenced $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement
    puts [format "Placement: %d new or changed cells put into free stretches, %d of them over 5 um from their place (worst %.1f um); %d fenced ones in free stretches of their fences, %d legalised" \
              [llength $changed] $far $worst [llength $changed_fenced] [llength $fenced]]
}

# Forwarded clock centring
# The partition sets its forwarded clock so that its own write pins sit in
# the middle of their window, but at the top the window of a channel need
# not be centred: on run t19 the write pins met setup at SS by 7.5 ps after
# the routed ECO, and hold by 11 ps or more, and the lanes that the shift
# session pads come later still (t20b: setup -21.2 ps, hold +46.5 ps on
# channel 7). The port buffer of each channel's forwarded clock takes the
# size and threshold voltage that give the channel's write pins the best
# worst slack over functional setup and hold at both corners; its present
# cell is among the candidates, so the choice never loses on this timing.
# Where that leaves the window off centre by more than the shortest pad
# moves it, a pad after the partition pin delays the forwarded clock, and
# the port buffer is chosen again behind it.
source [file join [file dirname [info script]] write_lanes.tcl]
proc window_slacks {channel} {
    set slacks {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -to [write_ports $channel] -path_delay $side \
                              -scenes {func_SS func_FF} -group_path_count 1 -endpoint_path_count 1 \
                              -sort_by_slack] 0]
        lappend slacks [expr {$path eq "" ? "inf" : [get_property $path slack]}]
    }
    return $slacks
}
proc best_master {name candidates channel} {
    set present [[[[ord::get_db_block] findInst $name] getMaster] getName]
    lassign [window_slacks $channel] setup hold
    set best_master $present
    set best [expr {min($setup, $hold)}]
    foreach master $candidates {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        lassign [window_slacks $channel] new_setup new_hold
        if {min($new_setup, $new_hold) > $best + 0.2} {
            set best [expr {min($new_setup, $new_hold)}]
            set best_master $master
        }
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$best_master] 0]
    return $best_master
}
proc centre_forward_clocks {} {
    global write_pad_masters
    set candidates {}
    foreach size {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24} {
        foreach vt {SL L R} {
            if {[llength [get_lib_cells -quiet */${size}_ASAP7_75t_$vt]] > 0} {
                lappend candidates ${size}_ASAP7_75t_$vt
            }
        }
    }
    set changed 0
    for {set channel 0} {$channel < 8} {incr channel} {
        set forward phy${channel}_dfi_clk_fwd
        set buffer [[lindex [dict get [lane_chain $forward] insts] 0] getName]
        set present [[[[ord::get_db_block] findInst $buffer] getMaster] getName]
        lassign [window_slacks $channel] setup hold
        set chosen [best_master $buffer $candidates $channel]
        lassign [window_slacks $channel] new_setup new_hold
        # Where the port buffer alone leaves the window off centre by more
        # than the shortest pad moves it, a pad after the partition pin
        # moves the forwarded clock later, and the port buffer is chosen
        # again behind it.
        # On trial t23f channel 6 kept setup 1.0 ps and hold 22.1 ps with the
        # port buffer alone, under the closing rounds' setup margin, while an
        # imbalance of 25 ps was asked for a pad; 15 ps is asked now, and a
        # pad that leaves the window's worse side no better is taken out
        # again, with the port buffer chosen before it.
        set pad ""
        if {$new_hold - $new_setup > 15.0} {
            set unpadded [expr {min($new_setup, $new_hold)}]
            set pad [pad_lane $forward [lindex $write_pad_masters 0]]
            set pad_master [best_master $pad $write_pad_masters $channel]
            set padded_buffer [best_master $buffer $candidates $channel]
            lassign [window_slacks $channel] pad_setup pad_hold
            if {min($pad_setup, $pad_hold) > $unpadded + 0.2} {
                set chosen $padded_buffer
                set pad "$pad $pad_master, "
            } else {
                remove_buffers $pad
                replace_cell [get_cells $buffer] [lindex [get_lib_cells */$chosen] 0]
                puts [format "Forwarded clock %d: a pad gave setup %.1f ps, hold %.1f ps, and was taken out" \
                          $channel $pad_setup $pad_hold]
                set pad ""
            }
        }
        lassign [window_slacks $channel] new_setup new_hold
        puts [format "Forwarded clock %d: setup %.1f ps, hold %.1f ps with %s; %s%s: setup %.1f ps, hold %.1f ps" \
                  $channel $setup $hold $present $pad $chosen $new_setup $new_hold]
        if {$chosen ne $present || $pad ne ""} {
            incr changed
        }
    }
    return $changed
}
set pad_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $pad_cells
# The pads and resized port buffers are left to the legaliser, which puts
# them where the routing leaves room. Put into the nearest free stretch of a
# row instead (trials t23g and t23h), they came out of routing 5 to 12 ps
# later than they were timed (channel 6: setup 21.8 ps, hold -2.1 ps, where
# the choice had read 9.7 ps and 11.2 ps); the legaliser's place for
# channel 7's pad (trial t23f) kept its choice within 0.3 ps.
global_route -start_incremental
set centred [centre_forward_clocks]
set_dont_use $pad_cells
if {$centred > 0} {
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/7_eco_close_drc.rpt -verbose 1
    reroute_markers $reports/7_eco_close_drc.rpt 3
    time_extracted
    for {set channel 0} {$channel < 8} {incr channel} {
        lassign [window_slacks $channel] setup hold
        puts [format "Forwarded clock %d routed: setup %.1f ps, hold %.1f ps" $channel $setup $hold]
    }
} else {
    global_route -end_incremental
}

# The repair rounds below leave the write lanes alone. On run t19 the first
# round's repair sized and swapped cells of the write lanes for a miss of
# -78.8 ps, and the extracted result was -166.4 ps (t20a: -14.3 ps, then
# -56.2 ps): the repair's estimate of a lane's port wire and load parts from
# the extraction by more than the window's room.
hold_write_lanes 1

# The last round only times and reports. A round that repairs is followed by
# one that times the repair, so the rounds run on while they still mend.
# Setup is repaired to a margin: sign-off's own extraction read setup 1.3 ps
# below the last round on run t18 (+2.6 ps, then +1.3 ps), and trial t20c
# ended its rounds at +1.0 ps.
set close_rounds 6
set close_setup_margin 3.0
for {set round 1} {$round <= $close_rounds} {incr round} {
    lassign [worst_slacks] setup hold
    set misses [design_rule_misses]
    set extracted_slews [free_test_nets slew_violators]
    puts [format "Closing round %d: setup %.1f ps, hold %.1f ps, %d slew or load misses" \
              $round $setup $hold $misses]
    if {$misses == 0 && $setup >= $close_setup_margin && $hold >= 0.0} {
        break
    }
    if {$round == $close_rounds} {
        break
    }
    global_route -start_incremental
    set snapshot [placement_snapshot]
    if {$setup < $close_setup_margin} {
        remove_stray_delay_cells 20.0
        repair_timing -setup -skip_buffering -setup_margin $close_setup_margin
        upsize_failing_paths [sta::worst_slack_cmd min] 500 10.0
    }
    if {$misses > 0} {
        free_test_nets strengthen_violating_drivers
        free_test_nets [list repeat_violating_loads $extracted_slews]
    }
    lassign [worst_slacks] setup hold
    if {$hold < 0.0} {
        repair_timing -hold -hold_margin 8 -hold_missed_only
    }
    place_changes $snapshot
    global_route -end_incremental
    detailed_route -output_drc $reports/7_eco_close_drc.rpt -verbose 1
    reroute_markers $reports/7_eco_close_drc.rpt 3
    time_extracted
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

hold_write_lanes 0
for {set channel 0} {$channel < 8} {incr channel} {
    lassign [window_slacks $channel] setup hold
    puts [format "Write window of channel %d: setup %.1f ps, hold %.1f ps" $channel $setup $hold]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/7_eco_close_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/7_eco_close_hold.rpt
free_test_nets {
    report_check_types -max_slew -max_capacitance -violators > $reports/7_eco_close_limits.rpt
}
report_design_area

set channel [open $reports/7_eco_close_scenes.rpt w]
puts $channel [format "%-10s %10s %10s" scene setup_ps hold_ps]
set failing {}
foreach scene $timing_scenes {
    set setup [scene_slack $scene max]
    set hold  [scene_slack $scene min]
    puts $channel [format "%-10s %10.1f %10.1f" $scene $setup $hold]
    if {$setup < 0.0 || $hold < 0.0} {
        lappend failing $scene
    }
}
set misses [design_rule_misses]
puts $channel "Slew or load misses: $misses"
close $channel

save_stage 7_eco_close
if {[llength $failing] > 0 || $misses > 0} {
    puts "ECO MISSED: timing in {$failing}, $misses slew or load misses (see $reports/7_eco_close_scenes.rpt)"
}
