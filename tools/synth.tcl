# ------------------------------------------------------------------------------
# synth.tcl : gatesyn script for psb_channel and psb_top
# ------------------------------------------------------------------------------
#
# gatesyn tools/synth.tcl TOP OUT THREADS RTL...

lassign $argv top out threads
set sources [lrange $argv 3 end]

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is the main flavour and comes first, so it also sets the units (ps, fF).
# SLVT may serve late paths, up to the specification's 35% of cells.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}

# The SRAM has a typical view only. It must come after the cells, since its
# Liberty is in ns and pF.
if {$top eq "psb_top"} {
    read_liberty $lib_dir/fakeram_256x64.lib
}

# Barred cells:
#   fractional drives, as in the platform's own list
#   scan flops, which the layout swaps in after the floorplan
#   flops without a scan twin (DFFHQx4 has Q, and no SDFH cell does), so that
#   every register maps to DFFHQN and keeps its polarity through the swap
#   latches, which have no scan twin either
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4* DFFLQx4* DFFASRHQN*
    DHLx* DLLx*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The top is synthesized with the hardened partition as a black box.
if {$top eq "psb_top"} {
    read_rtl -top $top -blackbox psb_channel $sources
} else {
    read_rtl -top $top $sources
}

# Registers keep their source names and polarity so that the scan swap, the
# equivalence check and the sign-off RTL check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells keep their unit's name (u_wr_out.*) for the floorplan's regions, while
# logic is still optimised across the unit borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff constraints/$top/func.sdc

# The write window is met by the forwarded clock branch that the layout builds
# and matches, which ideal clocks cannot show. These paths run from a flop
# straight to the pin, so they are cut here to keep dfi_clk from being relaxed.
set_false_path -to [get_ports -quiet {phy*_wdata[*] phy*_cmd[*]}]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -stages $out/stages

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

report_results              > $out/results.rpt
report_cell_usage -flat     > $out/cells.rpt
report_estimate             > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check           > $out/self_check.rpt

write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/synth.v

# Flavour share, counted on every cell of the netlist
set total 0
set slvt 0
foreach cell [get_cells *] {
    incr total
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr slvt
    }
}
set summary [open $out/summary.txt w]
puts $summary [format "%-12s %s" top $top]
puts $summary [format "%-12s %d" cells $total]
puts $summary [format "%-12s %d" slvt_cells $slvt]
puts $summary [format "%-12s %.1f" slvt_pct [expr {$total ? 100.0 * $slvt / $total : 0.0}]]
puts $summary [format "%-12s %s" wns_ps [worst_slack -max]]
close $summary
