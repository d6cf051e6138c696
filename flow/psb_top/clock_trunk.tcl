# ----------------------------------------------------------------------------
# clock_trunk.tcl : core_clk trunk, taps and local trees
# ----------------------------------------------------------------------------

set stage_input    4_place
set timing_corners SS
source [file join [file dirname [info script]] setup.tcl]
source $flow_common/clock.tcl
set reports $results/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

proc iterm_centre {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# The clock multiplexer drives the partitions' core_clk pins and every top
# register. It stands at the core_clk port, so that the whole trunk carries
# the selected clock.
set partitions {}
for {set channel 0} {$channel < 8} {incr channel} {
    lappend partitions [$block findInst u_ch$channel]
}
set root_net [[[lindex $partitions 0] findITerm core_clk] getNet]
set root_driver ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_driver [$iterm getInst]
    }
}
if {$root_driver eq ""} {
    error "the partitions' core_clk net [$root_net getName] has no driving cell"
}
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

# The multiplexer's AND-OR cell is the strongest of its kind, since it
# drives the trunk's first wire with the full clock slew.
set mux_master [[ord::get_db] findMaster AO22x2_ASAP7_75t_L]
if {[[$root_driver getMaster] getName] ne "AO22x1_ASAP7_75t_L" || $mux_master eq "NULL"} {
    error "clock root [$root_driver getName] is not the expected AO22 cell"
}
$root_driver swapMaster $mux_master

# The port lies above the SRAM row, whose rows carry no cells, so the
# multiplexer stands in the first rows under the lowest macro beneath the
# port, where the legalizer puts it on a row.
set root_y [expr {$core_top - 3 * 0.27}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"
        && [$box xMin] / double($dbu) < $port_x + 10.0
        && [$box xMax] / double($dbu) > $port_x - 10.0
        && [$box yMax] / double($dbu) > $core_top - 60.0} {
        set root_y [expr {min($root_y, [$box yMin] / double($dbu) - 2.0 - 3 * 0.27)}]
    }
}
$root_driver setLocation [expr {round($port_x * $dbu) - [$mux_master getWidth] / 2}] \
    [expr {round($root_y * $dbu)}]
$root_driver setPlacementStatus PLACED
puts "Clock root [$root_driver getName] at the core_clk port, x = [format %.2f $port_x] um"

# SRAM clock pins come off for now and join the register trees in the next
# stage, beside the registers that they serve.
set sram_pins {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x64"} {
        lappend sram_pins [[$iterm getInst] getName]
        $iterm disconnect
    }
}
set channel [open $results/sram_clock_pins.txt w]
puts $channel [join $sram_pins \n]
close $channel

# ----------------------------------------------------------------------------
# Tap points
# ----------------------------------------------------------------------------

# One tap stands above each partition's core_clk pin. The trunk runs at the
# height of the taps, just above the partitions' north pin fields, so that
# every partition pin is a short drop from its tap.
set trunk_y 0.0
foreach partition $partitions {
    lassign [iterm_centre [$partition findITerm core_clk]] x y
    lappend tap_x $x
    set pin_y $y
    set trunk_y [expr {max($trunk_y, [[$partition getBBox] yMax] / double($dbu) + 4.0)}]
}

# The trunk is a binary tree over the eight taps, each branch point halfway
# between the two that it feeds, so both wires out of a branch point have
# the same length at every level.
proc midpoint {a b} {
    return [expr {($a + $b) / 2.0}]
}
set level3 $tap_x
set level2 {}
foreach {a b} $level3 {
    lappend level2 [midpoint $a $b]
}
set level1 {}
foreach {a b} $level2 {
    lappend level1 [midpoint $a $b]
}
set level0 [midpoint {*}$level1]

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

set trunk_cell BUFx16f_ASAP7_75t_L
set pin_cell   BUFx12f_ASAP7_75t_L
set local_cell BUFx12f_ASAP7_75t_L
set trunk_nets {}

# The multiplexer's own cell is small, so a trunk cell beside it drives the
# drop from the north edge to the trunk.
set drive [clock_buffer clock_trunk_drive $trunk_cell $port_x [expr {$root_y - 2 * 0.27}] $root_net]
set drive_net [[$drive findITerm Y] getNet]
set root [clock_buffer clock_trunk_root $trunk_cell $level0 $trunk_y $drive_net]
lappend trunk_nets [$drive_net getName] [[[$root findITerm Y] getNet] getName]

# The root's net would run 2 p to each first branch point: on run t16,
# routed on M6 and M7, its far end had 354 ps of slew at SS (limit 320), so
# a repeater stands halfway on each half.
set index 0
foreach x $level1 {
    set repeater [clock_buffer clock_trunk_rep_$index $trunk_cell [midpoint $level0 $x] $trunk_y \
                      [[$root findITerm Y] getNet]]
    set buffer [clock_buffer clock_trunk_l1_$index $trunk_cell $x $trunk_y [[$repeater findITerm Y] getNet]]
    lappend level1_buffers $buffer
    lappend trunk_nets [[[$buffer findITerm Y] getNet] getName]
    incr index
}
set index 0
foreach x $level2 {
    set parent [lindex $level1_buffers [expr {$index / 2}]]
    set buffer [clock_buffer clock_trunk_l2_$index $trunk_cell $x $trunk_y [[$parent findITerm Y] getNet]]
    lappend level2_buffers $buffer
    lappend trunk_nets [[[$buffer findITerm Y] getNet] getName]
    incr index
}

# Each tap drives a buffer at its partition's core_clk pin, with the clock
# gate of the partition's scan_clk pin beside it, and the root of the local
# tree of the top registers nearest to it.
for {set channel 0} {$channel < 8} {incr channel} {
    set x [lindex $tap_x $channel]
    set parent [lindex $level2_buffers [expr {$channel / 2}]]
    set tap [clock_buffer clock_tap_$channel $trunk_cell $x $trunk_y [[$parent findITerm Y] getNet]]
    set tap_net [[$tap findITerm Y] getNet]
    lappend trunk_nets [$tap_net getName]
    set pin_buffer [clock_buffer clock_pin_$channel $pin_cell $x [expr {$pin_y + 1.0}] $tap_net]
    set pin_net [[$pin_buffer findITerm Y] getNet]
    set partition_pin [[lindex $partitions $channel] findITerm core_clk]
    $partition_pin disconnect
    $partition_pin connect $pin_net

    # The clock gate that passes the trunk to the partition's scan_clk pin in
    # test mode stands beside the pin buffer and hangs on the tap's net, as
    # the pin buffer does. Behind the pin buffer, as in run t11, the gate's
    # own delay put the scan_clk pin about 30 ps after the core_clk pin at
    # FF, on top of the 27 ps by which the partition's shift view clocks its
    # inputs later than its functional view (hold arcs of bc_data), and the
    # partitions' inputs missed hold in shift by up to 65 ps at BC.
    set scan_gate ""
    foreach iterm [[[[lindex $partitions $channel] findITerm scan_clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set scan_gate [$iterm getInst]
        }
    }
    if {$scan_gate eq ""} {
        error "u_ch$channel/scan_clk has no clock gate on its net"
    }
    $scan_gate setLocation [expr {round(($x + 1.5) * $dbu)}] [expr {round(($pin_y + 1.0) * $dbu)}]
    $scan_gate setPlacementStatus PLACED
    [$scan_gate findITerm CLK] disconnect
    [$scan_gate findITerm CLK] connect $tap_net
    set local_root($channel) [clock_buffer clock_local_$channel $local_cell $x [expr {$trunk_y + 2.0}] $tap_net]
}

# ----------------------------------------------------------------------------
# NoC port registers
# ----------------------------------------------------------------------------

# The registers at the NoC ports are timed against one mean clock arrival, so
# they share one local tree of their own, fed from the trunk's drive cell near the
# north pins. A port register behind a clock gate brings its gate.
proc noc_ports {direction} {
    set ports {}
    foreach port [get_ports -filter "direction == $direction" noc_*] {
        lappend ports $port
    }
    return $ports
}
set port_insts {}
foreach pin [get_fanout -from [noc_ports input] -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
        lappend port_insts [get_full_name $cell]
    }
}
foreach pin [get_fanin -to [noc_ports output] -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
        lappend port_insts [get_full_name $cell]
    }
}
set port_sinks {}
foreach name [lsort -unique $port_insts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    # Up through one clock gate to the sink on the root net
    set net [$clock_pin getNet]
    if {[$net getName] ne [$root_net getName]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set clock_pin [[$iterm getInst] findITerm CLK]
            }
        }
    }
    if {[[$clock_pin getNet] getName] eq [$root_net getName]} {
        dict set port_sinks [[$clock_pin getInst] getName] $clock_pin
    }
}
set ports_x 0.0
set ports_y 0.0
dict for {name iterm} $port_sinks {
    lassign [iterm_centre $iterm] x y
    set ports_x [expr {$ports_x + $x}]
    set ports_y [expr {$ports_y + $y}]
}
set port_count [dict size $port_sinks]
if {$port_count == 0} {
    error "no NoC port registers found on [$root_net getName]"
}
set port_root [clock_buffer clock_local_ports $local_cell [expr {$ports_x / $port_count}] \
                   [expr {$ports_y / $port_count}] $drive_net]

# ----------------------------------------------------------------------------
# Sinks to taps
# ----------------------------------------------------------------------------

set moved 0
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {$inst eq $drive} {
        continue
    }
    if {[dict exists $port_sinks [$inst getName]]} {
        set target [[$port_root findITerm Y] getNet]
    } else {
        lassign [iterm_centre $iterm] x y
        set nearest 0
        for {set channel 1} {$channel < 8} {incr channel} {
            if {abs($x - [lindex $tap_x $channel]) < abs($x - [lindex $tap_x $nearest])} {
                set nearest $channel
            }
        }
        set target [[$local_root($nearest) findITerm Y] getNet]
    }
    $iterm disconnect
    $iterm connect $target
    incr moved
}
puts "Clock sinks moved to the local roots: $moved, $port_count of them to the NoC port tree"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The clock gate wrapper instantiates the smallest gate, which drove the first
# buffer of its branch with over 200 ps of slew. Every gate on the top's
# tree takes the three-times cell, which the branch's own buffers then follow.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set resized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $gate_master
        incr resized
    }
}
puts "Clock gates resized: $resized"

# A gate whose registers lie in groups far apart is cloned, one gate for each
# group, all with the same clock, enable and test pins. The NoC write skid
# buffer's slice of bits 64 to 127 lay partly under the west end of the SRAM
# span and partly under the east end, 370 um apart, and the tree behind its
# one gate brought those registers 150 ps after the other port registers
# (run t10, 670 to 698 ps at SS against a mean of 566). The registers are
# sorted by x and cut wherever the next one lies more than 30 um beyond the
# last or the group would grow wider than 60 um.
proc gate_groups {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [iterm_centre $iterm] x y
            lappend sinks [list $x $iterm]
        }
    }
    set groups {}
    set group {}
    foreach sink [lsort -real -index 0 $sinks] {
        set x [lindex $sink 0]
        if {[llength $group] > 0 && ($x - [lindex $group end 0] > 30.0 || $x - [lindex $group 0 0] > 60.0)} {
            lappend groups $group
            set group {}
        }
        lappend group $sink
    }
    if {[llength $group] > 0} {
        lappend groups $group
    }
    return $groups
}
set cloned_gates 0
set clone_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
    }
    set to_block 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
            set to_block 1
        }
    }
    if {$to_block} {
        continue
    }
    set groups [gate_groups $inst]
    if {[llength $groups] < 2} {
        continue
    }
    # The original gate keeps the largest group.
    set largest 0
    for {set index 1} {$index < [llength $groups]} {incr index} {
        if {[llength [lindex $groups $index]] > [llength [lindex $groups $largest]]} {
            set largest $index
        }
    }
    set number 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        if {$index == $largest} {
            continue
        }
        incr number
        set name "[$inst getName]_clone$number"
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        foreach pin {CLK ENA SE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$clone findITerm $pin] connect $net
            }
        }
        set gclk [odb::dbNet_create $block "${name}_gclk"]
        $gclk setSigType CLOCK
        [$clone findITerm GCLK] connect $gclk
        foreach sink [lindex $groups $index] {
            set iterm [lindex $sink 1]
            $iterm disconnect
            $iterm connect $gclk
        }
        $clone setLocation {*}[$inst getLocation]
        $clone setPlacementStatus PLACED
        incr clone_count
    }
    incr cloned_gates
}
global_connect
puts "Clock gates cloned by register group: $cloned_gates gates, $clone_count clones"

# Placement leaves a gate near the logic of its enable, and the registers
# that it clocks can lie 100 um away, which the branch behind the gate then
# crosses with a chain of buffers. Every gate moves to the centre of its
# registers before the trees are built.
set moved_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set to_block 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [iterm_centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
            if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                set to_block 1
            }
        }
    }
    if {$count == 0 || $to_block} {
        continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $count * $dbu) - [$master getWidth] / 2}] \
        [expr {round($sum_y / $count * $dbu) - [$master getHeight] / 2}]
    incr moved_gates
}
puts "Clock gates moved to their registers: $moved_gates"

# The clock gates of each local tree get a feed of their own from the tap, so
# that every gate sits near the root of its branch. Built with the registers,
# a gate became a leaf five buffers deep, and its registers came 350 ps after
# the ungated ones.
proc split_gates {root} {
    set net  [[$root findITerm Y] getNet]
    set gates {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $iterm
        }
    }
    if {[llength $gates] == 0} {
        return ""
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $gates {
        lassign [iterm_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $gates]
    set name [string map {clock_local clock_gates} [$root getName]]
    set feed [clock_buffer $name [[$root getMaster] getName] [expr {$sum_x / $count}] \
                  [expr {$sum_y / $count}] [[$root findITerm A] getNet]]
    foreach iterm $gates {
        $iterm disconnect
        $iterm connect [[$feed findITerm Y] getNet]
    }
    return $feed
}
set roots [list $port_root]
for {set channel 0} {$channel < 8} {incr channel} {
    lappend roots $local_root($channel)
}
set gate_feeds {}
foreach root $roots {
    set feed [split_gates $root]
    if {$feed ne ""} {
        lappend gate_feeds $feed
    }
}

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# The trunk keeps to the two top signal layers, each level matched in length
# (hook trunk_routing). Up to run t15 the trunk had a non-default rule of
# twice the width and spacing, which the router wrote as tapers of the least
# width (the kit's cuts and width table allow no wider clock wire), so it
# bought nothing; global routing then took parts of the trunk onto M2.
layout_hook trunk_routing
detailed_placement

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------

# Each local root is a clock of its own while the trees are built, so that
# the builder balances the gated branches under it and leaves the trunk as
# it stands. The real clocks come back in the next stage.
delete_clock -all
set local_clocks {}
for {set channel 0} {$channel < 8} {incr channel} {
    create_clock -name local_$channel -period 1000 [get_pins [$local_root($channel) getName]/Y]
    lappend local_clocks local_$channel
}
create_clock -name local_ports -period 1000 [get_pins [$port_root getName]/Y]
foreach feed $gate_feeds {
    create_clock -name [$feed getName] -period 1000 [get_pins [$feed getName]/Y]
    lappend local_clocks [$feed getName]
}
set gate_count 0
foreach feed $gate_feeds {
    foreach iterm [[[$feed findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set gate [[$iterm getInst] getName]
            create_clock -name gate_$gate_count -period 1000 [get_pins $gate/GCLK]
            incr gate_count
        }
    }
}
puts "Local trees: [llength $local_clocks] roots and $gate_count gated branches"
set_propagated_clock [all_clocks]

# The sink slew aim keeps the register clock pins under 60 ps at TT. Aimed at
# 80 ps on the placement estimate, 75 clock pins of the return links came to
# 79.4 ps at TT once routed (sign-off of run t10): the routed wires are slower
# than the estimate, so the aim is 55 ps at SS.
clock_tree_synthesis -root_buf $local_cell \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_sink_slew 55 -max_skew 40
detailed_placement
estimate_parasitics -placement

set channel [open $reports/5_1_trunk_local.rpt w]
puts $channel [format "%-12s %7s %9s %9s %7s" tree sinks early_ps late_ps skew_ps]
foreach clock [concat $local_clocks local_ports] {
    lassign [clock_arrivals [get_clocks $clock]] early late spread count
    puts $channel [format "%-12s %7d %9.1f %9.1f %7.1f" $clock $count $early $late $spread]
}
close $channel
report_design_area

save_stage 5_1_trunk
