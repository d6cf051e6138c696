# ----------------------------------------------------------------------------
# clock.tcl : hand-built clock branches and latency reports
# ----------------------------------------------------------------------------

# New clock buffer at (x, y) um, input on net, output on a new net of its own
proc clock_buffer {name master x y net} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cell  [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    set x [expr {round($x * $dbu) - [$cell getWidth] / 2}]
    set y [expr {round($y * $dbu) - [$cell getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $inst
}

# Centre of an instance in um
proc inst_centre {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Earliest and latest clock arrival over the register clock pins of a clock,
# with the spread between them, in ps
proc clock_arrivals {clock {pins {}}} {
    if {[llength $pins] == 0} {
        set pins [all_registers -clock $clock -clock_pins]
    }
    set early inf
    set late -inf
    set count 0
    foreach pin $pins {
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        if {$min eq "" || $max eq ""} {
            continue
        }
        set early [expr {min($early, $min)}]
        set late  [expr {max($late, $max)}]
        incr count
    }
    list $early $late [expr {$late - $early}] $count
}

# Worst setup and hold slack over a set of ports, in ps, in the given scenes
# (all when none are given)
proc port_slacks {ports {scenes {}}} {
    set scene_args [expr {[llength $scenes] ? [list -scenes $scenes] : {}}]
    set slacks {}
    foreach side {max min} {
        set worst inf
        foreach path [find_timing_paths -to $ports -path_delay $side {*}$scene_args \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
        lappend slacks $worst
    }
    return $slacks
}
