# ----------------------------------------------------------------------------
# groute.tcl : channel partition global routing and repair on its wires
# ----------------------------------------------------------------------------

set stage_input      5_cts
set timing_corners   {SS FF}
set timing_modes     {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal M2-M6 -clock M4-M6

# Global routing
# No -allow_congestion: a route with overflow stops the stage here, before
# detailed routing is tried.
global_route -verbose -congestion_report_file $reports/6_groute_congestion.rpt
estimate_parasitics -global_routing

# Repair on routed wires
# The setup repair rebuffers the scan_en net, which the timer holds constant
# in both modes, so a slew repair that sees it follows. Without it, one of
# those buffers drove ten others at 340 ps at SS (run r10).
repair_timing -setup
hold_repair 5
repair_design_test_nets
detailed_placement
check_placement
global_route -verbose -congestion_report_file $reports/6_groute_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach scene {func_SS func_FF} {
    report_clock_latency -scenes $scene > $reports/6_groute_latency_$scene.rpt
}
report_clock_slack $reports/6_groute_clocks.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/6_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/6_groute_hold.rpt
report_design_area

save_stage 6_groute
