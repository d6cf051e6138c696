# ----------------------------------------------------------------------------
# pdn.tcl : channel partition taps and power grid
# ----------------------------------------------------------------------------

set stage_input 2_scan
source [file join [file dirname [info script]] setup.tcl]

# Well taps
# A 25 um checkerboard keeps every cell within sign-off's 30 um of a tap.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# M1 and M2 rails follow the rows. M5 and M6 straps at 4.32 um (16 rows) carry
# the current across the block, and the M6 straps become the block's supply
# pins, where the top lands its stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
