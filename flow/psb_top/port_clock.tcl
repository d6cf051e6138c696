# ----------------------------------------------------------------------------
# port_clock.tcl : NoC port registers brought to the mean clock arrival
# ----------------------------------------------------------------------------

# The NoC port budgets count from the mean clock arrival of the top's
# registers, and each register on a port path must lie within 50 ps of it
# (5% of the period). The tree stage aims every branch at one arrival on the
# placement estimate, but the routed wires move the branches apart: in run t10
# the ungated port registers came 20 to 60 ps and the read data output
# registers 80 ps before the mean, at every corner, and the gated ones up to
# 120 ps after it (run t11, first ECO trial). This procedure, sourced by the
# routed ECO, times the extracted design. A clock gate whose port registers
# come late takes its clock from a net further up its feed, and the port
# registers of a leaf that come early move onto buffers below it, one at a
# time while that brings their mean closer to the mean of all registers.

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
    # A clock gate's enable is an endpoint too, but the gate is no register:
    # delaying its clock pin delays every register behind it.
    set pins {}
    foreach name [lsort -unique $cells] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq "" || [string match u_ch* $name]} {
            continue
        }
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![string match ICG* [$master getName]]} {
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

# Driver instance of a net, or "" where a port or nothing drives it
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Clock gate above a clock net, through buffers, or ""
proc gate_above {net} {
    for {set level 0} {$level < 24} {incr level} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return $driver
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Nets above a clock net through buffers, nearest first
proc nets_above {net depth} {
    set nets {}
    for {set level 0} {$level < $depth} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

proc align_port_clocks {report tolerance} {
    set block [ord::get_db_block]

    # The aim: the mean over every register clock pin of the top, without the
    # partitions, as the port budgets count it
    set all {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
        if {![string match u_ch* [get_full_name $pin]]} {
            lappend all $pin
        }
    }
    set aim [late_mean $all]
    set channel [open $report w]
    puts $channel [format "aim %.1f ps (mean late arrival at SS over %d register clock pins)" $aim [llength $all]]

    # Port registers by leaf and by clock gate
    set leaves {}
    set gates {}
    foreach pin [port_register_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        dict lappend leaves [$driver getName] $pin
        set gate [gate_above $net]
        if {$gate ne ""} {
            dict lappend gates [$gate getName] $pin
        }
    }

    # A gate whose port registers come late takes its clock from the net one
    # buffer further up, while that brings them closer to the aim. The tree
    # stage padded the gates' feeds on the placement estimate, and the routed
    # gated branches came 70 to 120 ps later than that (run t11).
    puts $channel [format "%-56s %5s %9s %6s %9s" gate pins before_ps levels after_ps]
    set refed 0
    dict for {name pins} $gates {
        set gate [$block findInst $name]
        set before [late_mean $pins]
        set centre $before
        set levels 0
        if {$before - $aim > $tolerance} {
            set clock_pin [$gate findITerm CLK]
            set original [$clock_pin getNet]
            set best $original
            foreach net [nets_above $original 16] {
                $clock_pin disconnect
                $clock_pin connect $net
                set next [late_mean $pins]
                if {abs($aim - $next) >= abs($aim - $centre)} {
                    break
                }
                set best $net
                set centre $next
                incr levels
            }
            $clock_pin disconnect
            $clock_pin connect $best
            if {$levels > 0} {
                incr refed
            }
            set centre [late_mean $pins]
        }
        puts $channel [format "%-56s %5d %9.1f %6d %9.1f" $name [llength $pins] $before $levels $centre]
    }

    # Port registers that come early move, leaf by leaf, onto a driver of
    # their own, a copy of the leaf's cell at their centre, and delay buffers
    # go in front of that driver, one at a time. Only the port registers move:
    # a leaf can also drive clock gates and other registers, and a buffer in
    # front of the leaf delayed every gated branch behind it (run t11, first
    # ECO trial). Small buffers that drove the registers themselves left up
    # to 171 ps of clock slew (second trial). Port registers that come late
    # lose the delay buffers that an earlier call gave them.
    puts $channel [format "%-56s %5s %9s %6s %9s" leaf pins before_ps pads after_ps]
    set padded 0
    set removed 0
    dict for {name pins} $leaves {
        set iterms [lmap pin $pins { sta::sta_to_db_pin $pin }]
        set before [late_mean $pins]
        set centre $before
        set added 0
        set stem [string map {. _ \\ {} [ _ ] _} $name]
        set driver [net_driver [[lindex $iterms 0] getNet]]
        if {[string match *_portdrv [$driver getName]]} {
            set port_driver $driver
        } else {
            set port_driver ""
        }

        # Late: delay buffers come out
        while {$centre - $aim > $tolerance && $port_driver ne ""} {
            set net [[$port_driver findITerm A] getNet]
            set pad [net_driver $net]
            if {$pad eq "" || ![string match *_port\[0-9\]* [$pad getName]]} {
                break
            }
            [$port_driver findITerm A] disconnect
            [$port_driver findITerm A] connect [[$pad findITerm A] getNet]
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $net
            set centre [late_mean $pins]
            incr added -1
            incr removed
        }

        # Early: a driver of their own, then delay buffers in front of it
        if {$aim - $centre > $tolerance} {
            if {$port_driver eq ""} {
                set sum_x 0.0
                set sum_y 0.0
                foreach iterm $iterms {
                    lassign [inst_centre [$iterm getInst]] x y
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                }
                set leaf [$block findInst $name]
                set port_driver [clock_buffer ${stem}_portdrv [[$leaf getMaster] getName] \
                                     [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}] \
                                     [[lindex $iterms 0] getNet]]
                foreach iterm $iterms {
                    $iterm disconnect
                    $iterm connect [[$port_driver findITerm Y] getNet]
                }
                set centre [late_mean $pins]
            }
            lassign [inst_centre $port_driver] x y
            set cells {BUFx4f_ASAP7_75t_L}
            while {$aim - $centre > 5.0 && $added < 8 && [llength $cells] > 0} {
                set input [[$port_driver findITerm A] getNet]
                set serial 0
                while {[$block findInst ${stem}_port$serial] ne "NULL"} {
                    incr serial
                }
                set pad [clock_buffer ${stem}_port$serial [lindex $cells 0] $x [expr {$y + 0.27}] $input]
                [$port_driver findITerm A] disconnect
                [$port_driver findITerm A] connect [[$pad findITerm Y] getNet]
                set next [late_mean $pins]
                if {abs($aim - $next) >= abs($aim - $centre)} {
                    # The step overshoots: take it back.
                    [$port_driver findITerm A] disconnect
                    [$port_driver findITerm A] connect $input
                    odb::dbNet_destroy [[$pad findITerm Y] getNet]
                    odb::dbInst_destroy $pad
                    set cells {}
                    continue
                }
                set centre $next
                incr added
                incr padded
            }
        }
        set flag [expr {abs($centre - $aim) > 40.0 ? "  off" : ""}]
        puts $channel [format "%-56s %5d %9.1f %6d %9.1f%s" $name [llength $pins] $before $added $centre $flag]
    }
    close $channel
    puts [format "Port clock alignment: aim %.1f ps, %d gates fed earlier, %d buffers added and %d removed over %d leaves" \
              $aim $refed $padded $removed [dict size $leaves]]
}
