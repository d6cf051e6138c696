# ----------------------------------------------------------------------------
# final.tcl : top-level fill, final database, netlist and reports
# ----------------------------------------------------------------------------

set stage_input      7_eco
set timing_corners   {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports

# Row fill
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. A gap takes the implant of the cells beside it, so
# every threshold flavour has its own.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement

# Database before extraction, which drops the router's patches
save_stage 8_final
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach scene {func_SS func_FF} {
    report_clock_latency -scenes $scene > $reports/8_final_latency_$scene.rpt
    report_clock_skew -scenes $scene > $reports/8_final_skew_$scene.rpt
}
report_clock_slack $reports/8_final_clocks.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/8_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/8_final_hold.rpt
report_cell_usage > $reports/8_final_cells.rpt
report_design_area
foreach net {VDD VSS} {
    check_power_grid -net $net
}
