# ----------------------------------------------------------------------------
# place.tcl : channel partition placement and stage gate
# ----------------------------------------------------------------------------

set stage_input 3_pdn
source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports

# Routing layers
# The partition keeps M7 and above free for the top's wires and grid.
set_routing_layers -signal M2-M6 -clock M4-M6

# Global placement
global_placement -timing_driven -density 0.70

# Buffering and legalization
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement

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
