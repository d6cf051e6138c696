# ----------------------------------------------------------------------------
# free_spot.tcl : cells put straight into a free stretch of a row
# ----------------------------------------------------------------------------

# On a routed layout the legaliser moves a cell that it cannot place near
# its wanted point far away, and other cells with it. These procedures find
# the nearest gap that holds the cell and place it there, so that no placed
# cell moves. The clock ECO and the closing rounds of the routed ECO use them.

# The nearest free stretch of a row to (x, y) um that holds a cell of the
# master, as {x y orientation} in DEF units: the copies go straight into a
# gap, so that no placed cell moves. On trial t21b the legaliser, asked to
# make room at the copies' centres, put them 36 to 64 um away and moved
# 214 neighbours, some by 45 um.
proc free_spot {master x y {exclude NULL}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set width [$master getWidth]
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set reach [expr {round(40.0 * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $py) <= $reach && [$box xMin] <= $px + $reach && [$box xMax] >= $px - $reach} {
            lappend rows $row
        }
    }
    # Occupied stretches near the point
    set near_x0 [expr {$px - $reach}]
    set near_x1 [expr {$px + $reach}]
    set near_y0 [expr {$py - $reach}]
    set near_y1 [expr {$py + $reach}]
    set taken {}
    foreach inst [$block getInsts] {
        if {$inst eq $exclude} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] < $near_x0 || [$box xMin] > $near_x1 || [$box yMax] < $near_y0 || [$box yMin] > $near_y1} {
            continue
        }
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set best ""
    set best_cost inf
    foreach row $rows {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set spans {}
        foreach t $taken {
            lassign $t tx0 ty0 tx1 ty1
            if {$ty0 < $y1 && $ty1 > $y0} {
                lappend spans [list $tx0 $tx1]
            }
        }
        set spans [lsort -integer -index 0 $spans]
        # Gaps between the occupied stretches, on the row's sites
        set cursor [expr {max([$box xMin], $px - $reach)}]
        lappend spans [list [expr {min([$box xMax], $px + $reach)}] [expr {min([$box xMax], $px + $reach)}]]
        foreach span $spans {
            lassign $span sx0 sx1
            set start [expr {[$box xMin] + (($cursor - [$box xMin] + $site - 1) / $site) * $site}]
            if {$sx0 - $start >= $width} {
                # The points of the gap nearest the wanted x and at its
                # ends. The legaliser leaves no gap of one site beside a
                # cell (detailed_placement's -disallow_one_site_gaps holds
                # always), so each side keeps no gap or one of two sites or
                # more.
                set want [expr {$px - $width / 2}]
                set nearest [expr {min(max($want, $start), $sx0 - $width)}]
                set places {}
                foreach lx [list $nearest [expr {$nearest - $site}] [expr {$nearest + $site}] \
                                $start [expr {$start + 2 * $site}] \
                                [expr {$sx0 - $width}] [expr {$sx0 - $width - 2 * $site}]] {
                    lappend places [expr {[$box xMin] + (($lx - [$box xMin]) / $site) * $site}]
                }
                foreach lx $places {
                    if {$lx < $start || $lx + $width > $sx0} {
                        continue
                    }
                    set left  [expr {$lx - $cursor}]
                    set right [expr {$sx0 - $lx - $width}]
                    if {($left > 0 && $left < 2 * $site) || ($right > 0 && $right < 2 * $site)} {
                        continue
                    }
                    set cost [expr {abs($lx + $width / 2 - $px) + abs(($y0 + $y1) / 2 - $py)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $lx $y0 [$row getOrient]]
                    }
                }
            }
            set cursor [expr {max($cursor, $sx1)}]
        }
    }
    if {$best eq ""} {
        error "no free stretch of row for [$master getName] within 40 um of ($x, $y)"
    }
    return $best
}

# Puts an instance into the nearest free stretch and returns the distance
# from the wanted centre in um
proc place_free {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    lassign [free_spot $master $x $y $inst] lx ly orient
    $inst setOrient $orient
    $inst setLocation $lx $ly
    $inst setPlacementStatus PLACED
    lassign [inst_centre $inst] cx cy
    expr {abs($cx - $x) + abs($cy - $y)}
}
