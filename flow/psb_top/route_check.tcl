# ----------------------------------------------------------------------------
# route_check.tcl : the router's design rule checker on a routed DEF, run by
#                   the open-source OpenROAD release that sign-off uses
# ----------------------------------------------------------------------------

# The router's own checker, run on the whole die of trial t13's closing
# database, reported no marker, where sign-off's routing check found 328
# markers in 13 of its first 22 tiles (end-of-line keep-out and spacing on
# M2 to M5 at x = 650 to 1,000 um). The open-source release's checker, on the
# same DEF and with sign-off's grid of 17/7 um, finds them (tools/ holds the
# log excerpts). This script stands in for the router's checker at the end
# of the routed stages: it reads the DEF with its views, checks the die in
# vertical strips, and writes one report in the router's format, which the
# closing stage reads to route the named nets again.
#
# Environment:
#   CHECK_DEF     routed DEF
#   CHECK_LEFS    technology, cell, SRAM and partition LEFs, in that order
#   CHECK_REPORT  report written
#   CHECK_BOXES   optional file of boxes in DEF units, one "x0 y0 x1 y1" per
#                 line; without it the whole die is checked
#   THREADS       thread count

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set die   [$block getDieArea]
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
}

# Grid of 17/7 um squares, as sign-off's first tiling
if {[$block getGCellGrid] eq "NULL"} {
    odb::dbGCellGrid_create $block
}
set grid [$block getGCellGrid]
set step [expr {int(17 * [$block getDbUnitsPerMicron] / 7)}]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step

# Boxes to check: the given ones, or the die in strips of about 120 um
set boxes {}
if {[info exists ::env(CHECK_BOXES)] && $::env(CHECK_BOXES) ne ""} {
    set channel [open $::env(CHECK_BOXES)]
    while {[gets $channel line] >= 0} {
        if {[llength $line] == 4} {
            lappend boxes $line
        } elseif {[string trim $line] ne ""} {
            error "unreadable box line: $line"
        }
    }
    close $channel
} else {
    set strip [expr {120 * [$block getDbUnitsPerMicron]}]
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $strip} {
        lappend boxes [list $x [$die yMin] [expr {min($x + $strip, [$die xMax])}] [$die yMax]]
    }
}

# Each box writes its own report, which are joined into one
set report $::env(CHECK_REPORT)
set joined [open $report w]
set total 0
set index 0
foreach box $boxes {
    incr index
    set part $report.part$index
    set category check$index
    set start [clock seconds]
    drt::check_drc -box $box -output_file $part -marker_name $category
    set count [[$block findMarkerCategory $category] getMarkerCount]
    incr total $count
    puts [format "Route check box %d of %d (%s): %d markers, %d s" $index [llength $boxes] \
              $box $count [expr {[clock seconds] - $start}]]
    if {![file exists $part]} {
        if {$count > 0} {
            error "no report for box $index"
        }
    } else {
        set channel [open $part]
        puts -nonewline $joined [read $channel]
        close $channel
        file delete $part
    }
}
close $joined
puts "ROUTE CHECK MARKERS $total"
