# ----------------------------------------------------------------------------
# clock_eco.tcl : last clock-tree mends on the routed top, before the fill
# ----------------------------------------------------------------------------

# The whole sign-off of run t20 failed the clocks check alone, on two things
# that the routed stages did not judge:
# - port-register skew at SS, 78.7 ps against 50 ps: the NoC write FIFO's
#   entries, the return unit's state registers and the reset synchronizer's
#   last stage hang on leaves of the NoC port root (clock_local_ports) that
#   the tree builder fed through BUFx8 branch points over 70 to 115 um of
#   wire, with BUFx4f leaves behind them; they came 50 to 81 ps after the
#   mean of the top's registers on the flow's extraction, where every other
#   leaf of that root came 24 to 40 ps after it;
# - register clock-pin slew at TT, 65.6 ps against 60 ps, on leaves of the
#   gated trees of u_return and g_hop[3] (BUFx8 and BUFx12f driving 16 to 28
#   flops).
# On the flow's extraction the same pins read within 2.2 ps of sign-off's
# figures (t20: skew +80.9 ps, slew 65.6 ps at TT), and the slew at SS reads
# 1.10 to 1.12 times the slew at TT on these leaves. This stage:
# 1. splits each leaf whose worst register clock-pin slew at SS is over
#    clock_slew_limit (62 ps at SS, about 56 ps at TT): the half of its
#    registers farther from its buffer moves to a copy of that buffer, fed
#    from the same net and put into the free stretch of a row nearest their
#    centre; where that is not enough, both buffers are sized up;
# 2. feeds each leaf whose port registers come more than port_late ps after
#    the mean of the top's registers at SS from another ungated net of the
#    core_clk tree within refeed_reach um: the six nets whose drivers'
#    arrival, 0.3 ps for every um of wire and the leaf's own delay foretell
#    the nearest to port_target ps after the mean are timed in turn, and
#    the one that brings the latest port register nearest it is kept;
# 3. routes the changed nets, repairs one round where a scene then misses,
#    with slew and load repaired behind the new cells, makes the drivers of
#    any slew or load miss left larger, mends the markers that the check of
#    the whole die finds, times the extracted result and saves the stage,
#    which stops with an error if a slew or load miss is left.
# Port registers are the top's registers on a path from an input port or to
# an output port other than the clocks, as sign-off counts them (1,044 here,
# 1,043 in sign-off's report).
set stage_input      7_route_mend
set timing_corners   {SS FF}
set timing_modes     {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_common/clock.tcl
source [file join [file dirname [info script]] port_clock.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] write_lanes.tcl]
source [file join [file dirname [info script]] upsize.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

set clock_slew_limit 62.0
set port_late        40.0
set port_target      28.0
set refeed_reach     80.0

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc scene_slack {scene side} {
    set path [lindex [find_timing_paths -scenes $scene -path_delay $side \
                          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        return inf
    }
    return [get_property $path slack]
}

proc report_scenes {label channel} {
    global timing_scenes
    foreach scene $timing_scenes {
        set setup [scene_slack $scene max]
        set hold  [scene_slack $scene min]
        puts $channel [format "%-8s %-10s setup %8.1f ps  hold %8.1f ps" $label $scene $setup $hold]
        puts [format "Clock ECO %s %s: setup %.1f ps, hold %.1f ps" $label $scene $setup $hold]
    }
}

# Register clock pins of the top, without the partitions
proc top_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
        if {![string match u_ch* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# The same without the SRAMs, whose clock pins the slew limit of registers
# does not bind (their own Liberty limit does)
proc flop_clock_pins {} {
    set pins {}
    foreach pin [top_register_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] getType] ne "BLOCK"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock pins of the top's registers on a path from or to a port other than
# the clocks
proc all_port_register_pins {} {
    set inputs {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {core_clk scan_clk} || [string match phy*_clk* $name]} {
            continue
        }
        lappend inputs $port
    }
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            lappend cells [get_full_name $cell]
        }
    }
    foreach pin [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            lappend cells [get_full_name $cell]
        }
    }
    set pins {}
    foreach name [lsort -unique $cells] {
        if {[string match u_ch* $name]} {
            continue
        }
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq ""} {
            continue
        }
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![string match ICG* [$master getName]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "no port registers found"
    }
    return $pins
}

proc late_max {pins} {
    set worst -inf
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
            set worst [expr {max($worst, $arrival)}]
        }
    }
    if {$worst == -inf} {
        error "no clock arrival at [llength $pins] pins"
    }
    return $worst
}

proc late_min {pins} {
    set best inf
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
            set best [expr {min($best, $arrival)}]
        }
    }
    return $best
}

# Worst clock-pin slew of a list of register clock pins, in ps
proc worst_pin_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "" && $slew ne "INF"} {
            set worst [expr {max($worst, $slew)}]
        }
    }
    return $worst
}

# Spread of the port registers about the mean of the top's registers, and
# the worst register clock-pin slew, as one line
proc clock_summary {label channel} {
    set aim [late_mean [top_register_pins]]
    set ports [all_port_register_pins]
    set high [expr {[late_max $ports] - $aim}]
    set low  [expr {[late_min $ports] - $aim}]
    set slew [worst_pin_slew [flop_clock_pins]]
    set line [format "%-8s mean %.1f ps; %d port registers %+.1f to %+.1f ps about it; worst flop clock-pin slew %.1f ps" \
                  $label $aim [llength $ports] $low $high $slew]
    puts $channel $line
    puts "Clock ECO $line"
}

proc register_iterm {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]
          && [$master getType] ne "BLOCK"}
}

# Register clock pins on a net
proc net_register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [register_iterm $iterm]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
        }
    }
    return $pins
}

set changed_cells {}
proc size_up {inst master} {
    global changed_cells
    lassign [inst_centre $inst] x y
    replace_cell [$inst getName] $master
    place_free $inst $x $y
    lappend changed_cells $inst
}

set touched_nets {}
proc touch_net {net} {
    global touched_nets
    if {$net ne "NULL" && [lsearch -exact $touched_nets $net] < 0} {
        lappend touched_nets $net
    }
}

# ----------------------------------------------------------------------------
# 1. Leaves split for clock-pin slew
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] free_spot.tcl]

# A leaf whose worst register clock-pin slew at SS is over the limit is split
# in two along the longer side of its registers' box: the far half moves to a
# copy of the leaf's buffer at that half's centre, fed from the leaf's own
# feed. Where the split is not enough, both buffers are sized up one step at
# a time. On trial t21a, sizing alone up to BUFx24 left the worst leaf
# (clknet_leaf_2_u_return__02944_, 27 flops) at 65.4 ps at SS, since its
# slew is the wire's, and the larger cells moved 781 neighbours.

set new_cells {}
proc split_leaf {driver net} {
    global new_cells
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [inst_centre [$iterm getInst]] x y
            lappend loads [list $iterm $x $y]
        }
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    lassign [inst_centre $driver] dx dy
    set sorted [lsort -real -index $axis $loads]
    # The half farther from the leaf's buffer moves.
    set half [expr {[llength $sorted] / 2}]
    set low  [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set d [expr {$axis == 1 ? $dx : $dy}]
    set mid [lindex $sorted $half $axis]
    set moving [expr {$d <= $mid ? $high : $low}]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $moving {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set count [llength $moving]
    set name "[$driver getName]_split"
    set cx [expr {$sum_x / $count}]
    set cy [expr {$sum_y / $count}]
    set copy [clock_buffer $name [[$driver getMaster] getName] $cx $cy [[$driver findITerm A] getNet]]
    set off [place_free $copy $cx $cy]
    puts [format "Clock ECO: %s placed %.2f um from the centre of its %d registers" $name $off $count]
    foreach load $moving {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect [[$copy findITerm Y] getNet]
    }
    lappend new_cells $copy
    lappend ::changed_cells $copy
    return $copy
}

proc mend_leaf_slew {limit channel} {
    set sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set nets {}
    foreach pin [flop_clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew ne "" && $slew ne "INF" && $slew > $limit} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict set nets [$net getName] $net
        }
    }
    puts $channel [format "%-44s %5s %-20s %9s %-30s %9s" leaf_net flops master before_ps change after_ps]
    set split 0
    dict for {name net} $nets {
        set driver [net_driver $net]
        set pins [net_register_pins $net]
        set before [worst_pin_slew $pins]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts $channel [format "%-44s %5d %-20s %9.1f %-30s %9s" $name [llength $pins] - $before "no buffer drives it" -]
            continue
        }
        set original [string map {_ASAP7_75t_L {}} [[$driver getMaster] getName]]
        set copy [split_leaf $driver $net]
        incr split
        touch_net $net
        touch_net [[$copy findITerm Y] getNet]
        touch_net [[$driver findITerm A] getNet]
        set after [worst_pin_slew $pins]
        set change "split [llength [net_register_pins [[$copy findITerm Y] getNet]]]"
        set start [lsearch -exact $sizes [[$driver getMaster] getName]]
        if {$start >= 0} {
            foreach master [lrange $sizes [expr {$start + 1}] end] {
                if {$after <= $limit - 3.0} {
                    break
                }
                size_up $driver $master
                size_up $copy $master
                set after [worst_pin_slew $pins]
                set change "split, [string map {_ASAP7_75t_L {}} $master]"
            }
        }
        puts $channel [format "%-44s %5d %-20s %9.1f %-30s %9.1f" $name [llength $pins] $original $before $change $after]
    }
    puts "Clock ECO: $split leaves split for clock-pin slew over $limit ps"
}

# ----------------------------------------------------------------------------
# 2. Late leaves of port registers
# ----------------------------------------------------------------------------

# Whether a net hangs, through buffers alone, below the trunk's driver, so
# that it carries the ungated core_clk (scan_clk in shift)
proc ungated_tree_net {net} {
    if {[$net getName] eq "clock_trunk_drive_net"} {
        return 1
    }
    foreach above [nets_above $net 40] {
        if {[$above getName] eq "clock_trunk_drive_net"} {
            return 1
        }
    }
    return 0
}

# Ungated tree nets that drive at least one buffer, with their drivers'
# places, as {net x y}
proc feed_candidates {} {
    set block [ord::get_db_block]
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set feeds_buffer 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set feeds_buffer 1
                break
            }
        }
        if {!$feeds_buffer || ![ungated_tree_net $net]} {
            continue
        }
        lassign [inst_centre $driver] x y
        lappend candidates [list $net $x $y]
    }
    return $candidates
}

proc refeed_late_leaves {late target reach channel} {
    set aim [late_mean [top_register_pins]]
    set leaves {}
    foreach pin [all_port_register_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend leaves [$net getName] $pin
    }
    set block [ord::get_db_block]
    set candidates ""
    puts $channel [format "aim %.1f ps (mean late arrival at SS of the top's registers)" $aim]
    puts $channel [format "%-44s %5s %9s %-20s %-44s %9s" leaf_net ports late_ps master feed after_ps]
    set refed 0
    dict for {name pins} $leaves {
        set before [expr {[late_max $pins] - $aim}]
        if {$before <= $late} {
            continue
        }
        set net [$block findNet $name]
        set leaf [net_driver $net]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
            puts $channel [format "%-44s %5d %9.1f %-20s %-44s %9s" $name [llength $pins] $before - "no buffer drives it" -]
            continue
        }
        set input [$leaf findITerm A]
        if {![ungated_tree_net [$input getNet]]} {
            puts $channel [format "%-44s %5d %9.1f %-20s %-44s %9s" $name [llength $pins] $before - "gated" -]
            continue
        }
        set best [$input getNet]
        set best_error [expr {[late_max $pins] - $aim - $target}]
        set sized [expr {$best_error + $target}]
        # Feeds within reach, each tried in turn
        if {$best_error > $late - $target} {
            if {$candidates eq ""} {
                set candidates [feed_candidates]
            }
            lassign [inst_centre $leaf] x y
            set original $best
            # Each feed within reach is ranked by the arrival that it
            # foretells: its driver's output, 0.3 ps for every um to the
            # leaf, and the leaf's present delay to its latest port
            # register. The six nearest the target are timed.
            set below [expr {[late_max $pins] - [get_property [get_pins [$leaf getName]/A] arrival_max_rise]}]
            set ranked {}
            foreach candidate $candidates {
                lassign $candidate feed fx fy
                if {$feed eq $original || $feed eq $net} {
                    continue
                }
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$distance > $reach} {
                    continue
                }
                # The leaf's own output net is no feed, nor anything below it.
                if {[lsearch -exact [nets_above $feed 40] $net] >= 0} {
                    continue
                }
                set source [get_property [get_pins "[[net_driver $feed] getName]/Y"] arrival_max_rise]
                set foretold [expr {$source + 0.3 * $distance + $below - $aim - $target}]
                lappend ranked [list [expr {abs($foretold)}] $feed]
            }
            foreach entry [lrange [lsort -real -index 0 $ranked] 0 5] {
                set feed [lindex $entry 1]
                $input disconnect
                $input connect $feed
                set error [expr {[late_max $pins] - $aim - $target}]
                if {abs($error) < abs($best_error) && [late_min $pins] - $aim > -30.0} {
                    set best $feed
                    set best_error $error
                }
            }
            $input disconnect
            $input connect $best
            if {$best ne $original} {
                incr refed
                touch_net $original
                touch_net $best
            }
        }
        puts $channel [format "%-44s %5d %9.1f %-20s %-44s %9.1f" $name [llength $pins] $before \
                           [string map {_ASAP7_75t_L {}} [[$leaf getMaster] getName]] [$best getName] \
                           [expr {[late_max $pins] - $aim}]]
    }
    puts "Clock ECO: $refed late port leaves fed from another net"
}

# ----------------------------------------------------------------------------
# The stage
# ----------------------------------------------------------------------------

time_extracted
set summary [open $reports/7_clock_eco.rpt w]
clock_summary before $summary
report_scenes before $summary

global_route -start_incremental
set channel [open $reports/7_clock_eco_slew.rpt w]
mend_leaf_slew $clock_slew_limit $channel
close $channel
set channel [open $reports/7_clock_eco_ports.rpt w]
refeed_late_leaves $port_late $port_target $refeed_reach $channel
close $channel

# Every new or sized cell went into a free stretch of its row, so no other
# cell moves; the check below stops the stage if any overlap is left.
check_placement
clock_summary placed $summary
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Clock ECO: [llength $touched_nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/7_clock_eco_drc.rpt -verbose 1
reroute_markers $reports/7_clock_eco_drc.rpt 3

# The moved clocks shift the slack of the paths at their registers. Where a
# scene misses, one round repairs hold on the misses alone, with plain and
# delay cells, and setup, with the write lanes held as in the closing
# rounds, and routes the changed nets.
time_extracted
report_scenes routed $summary
set setup inf
set hold inf
foreach scene $timing_scenes {
    set setup [expr {min($setup, [scene_slack $scene max])}]
    set hold  [expr {min($hold,  [scene_slack $scene min])}]
}
if {$setup < 0.0 || $hold < 0.0} {
    puts [format "Clock ECO repair round: setup %.1f ps, hold %.1f ps" $setup $hold]
    hold_write_lanes 1
    global_route -start_incremental
    if {$hold < 0.0} {
        hold_repair 8 -hold_missed_only
    }
    if {$setup < 0.0} {
        repair_timing -setup
    }
    # The new hold cells drive wires that nothing has sized them for: on
    # trial t21c an HB1 put in front of noc_rdata[209] reached 406.9 ps of
    # slew at SS, and sign-off failed its electrical check on it.
    repair_design_test_nets
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/7_clock_eco_drc.rpt -verbose 1
    reroute_markers $reports/7_clock_eco_drc.rpt 3
    hold_write_lanes 0
    time_extracted
    report_scenes repaired $summary
}

# Slew and load on the routed wires, mended by larger drivers, which adds
# no wire, up to two rounds
proc design_rule_misses {} {
    free_test_nets {
        expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
    }
}
# A delay cell that drives a port has no larger drive: on t23 hold51515
# (HB1xp67), put after the port buffer of noc_rdata[250], drove the port at
# 321.6 ps of slew (limit 320). Where such a cell's input comes from a
# buffer that drives it alone, the two swap masters, so that the buffer
# drives the port and the delay stays on the path.
proc swap_port_delay_cells {} {
    set block [ord::get_db_block]
    tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -violators}
    set swapped 0
    foreach line [split $limits \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [$block findITerm $name]
        if {$pin eq "NULL" || ![$pin isOutputSignal]} {
            continue
        }
        set delay [$pin getInst]
        if {![string match HB* [[$delay getMaster] getName]] || [llength [[$pin getNet] getBTerms]] == 0} {
            continue
        }
        set input [$delay findITerm A]
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] ||
            [llength [[$input getNet] getITerms]] != 2 || [$driver isDoNotTouch] || [$delay isDoNotTouch]} {
            continue
        }
        set delay_master [$delay getMaster]
        set buffer_master [$driver getMaster]
        $delay swapMaster $buffer_master
        $driver swapMaster $delay_master
        # The masters differ in width: each cell goes into the free stretch
        # nearest its own place.
        foreach inst [list $delay $driver] {
            place_free $inst {*}[inst_centre $inst]
        }
        incr swapped
        puts "  [$driver getName] and [$delay getName]: masters swapped, [$buffer_master getName] now drives [[[$pin getNet] getBTerms] getName]"
    }
    puts "Delay cells at ports swapped with their buffers: $swapped"
    return $swapped
}

for {set round 1} {$round <= 2 && [design_rule_misses] > 0} {incr round} {
    puts "Clock ECO design rule round $round: [design_rule_misses] slew or load misses"
    hold_write_lanes 1
    global_route -start_incremental
    free_test_nets swap_port_delay_cells
    free_test_nets strengthen_violating_drivers
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/7_clock_eco_drc.rpt -verbose 1
    reroute_markers $reports/7_clock_eco_drc.rpt 3
    hold_write_lanes 0
    time_extracted
    report_scenes "rules $round" $summary
}

# Markers over the whole die, as the route fix stage checks them
source [file join [file dirname [info script]] route_common.tcl]
set route_stage 7_clock_eco
set markers [check_routes 1 {}]
for {set pass 2} {$markers > 0 && $pass <= 4} {incr pass} {
    set report $reports/7_clock_eco_check[expr {$pass - 1}].rpt
    set nets [marker_nets $report]
    puts "Clock ECO check pass $pass: $markers markers on [llength $nets] signal nets"
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/7_clock_eco_drc$pass.rpt -verbose 1
    set markers [check_routes $pass {}]
}
puts "CLOCK ECO: $markers markers left"

time_extracted
clock_summary final $summary
report_scenes final $summary
puts $summary "Route check markers left: $markers"
free_test_nets {
    report_check_types -max_slew -max_capacitance -violators > $reports/7_clock_eco_limits.rpt
}
close $summary
report_design_area
set misses [design_rule_misses]
if {$misses > 0} {
    error "the clock ECO leaves $misses slew or load misses (see $reports/7_clock_eco_limits.rpt)"
}
save_stage 7_clock_eco
