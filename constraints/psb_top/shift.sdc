# ------------------------------------------------------------------------------
# shift.sdc : psb_top scan shift mode constraints
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode: every clock multiplexer selects scan_clk and every scan flop
# takes its SI input. Both pins are static while the mode lasts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# scan_clk clocks every flop of both levels through the top's multiplexer
# and the core_clk trunk, which also feeds the partitions' scan_clk pins. The
# SoC and the PHY may keep core_clk and the PHY clocks running or stop them
# (Interface Specification, section 2.1). The multiplexers block them in this
# mode, so they clock no register and are not defined here, and no case
# analysis is set on them.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]

# Each forwarded clock pin carries scan_clk through its channel's dfi clock
# multiplexer. Nothing samples against them in this mode.
for {set channel 0} {$channel < 8} {incr channel} {
    create_generated_clock -name phy${channel}_scan_clk_fwd -source [get_ports scan_clk] \
        -divide_by 1 [get_ports phy${channel}_dfi_clk_fwd]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The staging SRAMs have a typical timing view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Tester interface (scan_clk)
# ------------------------------------------------------------------------------

# The tester drives and strobes every pin on scan_clk, with 3000 ps of the
# 10000 ps cycle on its side. The domain clock pins are left out, since the
# multiplexers block them in this mode, and so are the forwarded clocks.
set tester_inputs [all_inputs -no_clocks]
foreach name {core_clk phy*_dfi_clk phy*_rd_clk test_mode scan_en} {
    set tester_inputs [delete_from_list $tester_inputs [get_ports $name]]
}
set tester_outputs [delete_from_list [all_outputs] [get_ports phy*_dfi_clk_fwd]]

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 3000 $tester_inputs
set_input_delay  {*}$outside -min    0 $tester_inputs
set_output_delay {*}$outside -max 3000 $tester_outputs
set_output_delay {*}$outside -min    0 $tester_outputs

# ------------------------------------------------------------------------------
# PHY inputs in shift
# ------------------------------------------------------------------------------

# The PHY's read data, read valid and reset pins of each channel run straight
# to its partition, where they reach only the D inputs of scan flops: the read
# capture registers and the first stages of the reset synchronizers. In shift
# scan_en is 1 (case analysis above), every one of those flops loads its SI
# input, and no value on these pins is loaded, whatever the PHY or the tester
# does with them. Their hold checks against scan_clk, about 125 ps behind the
# top's mean arrival inside the partition, therefore guard no transfer: in
# run t10 they missed by up to 124 ps on 2,336 endpoints, and meeting them
# would take some 7,000 delay cells on the functional read path. Setup stays
# timed. The scan shift simulation of the top (make scan-psb_top) holds the
# claim: it drives these pins with new pseudo-random values at every scan_clk
# edge, and every chain must still shift exactly what scan_in gave it.
# Since nothing samples them, the pins are asynchronous inputs in this mode,
# and like every such input they keep a bound instead of the hold check: one
# scan_clk period from the pin, clock latency ignored, which is no looser
# than the setup check that the tester's 3000 ps leave them.
set shift_unloaded [get_ports {phy*_rdata[*] phy*_rvalid[*] phy*_dfi_rst_n phy*_rd_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $shift_unloaded
set_false_path -hold -from $shift_unloaded
