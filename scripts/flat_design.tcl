# ----------------------------------------------------------------------------
# flat_design.tcl : one level or the flat top, with parasitics
# ----------------------------------------------------------------------------

# The level comes from CHECK_LEVEL (psb_top or psb_channel) and the corner
# from CHECK_CORNER (SS or FF). At psb_top every partition instance reads the
# partition's own netlist and SPEF under its instance path, so the whole
# hierarchy is timed flat.

# Report lines go to the log and to the report named by CHECK_REPORT.
set report_file [open $::env(CHECK_REPORT) w]
proc say {text} {
    puts $text
    puts $::report_file $text
    flush $::report_file
}

proc need_file {path} {
    if {![file readable $path]} {
        error "missing file $path"
    }
    return $path
}

set level  [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "psb_top"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set channels {0 1 2 3 4 5 6 7}
if {$level ni {psb_top psb_channel} || $corner ni {SS FF}} {
    error "unknown level '$level' or corner '$corner'"
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
        regexp {^(\w+)_(\d+)(\..*)$} $group -> name date suffix
        read_liberty [need_file $lib_dir/asap7sc7p5t_${name}_${vt}_${corner}_nldm_$date$suffix]
    }
}

# The staging SRAM has a typical view only, which the constraints derate.
if {$level eq "psb_top"} {
    read_liberty [need_file $lib_dir/fakeram_256x64.lib]
}

# ----------------------------------------------------------------------------
# Netlists and constraints
# ----------------------------------------------------------------------------

read_verilog [need_file $::env(CHANNEL_NETLIST)]
if {$level eq "psb_top"} {
    read_verilog [need_file $::env(TOP_NETLIST)]
}
link_design $level

set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$level/func.sdc"}]
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]

# Partitions' clock multiplexers in the functional mode
# At the top each partition's scan_clk pin hangs on a clock gate of the
# core_clk trunk. With test_mode at 0 neither that gate nor the partition's
# multiplexers pass it, but the timer carries a clock through a gate and an
# AO22 whatever their other inputs hold, and a case value on the
# multiplexer's scan input did not stop it. core_clk then reached every dfi
# and rd flop and reached the core flops a second time through the scan
# tree (run t12: 81,997 flops under core_clk, 492 of them also under
# phy0_dfi_clk). The multiplexers' scan_clk arcs are disabled instead.
if {$level eq "psb_top" && [string match *func.sdc $sdc]} {
    set muxes [get_cells -hierarchical *_clk_mux.u_select]
    if {[llength $muxes] != 3 * [llength $channels] + 1} {
        error "found [llength $muxes] clock multiplexers, expected [expr {3 * [llength $channels] + 1}]"
    }
    foreach mux $muxes {
        if {[string match u_ch* [get_full_name $mux]]} {
            set_disable_timing $mux -from A2 -to Y
        }
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$level eq "psb_top"} {
    read_spef [need_file $::env(TOP_SPEF)]
    foreach channel $channels {
        read_spef -path u_ch$channel [need_file $::env(CHANNEL_SPEF)]
    }
} else {
    read_spef [need_file $::env(CHANNEL_SPEF)]
}

# A SPEF read under the wrong path leaves thousands of drivers bare, while a
# routed level leaves only the outputs that drive nothing (about 300 a
# partition).
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    error "report_parasitic_annotation gave no count"
}
set nets [llength [get_nets -hierarchical *]]
say [format "Parasitics: %d drivers without, %d nets" $bare $nets]
if {$bare > 0.05 * $nets} {
    error "parasitics missing on $bare drivers"
}
