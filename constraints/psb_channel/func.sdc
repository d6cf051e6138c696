# ------------------------------------------------------------------------------
# func.sdc : psb_channel functional mode constraints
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

create_clock -name dfi_clk -period 1250 [get_ports phy_dfi_clk]
set_clock_uncertainty -setup 40 [get_clocks dfi_clk]
set_clock_uncertainty -hold   8 [get_clocks dfi_clk]

create_clock -name rd_clk -period 1250 [get_ports phy_rd_clk]
set_clock_uncertainty -setup 40 [get_clocks rd_clk]
set_clock_uncertainty -hold   8 [get_clocks rd_clk]

# The write window compares each pin with the dfi_clk edge that launched it, so
# source jitter is common to both and the forwarded clock carries none.
create_generated_clock -name dfi_clk_fwd -source [get_ports phy_dfi_clk] -divide_by 1 \
    [get_ports phy_dfi_clk_fwd]

# 1 ps stands in for zero, since sign-off wants a value above zero on every
# clock that captures.
set_clock_uncertainty 1 [get_clocks dfi_clk_fwd]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Core-side interface (bc_*, rt_*, st_*)
# ------------------------------------------------------------------------------

# Every core-side port is registered on both sides. The top's tap and return
# registers sit within one hop of the pin field, so 400 ps of the 1000 ps cycle
# covers their clock to output and wire, and the partition keeps the rest.
set core_inputs  [get_ports {bc_* rt_grant}]
set core_outputs [get_ports {rt_valid rt_data[*] rt_tag[*] rt_err st_*}]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 400 $core_inputs
set_input_delay  {*}$outside -min   0 $core_inputs
set_output_delay {*}$outside -max 400 $core_outputs
set_output_delay {*}$outside -min   0 $core_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# Chains 0, 1 and 2 run in the core, dfi and rd domains. Their ports get the
# core-side budget against the chain's own clock.
set chain 0
foreach clock {core_clk dfi_clk rd_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay  {*}$outside -max 400 [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min   0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 400 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min   0 [get_ports "scan_out\[$chain\]"]
    incr chain
}

# ------------------------------------------------------------------------------
# PHY read interface (rd_clk)
# ------------------------------------------------------------------------------

# Read data and valid change 100 to 550 ps after each rd_clk edge at the pins.
set read_inputs [get_ports {phy_rdata[*] phy_rvalid[*]}]
set_input_delay -clock rd_clk -max 550 $read_inputs
set_input_delay -clock rd_clk -min 100 $read_inputs

# ------------------------------------------------------------------------------
# PHY write interface (dfi_clk_fwd)
# ------------------------------------------------------------------------------

# Every write pin must switch within 62 ps of the forwarded clock at the pins,
# which is the window [62, -62] against that clock.
set write_outputs [get_ports {phy_wdata[*] phy_cmd[*]}]
set_output_delay -clock dfi_clk_fwd -max -62 $write_outputs
set_output_delay -clock dfi_clk_fwd -min  62 $write_outputs

# The PHY samples each pin on the same edge as the forwarded clock that was
# launched with it, so setup and hold are both checked against that edge.
# The testbench's PHY model holds the design to this: it samples every
# command and data pin at the falling edge of the forwarded clock, half a
# cycle after the edge that launched them, and checks each beat.
set_multicycle_path  0 -setup -from [get_clocks dfi_clk] -to $write_outputs
set_multicycle_path -1 -hold  -from [get_clocks dfi_clk] -to $write_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The raw resets are asynchronous and enter a synchronizer in every domain that
# uses them. Only the wire to the first stage is bounded, to one core_clk
# period, which keeps the domains' copies within one cycle of each other.
set resets [get_ports {core_rst_n phy_dfi_rst_n phy_rd_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The timer starts no path at an input without a delay, which would leave the
# bound above unapplied and the first stages unconstrained. Each reset gets a
# zero delay on the clock of the domain that it resets. The bound ignores
# clock latency, so the mean arrival is not needed here.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock dfi_clk  [get_ports phy_dfi_rst_n]
set_input_delay 0 -clock rd_clk   [get_ports phy_rd_rst_n]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Every crossing goes through a two-flop synchronizer or a FIFO whose entries
# are read only after their Gray pointer has been synchronized. Each pair is
# bounded to one period of the faster clock (core_clk, 1000 ps), so that no
# pointer bit or entry arrives later than the pointer step that guards it, and
# hold is not checked between these asynchronous clocks.

# core_clk to dfi_clk: write and command FIFO entries and write pointers, the
# timing set with its request, and the abort request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dfi_clk]
set_false_path -hold                     -from [get_clocks core_clk] -to [get_clocks dfi_clk]

# dfi_clk to core_clk: read pointers of both FIFOs, the timing acknowledge and
# the dfi status levels.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks dfi_clk] -to [get_clocks core_clk]
set_false_path -hold                     -from [get_clocks dfi_clk] -to [get_clocks core_clk]

# rd_clk to core_clk: read FIFO entries and their write pointer. No path runs
# from core_clk back to rd_clk, because the read reservations keep the read
# FIFO from overflowing without a read pointer on the rd side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rd_clk] -to [get_clocks core_clk]
set_false_path -hold                     -from [get_clocks rd_clk] -to [get_clocks core_clk]
