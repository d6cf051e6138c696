# ----------------------------------------------------------------------------
# checks.tcl : stage gates and timing summaries shared by both levels
# ----------------------------------------------------------------------------

# A constraint that matches nothing is fatal, because the path it was meant
# for would otherwise be timed by default rules without notice.
proc read_sdc_strict {path {mode ""}} {
    set mode_args [expr {$mode eq "" ? {} : [list -mode $mode]}]
    tee -variable sdc_log [list read_sdc {*}$mode_args $path]
    set unmatched [regexp -all -inline -line \
        {^\[WARNING STA-[0-9]+\].*(?:not found|does nothing|matches no|empty).*$} $sdc_log]
    if {[llength $unmatched] > 0} {
        error "SDC $path names objects that do not exist:\n[join $unmatched \n]"
    }
}

proc save_stage {name} {
    global results
    write_db  $results/$name.odb
    write_def $results/$name.def
}

# Worst and total negative slack per clock, one line each
proc report_clock_slack {report} {
    set channel [open $report w]
    puts $channel [format "%-20s %10s %12s %8s" clock wns_ps tns_ps failing]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set paths [find_timing_paths -path_group $name -path_delay max \
                       -group_path_count 100000 -endpoint_path_count 1]
        set wns inf
        set tns 0.0
        set failing 0
        foreach path $paths {
            set slack [get_property $path slack]
            set wns [expr {min($wns, $slack)}]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        }
        # A clock whose paths all end inside a hardened block captures nothing here.
        if {[llength $paths] == 0} {
            puts $channel [format "%-20s %10s %12s %8s" $name - - -]
            continue
        }
        puts $channel [format "%-20s %10.1f %12.1f %8d" $name $wns $tns $failing]
    }
    close $channel
}

# End-of-stage gate: every endpoint timed, cells legal, supplies joined
proc check_stage_gate {report} {
    set channel [open $report w]

    # A port that defines a clock, such as the forwarded dfi clock, is the
    # reference of its own window and has no check of its own.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    tee -variable endpoint_log -quiet {check_setup -verbose -unconstrained_endpoints}
    set untimed {}
    foreach line [split $endpoint_log \n] {
        if {[regexp {^\s+(\S+)$} $line -> endpoint] && [lsearch -exact $clock_ports $endpoint] < 0} {
            lappend untimed $endpoint
        }
    }
    puts $channel "Unconstrained endpoints: [llength $untimed]"
    foreach endpoint $untimed {
        puts $channel "  $endpoint"
    }

    tee -variable clock_log -quiet {check_setup -verbose -no_clock -generated_clocks -loops}
    puts $channel $clock_log
    close $channel

    if {[llength $untimed] > 0} {
        error "[llength $untimed] unconstrained endpoints (see $report)"
    }
    if {[regexp -line {^Warning} $clock_log]} {
        error "unclocked registers, loops or stray generated clocks (see $report)"
    }
    check_placement -verbose
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# A net that bears a port's name must be that port's own net, or a reader of
# the netlist or DEF joins the two.
proc check_port_net_names {} {
    set block [ord::get_db_block]
    set wrong {}
    foreach bterm [$block getBTerms] {
        set net [$block findNet [$bterm getName]]
        if {$net ne "NULL" && $net ne [$bterm getNet]} {
            lappend wrong [$bterm getName]
        }
    }
    if {[llength $wrong] > 0} {
        error "nets named after ports they are not on: [join $wrong {, }]"
    }
}
