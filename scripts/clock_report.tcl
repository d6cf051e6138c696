# ----------------------------------------------------------------------------
# clock_report.tcl : flat clock insertion and skew at SS
# ----------------------------------------------------------------------------

# Insertion is the late arrival at a flop's clock pin. Skew is the spread of
# those late arrivals over the clock's flops, so OCV is not counted twice.
# Macros and clock gates are no sinks. For rd_clk the skew covers the capture
# flops of phy_rdata and phy_rvalid alone.

if {[catch {
    source [file join [file dirname [info script]] flat_design.tcl]

    # ------------------------------------------------------------------------
    # Clocks and limits (ps)
    # ------------------------------------------------------------------------

    if {$level eq "psb_top"} {
        set checks [list [list core_clk 595 100 {}]]
        foreach channel $channels {
            lappend checks [list phy${channel}_dfi_clk 350 80 {}]
            lappend checks [list phy${channel}_rd_clk 350 80 "u_ch${channel}/phy_rdata\[*\] u_ch${channel}/phy_rvalid\[*\]"]
        }
    } else {
        set checks [list [list core_clk 595 100 {}] [list dfi_clk 350 80 {}] \
                         [list rd_clk 350 80 {phy_rdata[*] phy_rvalid[*]}]]
    }

    # ------------------------------------------------------------------------
    # Sinks
    # ------------------------------------------------------------------------

    proc is_sink {pin} {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            return 0
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                return 0
            }
        }
        return 1
    }

    # {pin late} for every flop of the clock, active edge only
    proc clock_arrivals {clock} {
        set arrivals {}
        foreach edge {rise fall} {
            foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
                if {[is_sink $pin]} {
                    lappend arrivals [list [get_full_name $pin] [get_property $pin arrival_max_$edge]]
                }
            }
        }
        return $arrivals
    }

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    set failures 0
    say [format "%-18s %6s %10s %6s %8s %6s %7s  %s" Clock Flops Insertion Limit Skew Limit Result "Latest flop"]
    foreach check $checks {
        lassign $check clock insertion_limit skew_limit capture_ports
        if {[llength [get_clocks -quiet $clock]] == 0} {
            error "clock $clock is not defined"
        }
        set arrivals [lsort -real -index 1 [clock_arrivals $clock]]
        if {[llength $arrivals] == 0} {
            error "clock $clock reaches no flop"
        }
        set latest [lindex $arrivals end]
        set insertion [lindex $latest 1]

        # Skew over every flop, or over the capture flops of the named ports
        set spread $arrivals
        set scope ""
        if {$capture_ports ne ""} {
            set capture {}
            # The walk starts at the nets of the partition pins (of the
            # ports in the partition alone), since it stops at a buffer
            # output that feeds a partition instance.
            if {$level eq "psb_top"} {
                set nets [get_nets -of_objects [get_pins $capture_ports]]
            } else {
                set nets [get_nets -of_objects [get_ports $capture_ports]]
            }
            foreach pin [get_fanout -from $nets -endpoints_only] {
                dict set capture [get_full_name [get_cells -of_objects $pin]] 1
            }
            set spread {}
            foreach arrival $arrivals {
                if {[dict exists $capture [regsub {/[^/]+$} [lindex $arrival 0] ""]]} {
                    lappend spread $arrival
                }
            }
            if {[llength $spread] == 0 || [llength $spread] != [dict size $capture]} {
                error "$clock: [dict size $capture] capture flops, [llength $spread] of them clocked"
            }
            set scope " (capture flops: [llength $spread])"
        }
        set skew [expr {[lindex $spread end 1] - [lindex $spread 0 1]}]

        set result PASS
        if {$insertion > $insertion_limit || $skew > $skew_limit} {
            set result FAIL
            incr failures
        }
        say [format "%-18s %6d %10.1f %6d %8.1f %6d %7s  %s%s" $clock [llength $arrivals] $insertion \
                  $insertion_limit $skew $skew_limit $result [lindex $latest 0] $scope]
    }

    set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
    say "clock_report $level $corner: $failures of [llength $checks] clocks over their limits: $verdict"
} message]} {
    set line "clock_report: FAIL (cannot run: $message)"
    puts $line
    catch {puts $::report_file $line}
    exit 1
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
