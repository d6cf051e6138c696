# ----------------------------------------------------------------------------
# corners.tcl : Liberty by corner, derates and cell choices
# ----------------------------------------------------------------------------

set lib_dir $platform_dir/lib/NLDM

# Library lists
foreach corner {SS FF} {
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

# Timing runs at SS (0.63 V, 100 C) unless a stage names another corner
if {![info exists timing_corner]} {
    set timing_corner SS
}
foreach lib $libs($timing_corner) {
    read_liberty $lib
}

# Cells kept out of repair
# DFFHQx4 has no scan twin, and the thin xp cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* *DC_ASAP7*}
