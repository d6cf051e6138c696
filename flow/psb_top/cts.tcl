# ----------------------------------------------------------------------------
# cts.tcl : SRAM clocks, tree arrival matching and repair
# ----------------------------------------------------------------------------

set stage_input    5_1_trunk
set timing_corners {SS FF}
set timing_modes   {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_common/clock.tcl
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_match.tcl]

# ----------------------------------------------------------------------------
# Arrival matching
# ----------------------------------------------------------------------------

# The partition's own tree is given by its timing view, and the top's
# registers are aimed at the centre of that window.
lassign [clock_tree_window $partition_views/psb_channel_slow.lib core_clk] partition_early partition_late
set partition_centre [expr {($partition_early + $partition_late) / 2.0}]

# The gates under one feed are matched first. Each gate's tree is built
# alone, so a gate of a few registers clocked them up to 80 ps before a gate
# of hundreds (run t15, 18 to 103 ps below the feed at the tree stage). The
# clock input of every gate is padded until the centre of its registers
# meets the latest gate's of the same feed.
set channel [open $reports/5_cts_gates.rpt w]
puts $channel [format "%-58s %6s %10s %7s %10s" gate pins before_ps pads after_ps]
match_feed_gates $channel
close $channel
detailed_placement
estimate_parasitics -placement

# Every local tree, every feed of clock gates and every partition pin is
# then delayed, by buffers in front of it (pad_branch), until the centre of
# its registers meets the aim.
set branches [clock_branches $partition_centre]

# The aim is the centre of the partitions' flops. A local tree that ends
# later than that from its tap is fed from an earlier point of the trunk
# instead: the latest of the root's, the first and the second branch points'
# outputs that brings it to the aim or before, and then padded to the aim.
# The deep gated trees under the SRAM row would otherwise set the aim some
# 60 ps later for every flop of both levels.
set aim -inf
dict for {name branch} $branches {
    lassign $branch root pins offset
    if {[string match partition_* $name]} {
        set aim [expr {max($aim, [mean_arrival $pins] + $offset)}]
    }
}
set trunk_nets {}
foreach name {clock_trunk_l2_0 clock_trunk_l2_1 clock_trunk_l2_2 clock_trunk_l2_3
              clock_trunk_l1_0 clock_trunk_l1_1 clock_trunk_root clock_trunk_drive} {
    lappend trunk_nets [[[$block findInst $name] findITerm Y] getNet]
}
set moved {}
dict for {name branch} $branches {
    lassign $branch root pins offset
    if {[string match partition_* $name] || [mean_arrival $pins] + $offset <= $aim} {
        continue
    }
    set tap_net [[$root findITerm A] getNet]
    set best ""
    set best_mean inf
    foreach net $trunk_nets {
        [$root findITerm A] disconnect
        [$root findITerm A] connect $net
        estimate_parasitics -placement
        set mean [expr {[mean_arrival $pins] + $offset}]
        if {$mean <= $aim + 3.0} {
            set best $net
            set best_mean $mean
            break
        }
        if {$mean < $best_mean} {
            set best $net
            set best_mean $mean
        }
    }
    [$root findITerm A] disconnect
    [$root findITerm A] connect $best
    estimate_parasitics -placement
    lappend moved "$name from [$tap_net getName] to [$best getName]"
}
dict for {name branch} $branches {
    lassign $branch root pins offset
    set aim [expr {max($aim, [mean_arrival $pins] + $offset)}]
}
puts [format "Arrival aim %.1f ps; partition tree %.1f to %.1f ps" $aim $partition_early $partition_late]
foreach line $moved {
    puts "Fed earlier: $line"
}

set channel [open $reports/5_cts_branches.rpt w]
puts $channel [format "%-14s %6s %10s %7s %10s  %s" branch pins before_ps pads after_ps source]
dict for {name branch} $branches {
    lassign $branch root pins offset
    set before [expr {[mean_arrival $pins] + $offset}]
    lassign [pad_branch $root $aim "expr {\[mean_arrival [list $pins]\] + $offset}"] added after
    set source [[[$root findITerm A] getNet] getName]
    puts $channel [format "%-14s %6d %10.1f %7d %10.1f  %s" $name [llength $pins] $before $added $after $source]
}
close $channel
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own below its clock pin. It is fed from the
# buffer of the register trees whose output arrives about one buffer and
# wire (50 ps) before the median register, with a penalty for distance, so
# that the SRAM is clocked with the flops that read and write it. The SRAMs
# join after the arrival matching: joined before it, as up to run t15, they
# hung on buffers whose arrival the pads then moved, and their clock pins
# came 95 ps after the registers' mean at the tree stage and 180 ps after it
# once routed (t15: 645 and 753 ps at SS).
set root_net [[[$block findInst clock_trunk_root] findITerm A] getNet]
set channel [open $results/sram_clock_pins.txt]
set srams [split [string trim [read $channel]] \n]
close $channel
if {[llength $srams] != 16} {
    error "expected 16 SRAM clock pins from the trunk stage, found [llength $srams]"
}

set arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ![string match u_ch* [get_full_name $pin]]} {
        lappend arrivals $arrival
    }
}
set arrivals [lsort -real $arrivals]
set target [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - 50.0}]
puts [format "SRAM clocks: median register arrival %.1f ps" [expr {$target + 50.0}]]

set buffers [tree_buffers $root_net]
foreach name $srams {
    set sram [$block findInst $name]
    set pin_box [[$sram findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

    set best ""
    set best_cost inf
    foreach buffer $buffers {
        lassign [inst_centre $buffer] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best $buffer
            set best_cost $cost
        }
    }
    set source [[$best findITerm Y] getNet]

    set buffer_name [string map {. _ \\ {} [ _ ] _} $name]_clk
    set buffer [clock_buffer $buffer_name BUFx4f_ASAP7_75t_L $pin_x \
                    [expr {[[$sram getBBox] yMin] / double($dbu) - 2.0}] $source]
    [$sram findITerm clk] connect [[$buffer findITerm Y] getNet]
}
detailed_placement
estimate_parasitics -placement

# Port budgets now count from the mean clock arrival of the built trees.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold waits for the routed wires of the next stage. Repaired here, on the
# placement estimate, the NoC write data paths took up to 600 ps of delay
# cells for gated port registers that the estimate put 140 to 300 ps later
# than the routed tree did, and then missed setup by up to 88 ps.
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Insertion at the partition pins and SRAM clock pins, latest over both corners
set channel [open $reports/5_cts_insertion.rpt w]
puts $channel [format "%-16s %8s %8s" pins early_ps late_ps]
foreach {label pattern} {partition_pins u_ch*/core_clk sram_pins *u_ram/clk} {
    set early inf
    set late -inf
    foreach pin [get_pins $pattern] {
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        set late  [expr {max($late,  [get_property $pin arrival_max_rise])}]
    }
    puts $channel [format "%-16s %8.1f %8.1f" $label $early $late]
}
close $channel
foreach scene {func_SS func_FF} {
    report_clock_latency -scenes $scene > $reports/5_cts_latency_$scene.rpt
    report_clock_skew -scenes $scene > $reports/5_cts_skew_$scene.rpt
}
report_clock_slack $reports/5_cts_clocks.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/5_cts_hold.rpt
report_cell_usage > $reports/5_cts_cells.rpt
report_design_area

save_stage 5_cts
