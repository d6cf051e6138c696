# ------------------------------------------------------------------------------
# test_nets.tcl : slew repair with the test ports' case analysis lifted
# ------------------------------------------------------------------------------

# Slew repair that sees the test ports' nets
# Sign-off judges slew on the nets of scan_en and test_mode in every mode,
# although each mode holds them at a constant, and the timer gives a constant
# net no slew: with plain repair_design, scan_en reached 373 scan flops with
# up to 500 ps at SS, against a limit of 320 (run t8). The case analysis on
# the two ports is lifted for the repair, and for the ECO's count of slew and
# load misses, and set again after it, with the values that the modes'
# constraints give them.
proc free_test_nets {script} {
    global timing_modes
    set ports  [get_ports {scan_en test_mode}]
    set values [dict create func 0 shift 1]
    foreach mode $timing_modes {
        if {[llength $timing_modes] > 1} {
            set_mode $mode
        }
        unset_case_analysis $ports
    }
    set result [uplevel 1 $script]
    # The first mode is set last, since later commands that name no scene
    # take the current mode's first one.
    foreach mode [lreverse $timing_modes] {
        if {[llength $timing_modes] > 1} {
            set_mode $mode
        }
        set_case_analysis [dict get $values $mode] $ports
    }
    return $result
}

proc repair_design_test_nets {args} {
    free_test_nets [list repair_design {*}$args]
}
