# ----------------------------------------------------------------------------
# check_lef.tcl : abstract read back by the layout tool
# ----------------------------------------------------------------------------

set view   $::env(LEF)
set cell   $::env(CELL)
set report $::env(CHECK_REPORT)
set name   [file tail $view]

proc finish {result text} {
    global report name
    set text [string map {\n " "} [string trim $text]]
    set channel [open $report w]
    puts $channel "$result $name: $text"
    close $channel
    puts "$result $name: $text"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
if {[catch {read_lef $view} message]} {
    finish FAIL "not read ($message)"
}
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
    finish FAIL "no macro $cell in the abstract"
}

# Signal and supply pins, and the layers that the obstructions block
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set signals 0
set supplies {}
foreach mterm [$master getMTerms] {
    if {[llength [$mterm getMPins]] == 0} {
        finish FAIL "pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        incr signals
    }
}
set layers {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
set layers [lsort -unique -dictionary $layers]

if {[$master getType] ne "BLOCK"} {
    finish FAIL "$cell is of class [$master getType], not BLOCK"
}
if {$signals == 0 || [llength $supplies] < 2} {
    finish FAIL "$signals signal pins and supply pins [join $supplies {, }]"
}
if {[llength $layers] == 0} {
    finish FAIL "no routing layer is blocked"
}
finish PASS [format "block %.3f x %.3f um, %d signal pins, supply pins %s, obstructions on %s" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    $signals [join $supplies {, }] [join $layers {, }]]
