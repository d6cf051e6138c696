# ----------------------------------------------------------------------------
# clock_match.tcl : walks of the core_clk tree and arrival matching by pads
# ----------------------------------------------------------------------------

# Shared by the tree stage, on estimated wires, and by the balance stage on
# the routed tree, on extracted wires. A session sets pad_refresh to the
# command that brings the wires' parasitics up to date after an edit (the
# placement estimate in the tree stage, none on extracted wires, where the
# timer keeps the nets that an edit leaves alone), and pad_tag to the word in
# the names of its pads.
if {![info exists pad_refresh]} {
    set pad_refresh {estimate_parasitics -placement}
}
if {![info exists pad_tag]} {
    set pad_tag pad
}

# Buffers of a clock network below a net
proc tree_buffers {net} {
    set buffers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $buffers
}

# Clock pins of the registers that a clock net reaches through buffers and
# clock gates
proc tree_registers {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match BUF* $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {$pin eq "CLK"} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}

# Mean late arrival of the session's first corner over clock pins, in ps
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no arrival at [llength $pins] clock pins"
    }
    return [expr {$sum / $count}]
}

# The partition's own tree, from its core_clk pin to its flops, is given by
# its timing view as the minimum and maximum clock tree paths. The first
# entry of each table (the sharpest pin slew) is read.
proc clock_tree_window {liberty pin} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "no pin $pin in $liberty"
    }
    set window {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $start]
        if {$at < 0 || ![regexp -start $at {values\("([0-9.]+)} $text -> value]} {
            error "no $kind on $pin in $liberty"
        }
        lappend window $value
    }
    return $window
}

# Clock input of a buffer or a clock gate
proc clock_input {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
    }
    return $iterm
}

# A branch is delayed, by buffers in front of its root, until the centre of
# its registers meets the aim. A buffer is added one at a time while it
# brings the centre closer to the aim, the faster cell once the slower one
# would overshoot. Returns the pads added and the centre reached.
proc pad_branch {root aim centre_script} {
    global pad_refresh pad_tag
    set added 0
    set centre [uplevel #0 $centre_script]
    set cells {BUFx4f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    set input [clock_input $root]
    while {$aim - $centre > 3.0 && $added < 24 && [llength $cells] > 0} {
        set driver [$input getNet]
        lassign [inst_centre $root] x y
        set name "[$root getName]_$pad_tag$added"
        set pad [clock_buffer $name [lindex $cells 0] $x [expr {$y + 0.27}] $driver]
        $input disconnect
        $input connect [[$pad findITerm Y] getNet]
        uplevel #0 $pad_refresh
        set next [uplevel #0 $centre_script]
        if {abs($aim - $next) >= abs($aim - $centre)} {
            $input disconnect
            $input connect $driver
            odb::dbNet_destroy [[$pad findITerm Y] getNet]
            odb::dbInst_destroy $pad
            uplevel #0 $pad_refresh
            # A step that overshoots is tried again with the faster cell.
            set cells [lrange $cells 1 end]
            continue
        }
        set centre $next
        incr added
    }
    return [list $added $centre]
}

# Clock gates of a feed, reached through the feed's own tree of buffers,
# each as {gate register_pins}
proc feed_gates {feed} {
    set nets [list [[$feed findITerm Y] getNet]]
    foreach buffer [tree_buffers [lindex $nets 0]] {
        lappend nets [[$buffer findITerm Y] getNet]
    }
    set gates {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
                set pins [tree_registers [[$inst findITerm GCLK] getNet]]
                if {[llength $pins] > 0} {
                    lappend gates [list $inst $pins]
                }
            }
        }
    }
    return $gates
}

# The gates under each feed are padded until the centre of every gate's
# registers meets the latest gate's of the same feed; one line a gate goes
# to the report channel.
proc match_feed_gates {channel} {
    set block [ord::get_db_block]
    foreach feed_name {clock_gates_ports clock_gates_0 clock_gates_1 clock_gates_2 clock_gates_3
                       clock_gates_4 clock_gates_5 clock_gates_6 clock_gates_7} {
        set feed [$block findInst $feed_name]
        if {$feed eq "NULL"} {
            continue
        }
        set gates {}
        foreach gate [feed_gates $feed] {
            lassign $gate inst pins
            lappend gates [list $inst $pins [mean_arrival $pins]]
        }
        if {[llength $gates] < 2} {
            continue
        }
        set latest -inf
        foreach gate $gates {
            set latest [expr {max($latest, [lindex $gate 2])}]
        }
        foreach gate $gates {
            lassign $gate inst pins before
            lassign [pad_branch $inst $latest "mean_arrival [list $pins]"] added after
            puts $channel [format "%-58s %6d %10.1f %7d %10.1f" [$inst getName] [llength $pins] $before $added $after]
        }
    }
}

# Branches of the top's tree below the taps, as name -> {root pins offset}:
# the local roots, the partition pins (offset by the centre of the
# partition's own tree) and the feeds of the clock gates.
proc clock_branches {partition_centre} {
    set block [ord::get_db_block]
    set branches {}
    for {set channel 0} {$channel < 8} {incr channel} {
        set root [$block findInst clock_local_$channel]
        dict set branches local_$channel [list $root [tree_registers [[$root findITerm Y] getNet]] 0.0]
        set pin_root [$block findInst clock_pin_$channel]
        dict set branches partition_$channel [list $pin_root [list [get_pins u_ch$channel/core_clk]] $partition_centre]
    }
    foreach name {clock_local_ports clock_gates_ports clock_gates_0 clock_gates_1 clock_gates_2 clock_gates_3
                  clock_gates_4 clock_gates_5 clock_gates_6 clock_gates_7} {
        set root [$block findInst $name]
        if {$root ne "NULL"} {
            dict set branches [string map {clock_ {}} $name] [list $root [tree_registers [[$root findITerm Y] getNet]] 0.0]
        }
    }
    return $branches
}
