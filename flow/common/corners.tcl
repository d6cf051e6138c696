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
# alone.
#
# A delay cell that repair leaves beside the driver drives the whole wire to
# its load, and such cells broke slew (up to 731 ps) and load limits at
# sign-off (run t9). Every hold cell whose output reaches a load pin more
# than hold_reach um away is therefore put again at each of its loads, with
# the same cell, and a chain of them moves to the load over the next passes.
# A cell at its load adds less delay than one that drove the wire, so repair
# runs again, on the ends that miss the margin alone: each full call pads
# ends that meet it narrowly once more, which doubled the hold cells in a
# trial at global route. Further options go to the first call.
set hold_reach 15.0

proc hold_repair {margin args} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $delay_cells
}

# The same on the routed design, with the hold cells then put at their loads.
# Moving the 12,000 cells of the tree and routing stages one by one took
# longer than the stages, so only the ECO does it.
proc hold_repair_at_loads {margin args} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin {*}$args
    for {set round 1} {$round <= 3} {incr round} {
        set moved 0
        for {set pass 1} {$pass <= 10} {incr pass} {
            set count [hold_cells_to_loads]
            if {$count == 0} {
                break
            }
            incr moved $count
        }
        puts "Hold round $round: $moved hold cells put again at their loads"
        if {$moved == 0} {
            break
        }
        repair_timing -hold -hold_margin $margin -hold_missed_only
    }
    set_dont_use $delay_cells
}

# Centre of a pin or port in um
proc pin_location {object} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc hold_cells_to_loads {} {
    global hold_reach
    set block [ord::get_db_block]
    set moves {}
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
            continue
        }
        lassign [pin_location [$inst findITerm Y]] x y
        set loads {}
        set far 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [pin_location $iterm] load_x load_y
            lappend loads [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $load_x $load_y]
            if {abs($load_x - $x) + abs($load_y - $y) > $hold_reach} {
                set far 1
            }
        }
        if {$far} {
            lappend moves [list [$inst getName] [[$inst getMaster] getName] $loads]
        }
    }
    foreach move $moves {
        lassign $move name master loads
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
            error "hold cell $name not found"
        }
        remove_buffers $cell
        foreach load $loads {
            lassign $load pin load_x load_y
            insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] \
                -load_pins [get_pins $pin] -location [list $load_x $load_y] \
                -buffer_name hold_load -net_name hold_load
        }
    }
    return [llength $moves]
}
