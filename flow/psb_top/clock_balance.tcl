# ----------------------------------------------------------------------------
# clock_balance.tcl : core_clk arrivals matched on the routed tree
# ----------------------------------------------------------------------------

# The tree stage matches the branches on estimated wires. Routed and
# extracted, they part again: on trial t16a the top's registers came 536 to
# 756 ps at SS, the NoC port registers, whose branch is mostly pads, some 85
# ps before the mean of 656 ps, while the partitions' flops (pin arrival and
# the centre of the partition's own tree) came 624 to 670 ps. This stage
# measures the routed tree on extracted wires and pads every leaf of the
# top's tree (each clock gate, the ungated registers of each local root, each
# partition pin) to one aim, moves the gates that come too late ahead of
# their feed's tree, and routes the changed nets again; two rounds. The
# router's extraction is used, since the stage changes only clock nets, whose
# delays both extractions give alike (the hold gap between them lies in the
# data paths' coupling). The SRAMs stay where the tree stage put them: the
# aim moves the registers to or after them.

set stage_input      7_route
set timing_corners   SS
set timing_modes     func
set clock_tree_built 1
set extract_with_router 1
set pad_refresh      {}
source [file join [file dirname [info script]] setup.tcl]
source $flow_common/clock.tcl
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] clock_match.tcl]
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7

lassign [clock_tree_window $partition_views/psb_channel_slow.lib core_clk] partition_early partition_late
set partition_centre [expr {($partition_early + $partition_late) / 2.0}]

# Top registers' clock pins on core_clk, outside the partitions
proc top_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
        set name [get_full_name $pin]
        if {![string match u_ch* $name] && ![string match *u_ram/clk $name]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Spread of the top's registers and of the partitions' flops (pin arrival
# plus the centre of the partition's own tree), in ps
proc arrival_summary {label} {
    global partition_centre
    set values {}
    foreach pin [top_register_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    set values [lsort -real $values]
    set partitions {}
    foreach pin [get_pins u_ch*/core_clk] {
        lappend partitions [expr {[get_property $pin arrival_max_rise] + $partition_centre}]
    }
    set partitions [lsort -real $partitions]
    set srams {}
    foreach pin [get_pins *u_ram/clk] {
        lappend srams [get_property $pin arrival_max_rise]
    }
    set srams [lsort -real $srams]
    set count [llength $values]
    set line [format "%-8s top registers %d: %.1f to %.1f ps, median %.1f; partition flops (centre) %.1f to %.1f ps; SRAM clock pins %.1f to %.1f ps" \
                  $label $count [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 2}]] \
                  [lindex $partitions 0] [lindex $partitions end] [lindex $srams 0] [lindex $srams end]]
    puts $line
    return $line
}

# Leaves of the tree: every clock gate below the feeds, the ungated
# registers of each local root and of the NoC port root, and each partition
# pin, as {kind root pins offset}
proc clock_leaves {partition_centre} {
    set block [ord::get_db_block]
    set leaves {}
    foreach feed_name {clock_gates_ports clock_gates_0 clock_gates_1 clock_gates_2 clock_gates_3
                       clock_gates_4 clock_gates_5 clock_gates_6 clock_gates_7} {
        set feed [$block findInst $feed_name]
        if {$feed eq "NULL"} {
            continue
        }
        foreach gate [feed_gates $feed] {
            lassign $gate inst pins
            lappend leaves [list gate $inst $pins 0.0 $feed]
        }
    }
    foreach name {clock_local_0 clock_local_1 clock_local_2 clock_local_3 clock_local_4
                  clock_local_5 clock_local_6 clock_local_7 clock_local_ports} {
        set root [$block findInst $name]
        lappend leaves [list local $root [tree_registers [[$root findITerm Y] getNet]] 0.0 ""]
    }
    for {set channel 0} {$channel < 8} {incr channel} {
        lappend leaves [list partition [$block findInst clock_pin_$channel] \
                            [list [get_pins u_ch$channel/core_clk]] $partition_centre ""]
    }
    return $leaves
}

# Each SRAM's clock pin is brought to 50 ps before the registers' aim, as
# the tree stage sets it. An early pin gets pads in front of its own clock
# buffer. A late one has its buffer fed from an earlier buffer on its own way
# from the trunk, the one whose arrival, with the delay that the routed wires
# now show from the present feed to the pin and 0.3 ps for every um of extra
# distance, comes nearest the aim, within 80 um of the buffer. On run t16 the
# leaves' pads moved the SRAM pins with the trees that feed them, to 626 to
# 809 ps against registers of 676 to 689 ps.
proc balance_srams {aim channel} {
    set block [ord::get_db_block]
    set moved 0
    set padded 0
    foreach sram [$block getInsts] {
        if {[[$sram getMaster] getName] ne "fakeram_256x64"} {
            continue
        }
        set pin [get_pins [$sram getName]/clk]
        set driver ""
        foreach iterm [[[$sram findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "no clock buffer drives [$sram getName]/clk"
        }
        set before [get_property $pin arrival_max_rise]
        set choice "-"
        set pads 0
        if {$before > $aim + 5.0} {
            lassign [inst_centre $driver] x y
            set feed [[[$driver findITerm A] getNet] getITerms]
            set current ""
            foreach iterm $feed {
                if {[$iterm isOutputSignal]} {
                    set current [$iterm getInst]
                }
            }
            lassign [inst_centre $current] cx cy
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            set local [expr {$before - [get_property [get_pins [$current getName]/Y] arrival_max_rise]}]
            set best ""
            set best_error [expr {$before - $aim}]
            set ancestor $current
            while {[string match BUF* [[$ancestor getMaster] getName]]} {
                set net [[$ancestor findITerm A] getNet]
                set up ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set up [$iterm getInst]
                    }
                }
                if {$up eq "" || ![string match BUF* [[$up getMaster] getName]]} {
                    break
                }
                set ancestor $up
                lassign [inst_centre $ancestor] ax ay
                set reach [expr {abs($ax - $x) + abs($ay - $y)}]
                if {$reach > 80.0} {
                    continue
                }
                set predicted [expr {[get_property [get_pins [$ancestor getName]/Y] arrival_max_rise] + $local
                                     + 0.3 * max(0.0, $reach - $distance)}]
                if {abs($predicted - $aim) < abs($best_error) - 5.0} {
                    set best $ancestor
                    set best_error [expr {$predicted - $aim}]
                }
            }
            if {$best ne ""} {
                [$driver findITerm A] disconnect
                [$driver findITerm A] connect [[$best findITerm Y] getNet]
                set choice [$best getName]
                incr moved
            }
        } elseif {$before < $aim - 5.0} {
            lassign [pad_branch $driver [expr {$aim - 2.0}] [list get_property $pin arrival_max_rise]] pads after
            incr padded $pads
        }
        puts $channel [format "%-56s %8.1f %-44s %4d" [$sram getName] $before $choice $pads]
    }
    puts "SRAM clocks: $moved fed earlier, $padded pads"
}

time_extracted
set summary [list [arrival_summary before]]

# The aim is the later of the latest centre of the partitions' flops and the
# arrival by which 95% of the top's registers are clocked, the leaves taken
# by their centres; it is fixed in the first round. A clock gate whose
# registers come more than 10 ps after it hangs on its feed's own tree of
# buffers, which is deep: where the gate stands within 50 um of the feed's
# buffer, its clock input moves to the net ahead of that buffer, if that
# makes it earlier, and it is padded from there like the others (trial t16a:
# the capture and link gates of hops 2 and 4, 266 registers each, came 713
# to 742 ps against partition flops of 624 to 670; moved from any distance,
# a far gate came 1,099 ps); gates move in the first round only. The first
# round pads to 8 ps short of the aim, since the timer sees a pad's wires
# only once routed (on run t16, padded to 5 ps short, the registers' median
# came 7 ps past the aim).
set leaf_report [open $reports/7_clock_leaves.rpt w]
set aim ""
for {set round 1} {$round <= 2} {incr round} {
    set pad_tag bal${round}_
    set leaves [clock_leaves $partition_centre]
    if {$aim eq ""} {
        set aim -inf
        set top_leaves {}
        set top_count 0
        foreach leaf $leaves {
            lassign $leaf kind root pins offset
            set mean [expr {[mean_arrival $pins] + $offset}]
            if {$kind eq "partition"} {
                set aim [expr {max($aim, $mean)}]
            } else {
                lappend top_leaves [list $mean [llength $pins]]
                incr top_count [llength $pins]
            }
        }
        set sum 0
        foreach leaf [lsort -real -index 0 $top_leaves] {
            incr sum [lindex $leaf 1]
            if {$sum >= 0.95 * $top_count} {
                set aim [expr {max($aim, [lindex $leaf 0])}]
                break
            }
        }
    }
    set short [expr {$round == 1 ? 8.0 : 2.0}]
    puts $leaf_report [format "Round %d: aim %.1f ps, padded to %.1f ps" $round $aim [expr {$aim - $short}]]
    puts $leaf_report [format "%-6s %-60s %6s %10s %6s %7s %10s" kind root pins before_ps moved pads after_ps]
    global_route -start_incremental
    set moved_count 0
    set pad_count 0
    foreach leaf $leaves {
        lassign $leaf kind root pins offset feed
        set centre "expr {\[mean_arrival [list $pins]\] + $offset}"
        set before [uplevel #0 $centre]
        set moved 0
        set near 0
        if {$kind eq "gate"} {
            lassign [inst_centre $root] x y
            lassign [inst_centre $feed] feed_x feed_y
            set near [expr {abs($x - $feed_x) + abs($y - $feed_y) <= 50.0}]
        }
        if {$round == 1 && $kind eq "gate" && $before > $aim + 10.0 && $near} {
            set input [$root findITerm CLK]
            set old_net [$input getNet]
            $input disconnect
            $input connect [[$feed findITerm A] getNet]
            if {[uplevel #0 $centre] < $before} {
                set moved 1
                incr moved_count
            } else {
                $input disconnect
                $input connect $old_net
            }
        }
        lassign [pad_branch $root [expr {$aim - $short + 3.0}] $centre] added after
        incr pad_count $added
        puts $leaf_report [format "%-6s %-60s %6d %10.1f %6d %7d %10.1f" $kind [$root getName] \
                               [llength $pins] $before $moved $added $after]
    }
    puts $leaf_report [format "SRAM clock pins, aim %.1f ps" [expr {$aim - 50.0}]]
    balance_srams [expr {$aim - 50.0}] $leaf_report
    flush $leaf_report
    puts "Round $round: $moved_count gates moved ahead of their feeds, $pad_count pads"

    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/7_clock_drc.rpt -verbose 1
    time_extracted
    lappend summary [arrival_summary "round $round"]
}
close $leaf_report

set channel [open $reports/7_clock_summary.rpt w]
puts $channel [join $summary \n]
close $channel
report_design_area

save_stage 7_clock
