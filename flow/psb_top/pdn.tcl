# ----------------------------------------------------------------------------
# pdn.tcl : top-level taps, power mesh and macro connections
# ----------------------------------------------------------------------------

set stage_input 2_scan
source [file join [file dirname [info script]] setup.tcl]

# Well taps
# Rows are cut 6 um clear of the macros' sides, which drops them from the
# channels between partitions and between SRAMs. The end caps would otherwise
# stand under the floorplan's keep-outs there.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 6.0 -halo_width_y 1.0

# Supply nets, SRAMs and partitions included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 and M6 straps where the band has rows, and an M7, M8
# and M9 mesh over the whole die whose M9 straps are the supply pins. The M7
# straps stand under the M9 straps, so that each layer meets the next at a
# strap crossing: stacked vias from M6 to M9 left M7 and M8 landing pads off
# the routing grid, where the router shorted M7 wires against them. The
# band's M6 straps at 8.64 um take about 9% of its M6 tracks, and the M7
# straps about 6% of M7, which the band height allows for. The cut pitches
# keep the V6 and V8 arrays at the spacing that the layout rules ask for, and
# the 1.6 um M8 and M9 straps of the two nets stand 1.0 um apart, the spacing
# of wide wires on those layers.
#
# The M9 straps stand every 10.8 um, twice as dense as M7 and M8, so that every
# SRAM, 16.7 um wide, has a VDD and a VSS strap of M9 right over it. At 21.6 um
# the four SRAMs that fell between two M9 pairs fed their 6.8 mW over M6 and
# M5 and dropped 5.09% (sign-off of run t10, against 1.5%); the twelve under
# a pair stayed near 1%. The extra straps meet only M8, and M9 carries no
# signal.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 21.6 -offset 5.928
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 10.8 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The partitions expose horizontal M6 straps, which the core grid's M7 straps
# cross.
define_pdn_grid -name partitions -macro -cells psb_channel -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# The SRAMs have horizontal M4 supply pins. M5 straps over them pick those up
# and meet the band's M6 straps. Each SRAM draws 4 mW on a small area, and with
# the core grid's M7 and M8 straps 21.6 um apart its current ran up to 11 um
# along the M6 straps: the SRAMs' pins dropped 2.36% (sign-off of run t8,
# against 1.5% for the top). M7 straps every 5.4 um and M8 straps every 7.2 um
# over the SRAMs bring the worst drop of that layout to 1.26%, now in the
# rows under the SRAM row (the same sign-off analysis repeated on the
# changed grid). They take about a fifth of the M7 tracks over the SRAMs,
# which carry only the NoC data pins' wires, and none of M6.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid srams -layer M7 -width 0.544 -spacing 0.480 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid srams -layer M8 -width 1.600 -spacing 1.000 -pitch 7.2 -offset 1.8
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid srams -layers {M7 M8}
add_pdn_connect -grid srams -layers {M8 M9} -cut_pitch 0.114

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 3_pdn
