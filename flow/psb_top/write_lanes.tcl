# ----------------------------------------------------------------------------
# write_lanes.tcl : the PHY write lanes of the top, from partition pin to port
# ----------------------------------------------------------------------------

# Each write pin (phyN_wdata, phyN_cmd) and each forwarded clock pin
# (phyN_dfi_clk_fwd) is driven from its partition's pin through a short chain
# of cells at the top: the port buffer, and the delay cells that the routed
# sessions add. The write window compares every write pin with the forwarded
# clock of its channel, so a delay that one lane gets, every lane of the
# channel and its forwarded clock get as well.

source $flow_common/clock.tcl

# The cells that pad a lane, from the shortest delay to the longest
set write_pad_masters {
    BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
    HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
}

proc write_ports {channel} {
    get_ports "phy${channel}_wdata\[*\] phy${channel}_cmd\[*\]"
}

proc write_lane_names {channel} {
    set names [lmap port [write_ports $channel] {get_full_name $port}]
    lappend names phy${channel}_dfi_clk_fwd
    return $names
}

# The cells and nets between the partition pin and the port, from the port
# back: a dict with insts (port side first) and nets (the last one is the net
# that the partition pin drives).
proc lane_chain {port_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port_name] getNet]
    set insts {}
    set nets {}
    while {$net ne "NULL"} {
        lappend nets $net
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] getName] eq "psb_channel"} {
            break
        }
        lappend insts $driver
        set net [[$driver findITerm A] getNet]
    }
    dict create insts $insts nets $nets
}

# STA pin of an odb instance terminal
proc iterm_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    get_pins [string map {[ \\[ ] \\]} $name]
}

# A new delay cell right after the partition pin of one lane, placed at the
# first cell that the pin drives. Returns the new instance's name.
proc pad_lane {port_name master} {
    set chain [lane_chain $port_name]
    set first_net [lindex [dict get $chain nets] end]
    set loads {}
    foreach iterm [$first_net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "psb_channel"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "write lane $port_name: no load on the partition's pin"
    }
    lassign [inst_centre [[lindex $loads 0] getInst]] x y
    set pins [lmap iterm $loads {iterm_pin $iterm}]
    set pad [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
                 -buffer_name write_pad]
    return [get_full_name $pad]
}

# The pad of one lane, or an empty string
proc lane_pad {port_name} {
    foreach inst [dict get [lane_chain $port_name] insts] {
        if {[string match write_pad* [$inst getName]]} {
            return [$inst getName]
        }
    }
    return ""
}

# Worst slack of each of the given ports on one side, over the given scenes
proc port_slack_dict {ports side scenes} {
    set slacks {}
    foreach path [find_timing_paths -to $ports -path_delay $side -scenes $scenes \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

# Worst setup and hold slack over one channel's write pins in the given scenes
proc write_slacks {channel scenes} {
    port_slacks [write_ports $channel] $scenes
}

# Hold the lanes of every channel against repair, or free them
proc hold_write_lanes {on} {
    for {set channel 0} {$channel < 8} {incr channel} {
        foreach name [write_lane_names $channel] {
            set chain [lane_chain $name]
            foreach inst [dict get $chain insts] {
                $inst setDoNotTouch $on
            }
            foreach net [dict get $chain nets] {
                $net setDoNotTouch $on
            }
        }
    }
}
