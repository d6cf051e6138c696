# ----------------------------------------------------------------------------
# eco.tcl : top-level timing repair on the routed database
# ----------------------------------------------------------------------------

set stage_input      7_clock
set timing_corners   {SS FF}
set timing_modes     {func shift}
set clock_tree_built 1
# The bulk repair times on the router's own extraction. On the open-source
# one, whose hold is up to 18 ps worse, the first hold repair found 3,005
# ends under its 8 ps margin (1,670 on t13) and put in 7,501 cells, whose
# routes took setup at SS to -413.6 ps after the first round and -469.0 ps
# after the second (trial t14a); on t13 the same repair on the router's
# extraction ended at -57 ps, with 19 hold misses left at sign-off. The
# later sessions time on the open-source extraction and mend what is left.
set extract_with_router 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_common/clock.tcl
source [file join [file dirname [info script]] port_clock.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# Repair on extracted parasitics
# The clock arrivals move once the tree is routed, so input ports and scan
# hops that met hold at global route miss it by up to 57 ps here. The repair
# times on extracted wires, and only the nets that it touches are routed
# again. Slew is mended first, on the test nets too. The hold margin of 8 ps
# covers the gap to sign-off's own extraction: at 5 ps two scan hops missed
# hold at FF by 1.2 ps there (run t8).
time_extracted
global_route -start_incremental
# The NoC port registers go to the mean clock arrival first, since the port
# budgets, and so the hold and setup repair at the ports, count from it.
align_port_clocks $reports/7_eco_port_clocks.rpt 10.0
repair_design_test_nets
hold_repair 8
repair_timing -setup
# Setup misses that the repair leaves are mended by sizing their slowest
# stages, up to 10 ps of slack, as long as the worst hold slack stays at
# least what it is before the sizing. The timer's own call gives that slack
# in seconds, the unit in which the procedure compares it.
source [file join [file dirname [info script]] upsize.tcl]
upsize_failing_paths [sta::worst_slack_cmd min] 500 10.0

# ----------------------------------------------------------------------------
# Design rules last
# ----------------------------------------------------------------------------

# Slew and load limits over every scene, with the test nets free
proc design_rule_misses {} {
    free_test_nets {
        expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
    }
}

# Worst slack of one scene and side in ps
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

detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
time_extracted

# The sizing and hold cells above come after the first slew repair, and t9's
# sign-off found 55 slew and 3 load misses behind such hold cells. Each round
# judges the routed and extracted design, and where it misses, mends slew and
# load first and then the hold or setup that this broke, and routes again.
# The timer sees the wires of changed nets only once they are routed, which
# is why every round routes: judged before routing, a round that met
# everything left 54 slew misses and 73 ps of setup after it. For the same
# reason only the first round buffers for slew. Later rounds make the
# drivers of the remaining pins larger, which adds no wire: buffers added on
# estimated wires left up to 417 ps at their inputs once routed, and each
# round that buffered again cost up to 120 ps of setup.
set eco_rounds 4
set eco_met 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    lassign [worst_slacks] setup hold
    set misses [design_rule_misses]
    puts [format "ECO round %d: setup %.1f ps, hold %.1f ps, %d slew or load misses" \
              $round $setup $hold $misses]
    if {$misses == 0 && $setup >= 0.0 && $hold >= 0.0} {
        set eco_met 1
        break
    }
    if {$round == $eco_rounds} {
        break
    }
    global_route -start_incremental
    align_port_clocks $reports/7_eco_port_clocks_$round.rpt 25.0
    if {$round == 1} {
        repair_design_test_nets
    } else {
        free_test_nets strengthen_violating_drivers
    }
    lassign [worst_slacks] setup hold
    if {$hold < 0.0} {
        hold_repair 8 -hold_missed_only
    }
    if {$setup < 0.0} {
        repair_timing -setup
        upsize_failing_paths [sta::worst_slack_cmd min] 500 10.0
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
    time_extracted
}

# The rounds end on a judgement. Where slew or load misses remain after it,
# the drivers of those pins are made larger, which adds no wire and moves no
# clock, and the changed cells are routed once more: in run t10 the last
# round's hold cells left one load and two slew misses that no round mended.
# A delay cell of the hold repair has the drive of the smallest cell, and
# none drives more, so sizing cannot mend one that breaks the slew limit: in
# run t11 the 24 misses left were delay cells on the partitions' broadcast
# write data pins. Each such cell moves to its loads and gets a buffer behind
# it there, which drives the pins. The delay cells ahead of it in its chain,
# each with this one load, move with it: in run t11 only the last cell
# moved, and the wire that it left behind it broke the slew limit at the
# cell before it in 6 of 25 chains.
proc delay_chain {inst} {
    set chain [list $inst]
    while 1 {
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]] > 0
            || ![string match HB* [[$driver getMaster] getName]]} {
            break
        }
        set chain [linsert $chain 0 $driver]
        set inst $driver
    }
    return $chain
}

proc buffer_delay_cells {} {
    set block [ord::get_db_block]
    tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -violators}
    set cells {}
    foreach line [split $limits \n] {
        if {[regexp {^(\S+)/Y\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]} {
                lappend cells $inst
            }
        }
    }
    set buffered 0
    set moved 0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [lsort -unique $cells] {
        set net [[$inst findITerm Y] getNet]
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count == 0} {
            continue
        }
        set x [expr {$sum_x / $count / $dbu}]
        set y [expr {$sum_y / $count / $dbu}]
        foreach cell [delay_chain $inst] {
            $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            incr moved
        }
        set name [$inst getName]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] \
            -location [list $x [expr {$y + 0.27}]] -buffer_name ${name}_drive -net_name ${name}_drive_net
        incr buffered
    }
    puts "Delay cells moved to their loads: $moved; buffered: $buffered"
    return $buffered
}

if {!$eco_met && [design_rule_misses] > 0} {
    global_route -start_incremental
    buffer_delay_cells
    free_test_nets strengthen_violating_drivers
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
    time_extracted
    lassign [worst_slacks] setup hold
    puts [format "ECO design rules: setup %.1f ps, hold %.1f ps, %d slew or load misses" \
              $setup $hold [design_rule_misses]]
}

# Hold after the design rules
# Moving delay cells to their loads shortens the wires ahead of the paths
# that they delay, and in run t11 the last pass left 54 SRAM write data pins
# short of hold at FF by up to 16.3 ps and 26 NoC write data paths at SS by
# 9.7 ps. A last hold repair mends only the misses, with plain buffers: the
# delay cells stay out of it, since none can drive a long wire, and a buffer
# of the repair, however small, drives what it is placed on.
lassign [worst_slacks] setup hold
if {$hold < 0.0} {
    global_route -start_incremental
    repair_timing -hold -hold_margin 8 -hold_missed_only
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
    time_extracted
    lassign [worst_slacks] setup hold
    puts [format "ECO hold after design rules: setup %.1f ps, hold %.1f ps, %d slew or load misses" \
              $setup $hold [design_rule_misses]]
}

reroute_markers $reports/7_eco_drc.rpt 3
time_extracted

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_slack $reports/7_eco_clocks.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/7_eco_hold.rpt
free_test_nets {
    report_check_types -max_slew -max_capacitance -violators > $reports/7_eco_limits.rpt
}
report_design_area

# Routed result by scene
set channel [open $reports/7_eco_scenes.rpt w]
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

# A miss is reported here and in the scene report, and the layout goes on to
# its GDS, so that sign-off judges it in full.
save_stage 7_eco
if {[llength $failing] > 0 || $misses > 0} {
    puts "ECO MISSED: timing in {$failing}, $misses slew or load misses (see $reports/7_eco_scenes.rpt)"
}
