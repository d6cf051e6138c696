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

# Scan chains by location
# One chain per clock domain, so that every chain shifts on one tree and needs
# no lockup latch. The order file feeds the scan shift simulation.
source $flow_common/scan.tcl
set clock_muxes {
    u_core_clk_mux.u_select core
    u_dfi_clk_mux.u_select  dfi
    u_rd_clk_mux.u_select   rd
}
set synchronizers {\.stage\\?\[[0-9]+\\?\]|_reset_[a-z]+\.chain\\?\[}
stitch_scan_chains {core dfi rd} $clock_muxes $synchronizers $results/scan_chains.txt

# Buffering and legalization
# Every input gets a buffer of its own at the pin, which sign-off asks of a
# port that meets logic. Outputs already leave through buffers or inverters.
buffer_ports -inputs
estimate_parasitics -placement
repair_design_test_nets -slew_margin 20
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
