# ----------------------------------------------------------------------------
# upsize.tcl : sizing of the slowest stages on the routed top's failing paths
# ----------------------------------------------------------------------------

# repair_timing on the routed top left 13 endpoints up to 56 ps short and
# changed no cell, taking back every step. Their paths run through weak
# repeaters that drive long wires (an INVx3 with 173 ps of output slew, an
# INVx1 taking 104 ps), and three of those, made larger by hand, turned the
# worst path from -55.8 to +25.6 ps with hold unchanged (trial on run t9's
# routed database).
# This procedure does that for each failing endpoint: it takes the stage
# with the largest delay on the worst path, tries the larger drives of the
# same cell and threshold, keeps the one that gives the endpoint the most
# slack if the design's worst hold slack (sta::worst_slack_cmd, in seconds)
# stays at or above the floor that the caller gives in that unit, and
# goes on until the endpoint has the target slack or no stage gains. The
# target covers the change that detailed routing makes afterwards: at a
# target of 0, two endpoints that met it missed by up to 3.5 ps once routed.

# Whether the flow keeps a library cell out of repair
proc kept_out {name} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Larger drives of the same function and threshold, as library cell names
proc larger_drives {cell} {
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_([A-Z]+)$} $cell \
              -> base whole fraction fast vt]} {
        return {}
    }
    set drive [expr {$whole + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
    set larger {}
    foreach lib_cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
        set name [get_name $lib_cell]
        if {![regexp {^([A-Za-z0-9]+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_([A-Z]+)$} $name \
                  -> other_base other_whole other_fraction other_fast other_vt]} {
            continue
        }
        if {$other_base ne $base || $other_vt ne $vt} {
            continue
        }
        set other [expr {$other_whole + ($other_fraction eq "" ? 0.0 : "0.[string range $other_fraction 1 end]")}]
        if {$other > $drive && [lsearch -exact $larger $name] < 0 && ![kept_out $name]} {
            lappend larger $name
        }
    }
    return $larger
}

# Worst setup slack at one endpoint pin, over all scenes
proc endpoint_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay max -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return inf
    }
    return [get_property [lindex $paths 0] slack]
}

# Stages of the worst path to an endpoint: driving instance and its delay,
# slowest first, for cells that the procedure may size
proc slow_stages {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max -endpoint_path_count 1] 0]
    set stages {}
    set previous ""
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
            set inst [get_cells -of_objects $point_pin]
            if {![get_property $inst is_sequential] && ![get_property $inst is_hierarchical]} {
                lappend stages [list [get_full_name $inst] [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $stages]
}

proc upsize_failing_paths {hold_margin max_endpoints setup_target} {
    set sized 0
    set paths [find_timing_paths -path_delay max -group_path_count $max_endpoints \
                   -endpoint_path_count 1 -slack_max $setup_target]
    puts "Upsizing: [llength $paths] endpoints under $setup_target ps of setup slack"
    # Path objects go stale once a cell is swapped, so the endpoints are
    # kept by name.
    set endpoints [lmap path $paths {get_full_name [get_property $path endpoint]}]
    foreach pin $endpoints {
        set tried {}
        for {set step 0} {$step < 12} {incr step} {
            set slack [endpoint_slack $pin]
            if {$slack >= $setup_target} {
                break
            }
            set stage ""
            foreach candidate [slow_stages $pin] {
                if {[lsearch -exact $tried [lindex $candidate 0]] < 0} {
                    set stage [lindex $candidate 0]
                    break
                }
            }
            if {$stage eq ""} {
                break
            }
            lappend tried $stage
            set original [get_name [get_lib_cells -of_objects [get_cells $stage]]]
            # A cell held against repair (dont_touch) refuses a new master.
            if {[catch {replace_cell [get_cells $stage] [lindex [get_lib_cells */$original] 0]}]} {
                continue
            }
            set best $original
            set best_slack $slack
            set larger [larger_drives $original]
            if {[llength $larger] == 0} {
                continue
            }
            foreach cell $larger {
                replace_cell [get_cells $stage] [lindex [get_lib_cells */$cell] 0]
                set trial [endpoint_slack $pin]
                if {$trial > $best_slack + 0.5 && [sta::worst_slack_cmd min] >= $hold_margin} {
                    set best $cell
                    set best_slack $trial
                }
            }
            replace_cell [get_cells $stage] [lindex [get_lib_cells */$best] 0]
            if {$best ne $original} {
                incr sized
                puts [format "  %-40s %-24s -> %-24s %7.1f -> %7.1f ps" \
                          $stage $original $best $slack $best_slack]
            }
        }
    }
    puts "Upsizing: $sized cells made larger"
    return $sized
}

# Drivers of the pins that still break a slew or load limit, each made
# larger until its net meets the limits or no larger drive is left. Sizing
# adds no net, so routed wires stay as they are and the result is known.
proc strengthen_violating_drivers {} {
    tee -variable limits -quiet {report_check_types -max_slew -max_capacitance -violators}
    set nets {}
    foreach line [split $limits \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 1} {
                lappend nets [get_full_name [get_nets -of_objects $pin]]
            }
        }
    }
    set sized 0
    foreach net [lsort -unique $nets] {
        set driver ""
        foreach pin [get_pins -of_objects [get_nets $net]] {
            set inst [get_cells -of_objects $pin]
            if {[get_property $pin direction] eq "output" && ![get_property $inst is_hierarchical]} {
                set driver [get_full_name $inst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        set original [get_name [get_lib_cells -of_objects [get_cells $driver]]]
        if {[catch {replace_cell [get_cells $driver] [lindex [get_lib_cells */$original] 0]}]} {
            continue
        }
        foreach cell [larger_drives $original] {
            replace_cell [get_cells $driver] [lindex [get_lib_cells */$cell] 0]
            tee -variable net_limits -quiet \
                [list report_check_types -max_slew -max_capacitance -violators -net $net]
            if {![string match *VIOLATED* $net_limits]} {
                break
            }
        }
        set final [get_name [get_lib_cells -of_objects [get_cells $driver]]]
        if {$final ne $original} {
            incr sized
            puts [format "  %-40s %-24s -> %s" $driver $original $final]
        }
    }
    puts "Drivers made larger for slew and load: $sized"
    return $sized
}
