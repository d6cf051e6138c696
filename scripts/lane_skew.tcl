# ----------------------------------------------------------------------------
# lane_skew.tcl : write and read lane windows from flat timing
# ----------------------------------------------------------------------------

# Write offsets come from the constraints' window of 62 ps on each side of
# phyN_dfi_clk_fwd: late = 62 - setup slack, early = hold slack - 62, with
# common-path credit and the 1 ps that stands in for zero uncertainty. Read
# margins are the setup and hold slacks of the capture flops for data that
# changes 100 to 550 ps after phyN_rd_clk.

if {[catch {
    source [file join [file dirname [info script]] flat_design.tcl]

    set window 62.0
    if {$level eq "psb_top"} {
        set prefixes [lmap channel $channels {list $channel phy${channel}_}]
    } else {
        set prefixes {{- phy_}}
    }

    # Worst slack over the ports; a port without a check has none
    proc worst_slack {ports property} {
        set worst ""
        foreach port $ports {
            set slack [get_property $port $property]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                error "[get_full_name $port] has no $property ($slack)"
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        return $worst
    }

    proc bus_ports {name first last} {
        set ports {}
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend ports [get_ports "$name\[$bit\]"]
        }
        return $ports
    }

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    say "Lane windows at $corner (ps): write offsets against the forwarded clock, read margins"
    say [format "%-8s %-6s %12s %11s %11s %10s %7s" Channel Lane "Write early" "Write late" "Read setup" "Read hold" Result]
    set failures 0
    set rows 0
    set worst_early 0.0
    set worst_late 0.0
    foreach pair $prefixes {
        lassign $pair channel prefix
        set lanes {}
        for {set lane 0} {$lane < 8} {incr lane} {
            lappend lanes [list $lane [bus_ports ${prefix}wdata [expr {36 * $lane}] [expr {36 * $lane + 35}]] \
                                      [bus_ports ${prefix}rdata [expr {36 * $lane}] [expr {36 * $lane + 35}]]]
        }
        lappend lanes [list cmd [bus_ports ${prefix}cmd 0 39] {}]
        lappend lanes [list valid {} [bus_ports ${prefix}rvalid 0 1]]

        foreach entry $lanes {
            lassign $entry lane write_ports read_ports
            set cells {}
            set pass 1
            if {[llength $write_ports]} {
                set early [expr {[worst_slack $write_ports slack_min] - $window}]
                set late  [expr {$window - [worst_slack $write_ports slack_max]}]
                set worst_early [expr {min($worst_early, $early)}]
                set worst_late  [expr {max($worst_late, $late)}]
                set pass [expr {$pass && $early >= -$window && $late <= $window}]
                lappend cells [format %.1f $early] [format %.1f $late]
            } else {
                lappend cells - -
            }
            if {[llength $read_ports]} {
                set setup [worst_slack $read_ports slack_max]
                set hold  [worst_slack $read_ports slack_min]
                set pass [expr {$pass && $setup >= 0 && $hold >= 0}]
                lappend cells [format %.1f $setup] [format %.1f $hold]
            } else {
                lappend cells - -
            }
            set result [expr {$pass ? "PASS" : "FAIL"}]
            if {!$pass} {
                incr failures
            }
            incr rows
            say [format "%-8s %-6s %12s %11s %11s %10s %7s" $channel $lane {*}$cells $result]
        }
    }

    set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
    say [format "lane_skew %s %s: write pins %.1f to %.1f ps of the forwarded clock, %d of %d rows outside: %s" \
              $level $corner $worst_early $worst_late $failures $rows $verdict]
} message]} {
    set line "lane_skew: FAIL (cannot run: $message)"
    puts $line
    catch {puts $::report_file $line}
    exit 1
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
