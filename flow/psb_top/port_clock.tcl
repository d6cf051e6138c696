# ----------------------------------------------------------------------------
# port_clock.tcl : NoC port registers brought to the mean clock arrival
# ----------------------------------------------------------------------------

# The NoC port budgets count from the mean clock arrival of the top's
# registers, and each register on a port path must lie within 50 ps of it
# (5% of the period). The tree stage aims every branch at one arrival on the
# placement estimate, but the routed wires move the branches apart: in run t10
# the ungated port registers came 20 to 60 ps and the read data output
# registers 80 ps before the mean, at every corner. This procedure, sourced by
# the routed ECO, times the extracted design and puts buffers in front of each
# leaf buffer of the clock tree whose port registers arrive early, one at a
# time while that brings their mean closer to the mean of all registers.
# Leaves that arrive late are reported, not mended: only the tree stage can
# make them earlier.

# clock_buffer and inst_centre come from the common clock procedures.

# Clock pins of the top's registers on NoC port paths
proc port_register_pins {} {
    set cells {}
    foreach pin [get_fanout -from [get_ports -filter "direction == input" noc_*] -endpoints_only -flat] {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
    foreach pin [get_fanin -to [get_ports -filter "direction == output" noc_*] -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            lappend cells [get_full_name $cell]
        }
    }
    set pins {}
    foreach name [lsort -unique $cells] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin ne "" && ![string match u_ch* $name]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Mean late arrival at SS in ps over a list of pins
proc late_mean {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no clock arrival at [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}

proc align_port_clocks {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # The aim: the mean over every register clock pin of the top, without the
    # partitions, as the port budgets count it
    set all {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
        if {![string match u_ch* [get_full_name $pin]]} {
            lappend all $pin
        }
    }
    set aim [late_mean $all]

    # Port registers by the leaf that drives their clock pin
    set leaves {}
    foreach pin [port_register_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        dict lappend leaves [$driver getName] $pin
    }

    set channel [open $report w]
    puts $channel [format "aim %.1f ps (mean late arrival at SS over %d register clock pins)" $aim [llength $all]]
    puts $channel [format "%-48s %5s %9s %5s %9s" leaf pins before_ps pads after_ps]
    set padded 0
    dict for {name pins} $leaves {
        set leaf [$block findInst $name]
        set before [late_mean $pins]
        set centre $before
        set added 0
        set cells {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
        while {$aim - $centre > 5.0 && $added < 8 && [llength $cells] > 0} {
            set input [[$leaf findITerm A] getNet]
            lassign [inst_centre $leaf] x y
            set pad_name "[string map {. _ \\ {} [ _ ] _} $name]_port$added"
            set pad [clock_buffer $pad_name [lindex $cells 0] $x [expr {$y + 0.27}] $input]
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect [[$pad findITerm Y] getNet]
            set next [late_mean $pins]
            if {abs($aim - $next) >= abs($aim - $centre)} {
                # The step overshoots: take it back and try the faster cell.
                [$leaf findITerm A] disconnect
                [$leaf findITerm A] connect $input
                odb::dbNet_destroy [[$pad findITerm Y] getNet]
                odb::dbInst_destroy $pad
                set cells [lrange $cells 1 end]
                continue
            }
            set centre $next
            incr added
        }
        incr padded $added
        set flag [expr {$centre - $aim > 40.0 ? "  late" : ""}]
        puts $channel [format "%-48s %5d %9.1f %5d %9.1f%s" $name [llength $pins] $before $added $centre $flag]
    }
    close $channel
    puts "Port clock alignment: aim [format %.1f $aim] ps, $padded buffers over [dict size $leaves] leaves"
}
