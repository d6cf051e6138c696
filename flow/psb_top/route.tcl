# ----------------------------------------------------------------------------
# route.tcl : top-level detailed routing and antenna check
# ----------------------------------------------------------------------------

set stage_input      6_groute
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7

# The router needs the guides of its own global route in this session.
global_route
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1

# The ASAP7 LEF has no antenna rules, so this finds nothing on this kit.
check_antennas -report_file $reports/7_route_antenna.rpt

save_stage 7_route
