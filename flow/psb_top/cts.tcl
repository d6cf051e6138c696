# ----------------------------------------------------------------------------
# cts.tcl : core_clk trunk and trees, SRAM clocks, repair
# ----------------------------------------------------------------------------

set stage_input    4_place
set timing_corners {SS FF}
set timing_modes   {func shift}
source [file join [file dirname [info script]] setup.tcl]
source $flow_common/clock.tcl
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on one macro tree with the partitions
# and clock them well before the flops that read them. Their clock pins are
# taken off before the trees and hung on the register tree after.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [$pin getNet]]
        $pin disconnect
    }
}
puts "SRAM clock pins taken off: [llength $srams]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# One trunk from the north-centre port feeds the eight partition pins and the
# top's clock multiplexer. The partitions' models carry their own insertion
# (about 180 ps at SS), which the builder counts, so the partition pins are
# reached that much before the top's flops. The skew limit of 72 ps is the
# one the builder asks for (CTS-0911): at 40 ps its reserve for routing took
# the whole limit, and the top's register arrivals at global route spread
# over 287 ps, against 161 ps at 72 (run t8).
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 72

# ----------------------------------------------------------------------------
# SRAM clocks on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own below its clock pin. It is fed from the
# buffer of its own register tree whose output arrives about one buffer and
# wire (50 ps) before the median register, with a penalty for distance, so
# that the SRAM is clocked with the flops that read and write it.
proc tree_buffers {net} {
    set buffers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $buffers
}

estimate_parasitics -placement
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

set dbu [$block getDbUnitsPerMicron]
foreach entry $srams {
    lassign $entry sram root
    set pin_box [[$sram findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

    set best ""
    set best_cost inf
    foreach buffer [tree_buffers $root] {
        lassign [inst_centre $buffer] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
        set cost [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$cost < $best_cost} {
            set best $buffer
            set best_cost $cost
        }
    }
    set source [expr {$best eq "" ? $root : [[$best findITerm Y] getNet]}]

    set name [string map {. _ \\ {} [ _ ] _} [$sram getName]]_clk
    set buffer [clock_buffer $name BUFx4f_ASAP7_75t_L $pin_x \
                    [expr {[[$sram getBBox] yMin] / double($dbu) - 2.0}] $source]
    [$sram findITerm clk] connect [[$buffer findITerm Y] getNet]
}
detailed_placement

# Port budgets now count from the mean clock arrival of the built trees.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup
hold_repair 5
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
