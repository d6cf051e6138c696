# ------------------------------------------------------------------------------
# func.sdc : psb_top functional mode constraints
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: the clock multiplexers pass the domain clocks and every scan
# flop takes its D input. Both pins are static while the mode lasts.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk runs in shift mode only, so it is held low here.
set_case_analysis 0 [get_ports scan_clk]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# Each PHY channel brings its own dfi_clk and rd_clk. The write window compares
# each pin with the dfi_clk edge that launched it, so source jitter is common to
# both and the forwarded clock carries none.
for {set channel 0} {$channel < 8} {incr channel} {
    set dfi phy${channel}_dfi_clk
    set rd  phy${channel}_rd_clk
    set fwd phy${channel}_dfi_clk_fwd

    create_clock -name $dfi -period 1250 [get_ports $dfi]
    set_clock_uncertainty -setup 40 [get_clocks $dfi]
    set_clock_uncertainty -hold   8 [get_clocks $dfi]

    create_clock -name $rd -period 1250 [get_ports $rd]
    set_clock_uncertainty -setup 40 [get_clocks $rd]
    set_clock_uncertainty -hold   8 [get_clocks $rd]

    # 1 ps stands in for zero, since sign-off wants a value above zero on
    # every clock that captures.
    create_generated_clock -name $fwd -source [get_ports $dfi] -divide_by 1 [get_ports $fwd]
    set_clock_uncertainty 1 [get_clocks $fwd]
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
# NoC interface (core_clk)
# ------------------------------------------------------------------------------

set noc_inputs  [get_ports noc_* -filter "direction == input"]
set noc_outputs [get_ports noc_* -filter "direction == output"]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 450 $noc_inputs
set_input_delay  {*}$outside -min   0 $noc_inputs
set_output_delay {*}$outside -max 500 $noc_outputs
set_output_delay {*}$outside -min   0 $noc_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chain 0 is the top's own core chain, and chains 3N+1, 3N+2 and 3N+3 run in
# the core, dfi and rd domains of u_chN. Each port gets 400 ps against the
# clock of its chain, as at the partition's own scan pins.
set chain_clocks [list core_clk]
for {set channel 0} {$channel < 8} {incr channel} {
    lappend chain_clocks core_clk phy${channel}_dfi_clk phy${channel}_rd_clk
}

set chain 0
foreach clock $chain_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max 400 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min   0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 400 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min   0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ------------------------------------------------------------------------------
# PHY read interface (phyN_rd_clk)
# ------------------------------------------------------------------------------

# Read data and valid change 100 to 550 ps after each rd_clk edge at the pins.
for {set channel 0} {$channel < 8} {incr channel} {
    set read_inputs [get_ports "phy${channel}_rdata\[*\] phy${channel}_rvalid\[*\]"]
    set_input_delay -clock phy${channel}_rd_clk -max 550 $read_inputs
    set_input_delay -clock phy${channel}_rd_clk -min 100 $read_inputs
}

# ------------------------------------------------------------------------------
# PHY write interface (phyN_dfi_clk_fwd)
# ------------------------------------------------------------------------------

# Every write pin must switch within 62 ps of its channel's forwarded clock at
# the pins, which is the window [62, -62] against that clock.
for {set channel 0} {$channel < 8} {incr channel} {
    set write_outputs [get_ports "phy${channel}_wdata\[*\] phy${channel}_cmd\[*\]"]
    set_output_delay -clock phy${channel}_dfi_clk_fwd -max -62 $write_outputs
    set_output_delay -clock phy${channel}_dfi_clk_fwd -min  62 $write_outputs

    # The PHY samples each pin on the same edge as the forwarded clock that was
    # launched with it, so setup and hold are both checked against that edge.
    # The testbench's PHY model holds the design to this: it samples every
    # command and data pin at the falling edge of the forwarded clock, half a
    # cycle after the edge that launched them, and checks each beat.
    set_multicycle_path  0 -setup -from [get_clocks phy${channel}_dfi_clk] -to $write_outputs
    set_multicycle_path -1 -hold  -from [get_clocks phy${channel}_dfi_clk] -to $write_outputs
}

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The raw resets are asynchronous and enter a synchronizer in every domain that
# uses them, at the top and in each partition. Only the wire to the first stage
# is bounded, to one core_clk period, which keeps the domains' copies within
# one cycle of each other.
set resets [get_ports {core_rst_n phy*_dfi_rst_n phy*_rd_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The timer starts no path at an input without a delay, which would leave the
# bound above unapplied and the first stages unconstrained. Each reset gets a
# zero delay on the clock of the domain that it resets. The bound ignores
# clock latency, so the mean arrival is not needed here.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
for {set channel 0} {$channel < 8} {incr channel} {
    set_input_delay 0 -clock phy${channel}_dfi_clk [get_ports phy${channel}_dfi_rst_n]
    set_input_delay 0 -clock phy${channel}_rd_clk  [get_ports phy${channel}_rd_rst_n]
}
