# ----------------------------------------------------------------------------
# corners.tcl : Liberty by corner, derates and cell choices
# ----------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM

# Library lists
foreach corner {SS TT FF} {
    set libs($corner) {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_${vt}_${corner}_nldm_211120.lib.gz
                       INVBUF_${vt}_${corner}_nldm_220122.lib.gz
                       OA_${vt}_${corner}_nldm_211120.lib.gz
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
                       SEQ_${vt}_${corner}_nldm_220123.lib} {
            lappend libs($corner) $lib_dir/asap7sc7p5t_[subst $group]
        }
    }
}

# Timing runs at SS (0.63 V, 100 C) unless a stage names other corners.
# Stages that repair hold also load FF.
if {![info exists timing_corners]} {
    set timing_corners SS
}
foreach corner $timing_corners {
    foreach lib $libs($corner) {
        read_liberty $lib
    }
}

# One scene for each mode and corner, named MODE_CORNER, once the modes'
# constraints are read
proc define_scenes {modes} {
    global timing_corners libs timing_scenes
    set timing_scenes {}
    if {[llength $modes] == 1 && [llength $timing_corners] == 1} {
        return
    }
    foreach mode $modes {
        foreach corner $timing_corners {
            set mode_args [expr {[llength $modes] > 1 ? [list -mode $mode] : {}}]
            define_scene ${mode}_$corner {*}$mode_args -liberty $libs($corner)
            lappend timing_scenes ${mode}_$corner
        }
    }
}

# Cells kept out of repair
# DFFHQx4 has no scan twin, and the thin xp cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* *DC_ASAP7*}

# Hold repair with the delay cells
# The input ports carry no minimum delay against the mean clock arrival, so
# several hundred inputs each need tens of ps. The HB delay cells give that in
# one cell where plain buffers take three, and they are freed for hold repair
# alone. Further options go to the repair call.
proc hold_repair {margin args} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $delay_cells
}
