# ----------------------------------------------------------------------------
# place.tcl : top-level placement, cut-line count and stage gate
# ----------------------------------------------------------------------------

set stage_input 3_pdn
source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports

# Routing layers
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement
# The strip under the partitions is kept for the PHY port buffers. Band cells
# that the placer spread into it reached the band again only over the
# partitions, on M7, and overflowed there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set strip_top [[[$block findInst u_ch0] getBBox] yMin]
set strip [create_blockage -region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                                         [expr {[$core xMax] / double($dbu)}] [expr {$strip_top / double($dbu)}]]]
# Routability-driven placement swells cells where the first routes crowd.
# Without it, the return entry registers and their repeaters packed the
# control fence's lower corners next to the half-tree stages, and the global
# route overflowed there by up to 400%.
global_placement -timing_driven -routability_driven -density 0.45
odb::dbBlockage_destroy $strip

# Scan chain by location
# The top's own flops form chain 0, all on core_clk. The reset synchronizer
# never ends the chain.
source $flow_common/scan.tcl
stitch_scan_chains {core} {u_clk_mux.u_select core} {u_rst_sync\.chain\\?\[} $results/scan_chains.txt

# Buffering, timing repair and legalization
# Every port gets a buffer of its own at the pin, which sign-off asks of a
# port that meets logic. The output buffers of the PHY ports stand in the
# strip under their partition, beside the input buffers; without them 2,636
# outputs, most driven straight from partition pins, failed that check (run
# t8). Each write lane and its forwarded clock get the same buffer, so the
# write window keeps its balance.
buffer_ports -inputs -outputs
estimate_parasitics -placement
# The margin covers the routed wires of scan_en and test_mode, which later
# repairs see only on extracted parasitics.
repair_design_test_nets -slew_margin 20
detailed_placement
estimate_parasitics -placement

# The gated scan clock nets to the partitions belong to the trunk stage,
# which moves each gate to its partition's pin. The setup repair put a
# buffer on one of them (run t17), and the trunk stage then found no gate.
set scan_clock_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "psb_channel"} {
        lappend scan_clock_nets [[$inst findITerm scan_clk] getNet]
    }
}
foreach net $scan_clock_nets {
    $net setDoNotTouch 1
}
repair_timing -setup
foreach net $scan_clock_nets {
    $net setDoNotTouch 0
}
detailed_placement
improve_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Cut-line track count
# ----------------------------------------------------------------------------

# Every signal net whose pins lie on both sides of a vertical cut inside the
# SRAM span crosses it in the north band. The worst cut is held against the
# band's horizontal tracks, with the track densities of the floorplan.
set span_low  1e9
set span_high -1e9
set sram_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set box [$inst getBBox]
        set span_low    [expr {min($span_low, [$box xMin] / double($dbu))}]
        set span_high   [expr {max($span_high, [$box xMax] / double($dbu))}]
        set sram_height [expr {[$box getDY] / double($dbu)}]
    }
}
set partition_top [expr {[[[$block findInst u_ch0] getBBox] yMax] / double($dbu)}]
set core_top      [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set band_height   [expr {$core_top - $partition_top}]

set cuts [expr {int(floor($span_high - $span_low))}]
for {set cut 0} {$cut <= $cuts} {incr cut} {
    set crossing($cut) 0
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set low  1e9
    set high -1e9
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set low  [expr {min($low, $center)}]
        set high [expr {max($high, $center)}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set low  [expr {min($low, $center)}]
        set high [expr {max($high, $center)}]
    }
    set first [expr {int(ceil($low - $span_low))}]
    set last  [expr {int(floor($high - $span_low))}]
    for {set cut [expr {max($first, 0)}]} {$cut <= min($last, $cuts)} {incr cut} {
        incr crossing($cut)
    }
}
set worst_cut 0
for {set cut 0} {$cut <= $cuts} {incr cut} {
    if {$crossing($cut) > $crossing($worst_cut)} {
        set worst_cut $cut
    }
}
set tracks_sram 14.2
set tracks_open [expr {14.2 + 20.8 + 13.9}]
set sram_halo   1.0
set capacity [expr {$sram_height * $tracks_sram + ($band_height - $sram_height - 2 * $sram_halo) * $tracks_open}]
set channel [open $reports/4_place_cuts.rpt w]
puts $channel [format "band_height_um %.2f" $band_height]
puts $channel [format "worst_cut_x_um %.1f" [expr {$span_low + $worst_cut}]]
puts $channel [format "worst_cut_wires %d" $crossing($worst_cut)]
puts $channel [format "cut_tracks %.0f" $capacity]
puts $channel [format "cut_use_pct %.1f" [expr {100.0 * $crossing($worst_cut) / $capacity}]]
for {set cut 0} {$cut <= $cuts} {incr cut 10} {
    puts $channel [format "cut %7.1f %5d" [expr {$span_low + $cut}] $crossing($cut)]
}
close $channel

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_clock_slack $reports/4_place_clocks.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_cell_usage > $reports/4_place_cells.rpt
check_routability -report_file $reports/4_place_congestion.rpt

save_stage 4_place
write_verilog $results/4_place.v

# Checks that fail the stage
check_stage_gate $reports/4_place_checks.rpt
