# ----------------------------------------------------------------------------
# route_common.tcl : the routed top's design rule markers, shared by the
#                    route fix and route mend stages
# ----------------------------------------------------------------------------

# The caller sets route_stage, which names the check files of the stage, and
# reports, the folder of its reports.
# The checker runs in its own process, with the session's thread count.
set check_threads $::env(THREADS)
set check_script [file join [file dirname [info script]] route_check.tcl]
# One run of the checker on the current database; returns the marker count
proc check_routes {pass boxes} {
    global results reports check_script check_threads route_stage
    set def $results/${route_stage}_check.def
    write_def $def
    set box_file ""
    if {[llength $boxes] > 0} {
        set box_file $reports/${route_stage}_boxes$pass.txt
        set channel [open $box_file w]
        foreach box $boxes {
            puts $channel $box
        }
        close $channel
    }
    set report $reports/${route_stage}_check$pass.rpt
    set log    $results/logs/${route_stage}_check$pass.log
    set env_args [list CHECK_DEF=$def CHECK_LEFS=[open_tool_lefs] CHECK_REPORT=$report \
                      CHECK_BOXES=$box_file THREADS=$check_threads]
    if {[catch {exec env {*}$env_args $::env(OPENROAD) -no_init -exit $check_script > $log 2>@1} message]} {
        error "route check pass $pass failed: $message (see $log)"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {ROUTE CHECK MARKERS (\d+)} $text match markers]} {
        error "route check pass $pass gave no marker count (see $log)"
    }
    file delete $def
    if {$markers != [marker_count $report]} {
        error "route check pass $pass counted $markers markers, its report holds [marker_count $report]"
    }
    puts "Route check pass $pass: $markers markers in [expr {[llength $boxes] ? [llength $boxes] : {the whole die, in}}] strips"
    return $markers
}

# Markers of a checker report: one list {key layer x y nets} each, where key
# names the marker's layer and box, and x, y its centre in DEF units
proc report_markers {report} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set markers {}
    set nets {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type:} $line]} {
            set nets {}
        } elseif {[regexp {srcs:} $line]} {
            set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $line] {set name}]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                       $line match x1 y1 x2 y2 layer]} {
            set x [expr {round(($x1 + $x2) / 2.0 * $units)}]
            set y [expr {round(($y1 + $y2) / 2.0 * $units)}]
            lappend markers [list "$layer $x1 $y1 $x2 $y2" $layer $x $y $nets]
        }
    }
    close $channel
    return $markers
}

# Cells moved off markers that routing again did not clear
# On trial t13, 43 of the 193 markers came back at the same place after three
# passes of routing their nets again: end-of-line rules on M2 and M3 at the
# pins of flops and complex gates, where the router takes the same pin
# access every time. Each cell of a marker's nets whose outline holds the
# marker is moved by two sites, to the right in even passes and to the left
# in odd ones, and the placement is legalized, so that the pins are reached
# from other tracks. Returns the nets of the moved cells.
proc move_marker_cells {markers pass} {
    global site_width
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set step [expr {round(2 * $site_width * $units) * ($pass % 2 ? -1 : 1)}]
    set reach [expr {round(0.2 * $units)}]
    set moved {}
    set nets {}
    foreach marker $markers {
        lassign $marker key layer x y names
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master getType] eq "BLOCK" || [$inst isFixed] || [dict exists $moved [$inst getName]]} {
                    continue
                }
                set box [$inst getBBox]
                if {$x < [$box xMin] - $reach || $x > [$box xMax] + $reach ||
                    $y < [$box yMin] - $reach || $y > [$box yMax] + $reach} {
                    continue
                }
                lassign [$inst getLocation] inst_x inst_y
                $inst setLocation [expr {$inst_x + $step}] $inst_y
                $inst setPlacementStatus PLACED
                dict set moved [$inst getName] 1
                foreach pin [$inst getITerms] {
                    set pin_net [$pin getNet]
                    if {$pin_net ne "NULL" && ![$pin_net isSpecial] && [$pin_net getSigType] ni {POWER GROUND}} {
                        dict set nets [$pin_net getName] $pin_net
                    }
                }
            }
        }
    }
    puts "Route fix pass $pass: [dict size $moved] cells moved by [expr {$step / double($units)}] um"
    return [dict values $nets]
}

# Places of markers closed to the router while their nets are routed again
# On trial t18a, M3 minimum width markers came back on the same nets after
# their cells moved by two sites. At rows where an M2 track and an M4 track
# lie 3 nm apart the router stacks V23 on V34 with a 3 nm M3 jog and a 12 nm
# M3 patch, which the checker reads as too narrow; the same rows gave the
# same shape at any x. On trial t18b an obstruction over each marker moved
# that shape two tracks along, and M6 spacing markers between wire ends near
# (935, 83) um moved from net to net. So while a pass routes its nets again:
# - a minimum width marker closes the cut layer above its layer in a band
#   2 um long across the layer's direction, so that the wire climbs to the
#   next layer on another track and its jog is long enough;
# - any other marker closes its own box, widened by 10 nm, on its layer.
# The obstructions are removed before the next check. Returns them.
proc keep_out_markers {markers types} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set grow [expr {round(0.010 * $units)}]
    set band [expr {round(1.0 * $units)}]
    set obstructions {}
    set cuts 0
    foreach marker $markers type $types {
        lassign [lindex $marker 0] layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
        }
        set x1 [expr {round($x1 * $units)}]
        set y1 [expr {round($y1 * $units)}]
        set x2 [expr {round($x2 * $units)}]
        set y2 [expr {round($y2 * $units)}]
        set cut [$layer getUpperLayer]
        if {$type eq "Min Width" && $cut ne "NULL" && [$cut getType] eq "CUT"} {
            if {[$layer getDirection] eq "VERTICAL"} {
                set box [list [expr {$x1 - $band}] [expr {$y1 - $grow}] [expr {$x2 + $band}] [expr {$y2 + $grow}]]
            } else {
                set box [list [expr {$x1 - $grow}] [expr {$y1 - $band}] [expr {$x2 + $grow}] [expr {$y2 + $band}]]
            }
            lappend obstructions [odb::dbObstruction_create $block $cut {*}$box]
            incr cuts
        } else {
            lappend obstructions [odb::dbObstruction_create $block $layer \
                [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
        }
    }
    puts "Route fix: [llength $obstructions] marker places closed to the router, $cuts of them on cut layers"
    return $obstructions
}

# Rule name of each marker of a checker report, in the order of report_markers
proc report_marker_types {report} {
    set types {}
    set type ""
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type:\s*(.*\S)} $line match name]} {
            set type $name
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line]} {
            lappend types $type
        }
    }
    close $channel
    return $types
}

# The x extent of every net, widened by 5 um, merged into full-height strips
proc net_strips {nets} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set spans {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set box [$wire getBBox]
        if {$box eq "NULL" || $box eq ""} {
            continue
        }
        lappend spans [list [expr {max([$die xMin], [$box xMin] - $margin)}] \
                           [expr {min([$die xMax], [$box xMax] + $margin)}]]
    }
    set strips {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $strips] > 0 && $low <= [lindex $strips end 2]} {
            lset strips end 2 [expr {max($high, [lindex $strips end 2])}]
        } else {
            lappend strips [list $low [$die yMin] $high [$die yMax]]
        }
    }
    return $strips
}
