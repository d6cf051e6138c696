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
# pins, where the top lands its stacked vias. The straps start 1.62 um from
# the die's corner, where the top's vias were placed, whatever the core's
# margin; the offset counts from the core's corner.
set core_box     [[ord::get_db_block] getCoreArea]
set dbu          [[ord::get_db_block] getDbUnitsPerMicron]
set core_x       [expr {[$core_box xMin] / double($dbu)}]
set core_y       [expr {[$core_box yMin] / double($dbu)}]
if {abs($core_x - $core_y) > 0.001} {
    error "core margins differ ($core_x, $core_y): the strap offset serves one"
}
set strap_offset [expr {1.62 - $core_x}]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.32 -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
