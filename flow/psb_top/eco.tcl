# ----------------------------------------------------------------------------
# eco.tcl : top-level timing repair on the routed database
# ----------------------------------------------------------------------------

set stage_input      7_route
set timing_corners   {SS FF}
set timing_modes     {func shift}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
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
set extraction [list -ext_model_file $platform_dir/rcx_patterns.rules]
extract_parasitics {*}$extraction -for_timing
global_route -start_incremental
repair_design_test_nets
hold_repair 8
repair_timing -setup
# Setup misses that the repair leaves are mended by sizing their slowest
# stages, up to 10 ps of slack, as long as the worst hold slack stays at
# least what it is before the sizing. The timer's own call gives that slack
# in seconds, the unit in which the procedure compares it.
source [file join [file dirname [info script]] upsize.tcl]
upsize_failing_paths [sta::worst_slack_cmd min] 500 10.0
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics {*}$extraction -for_timing
report_clock_slack $reports/7_eco_clocks.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/7_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/7_eco_hold.rpt
report_design_area

save_stage 7_eco
