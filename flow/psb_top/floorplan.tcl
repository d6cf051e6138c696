# ----------------------------------------------------------------------------
# floorplan.tcl : top outline, partition row, SRAM row, pins and regions
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# Rounds down to a grid, in microns
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

set channel_master [$db findMaster psb_channel]
set sram_master    [$db findMaster fakeram_256x64]
set channel_width  [expr {[$channel_master getWidth] / double($dbu)}]
set channel_height [expr {[$channel_master getHeight] / double($dbu)}]
set sram_width     [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height    [expr {[$sram_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------

# Each slice group holds one 64-bit slice of all four banks, as two mirrored
# pairs whose pin edges face an 8 um channel. That channel carries 2 x 139 pins
# on M3 and M5 (about 290 vertical tracks), and the back edges of the pairs
# stand 2 um apart.
set pin_channel   8.0
set pair_gap      2.0
set group_gap     4.0
set group_width   [expr {4 * $sram_width + 2 * $pin_channel + $pair_gap}]
set sram_span     [expr {4 * $group_width + 3 * $group_gap}]

# ----------------------------------------------------------------------------
# Band contents
# ----------------------------------------------------------------------------

# Expression for the cells under one generate block, whose brackets the
# netlist escapes
proc generate_name {block index {child ""}} {
    set expression [string map [list BLOCK $block INDEX $index] {^BLOCK\\?\[INDEX\\?\]\.}]
    if {$child ne ""} {
        append expression "$child\\."
    }
    return $expression
}

# Cells whose names match, and their area once the flops are swapped for
# scan flops
set scan_growth [expr {0.3645 - 0.2916}]
proc fence_area {pattern} {
    global dbu scan_growth
    set members {}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            if {[string match DFFHQN* [$master getName]]} {
                set area [expr {$area + $scan_growth}]
            }
            lappend members $inst
        }
    }
    if {[llength $members] == 0} {
        error "fence $pattern matches no instance"
    }
    return [list $members $area]
}

# Rows that a fence of this width needs for its cells at a density
proc fence_rows {pattern width density} {
    global row_height
    lassign [fence_area $pattern] members area
    return [expr {int(ceil($area / $density / $width / $row_height))}]
}

# Fence densities. With the return as a star, the port and half-tree fences
# had to be held at 12% so that their pins, and the four return buses between
# them, spread over the band's height. The chain carries one return beat past
# each cut, and its hops sit at 20%, which still leaves room for the repair
# and hold buffers of the wires that enter them. The control fence takes
# every row between the half-tree stages' base and the read fences.
set dense_fence 0.45
set tree_fence  0.20

# Every fixed point of the broadcast tree and the return chain has a fence,
# and the control units, with the return chain's root, share one under the
# SRAM row. Above each partition's pin field stand its channel tap and its
# return hop, above the u_ch1/u_ch2 and u_ch5/u_ch6 boundaries the two
# half-tree stages of the broadcast tree, and under each slice group its bank
# read register.
set port_width  [expr {$channel_width - 20.0}]
set half_width  80.0
set port_fence  {^(g_tap\\?\[INDEX\\?\]\.|g_hop\\?\[INDEX\\?\]\.)}
set half_fence  {^(g_half\\?\[INDEX\\?\]\.)}
set control_fence {^(u_cfg|u_replay|u_dispatch|u_stage_ctrl|u_ch_status|u_rst_sync|u_clk_mux|u_return\.)}
set port_rows 0
for {set channel 0} {$channel < 8} {incr channel} {
    set rows [fence_rows [string map [list INDEX $channel] $port_fence] $port_width $tree_fence]
    set port_rows [expr {max($port_rows, $rows)}]
}
set half_rows 0
foreach half {0 1} {
    set rows [fence_rows [string map [list INDEX $half] $half_fence] $half_width $tree_fence]
    set half_rows [expr {max($half_rows, $rows)}]
}
set read_rows 0
for {set slice 0} {$slice < 4} {incr slice} {
    set rows [fence_rows [generate_name g_slice $slice u_bank_read] $group_width $dense_fence]
    set read_rows [expr {max($read_rows, $rows)}]
}
set control_rows [fence_rows $control_fence $sram_span $dense_fence]

# Under the SRAM row the band holds, from the south: one free row, the port
# fences, two free rows, the control fence, two free rows, the read fences,
# one free row and the SRAM halo. Two more rows cover the snapping of the
# SRAM row to its grid.
set sram_halo  1.0
set stack_rows [expr {1 + $port_rows + 2 + $control_rows + 2 + $read_rows + 1 + 2}]
set stack_height [expr {$stack_rows * $row_height + 2 * $sram_halo + $sram_height}]

# ----------------------------------------------------------------------------
# North band height
# ----------------------------------------------------------------------------

# The partitions block M1 to M6, so every horizontal top wire runs in the band
# between them and the north edge. Over the SRAMs only M6 is free; below them
# M2, M4 and M6 are. Tracks per um of height: M6 1/0.064 = 15.6, less 9% for
# the band's M6 straps, gives 14.2; M4 1/0.048 = 20.8; M2 is counted at half
# of 27.8 for rails and cell pins, 13.9. The crossing count is measured by the
# top's placement stage at every 1 um cut inside the SRAM span
# (reports/4_place_cuts.rpt).
#
# The band is sized for 62% of the tracks at the worst cut of the placed
# design. Bands at 60% (2,895 wires on 4,809 tracks, the chain with a 130 um
# band) and 62% (2,951 on 4,756, run t9) closed global routing with at most
# one gcell edge short; at 96% (110 um) 8% of the die was over what detailed
# routing can fill, and at 129% (87 um) 15,000 edges were short. The worst
# cut of the chain lies where a hop and a tap fence straddle an end of the
# SRAM span, so it counts their local wiring as well as the band's through
# traffic: the cut between u_ch3 and u_ch4, clear of any fence, crosses about
# 1,000 wires.
set cut_wires      2895
set track_use      0.62
set tracks_sram    14.2
set tracks_open    [expr {14.2 + 20.8 + 13.9}]
set band_tracks    [expr {$cut_wires / $track_use}]
set track_height   [expr {$sram_height + 2 * $sram_halo + \
                          ($band_tracks - $sram_height * $tracks_sram) / $tracks_open}]
set band_height    [expr {max($track_height, $stack_height)}]
puts [format "Band: %.2f um for %d wires, %.2f um for the cells under the SRAM row" \
          $track_height $cut_wires $stack_height]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Partitions stand in a row over the PHY buffer strip with channels of at
# most 12 um, and the outline is held near 9:1, as the specification asks.
# With the band that the worst cut needs, 9:1 leaves end margins of about
# 370 um beyond u_ch0 and u_ch7. Four rows of margin keep the edge pins clear
# of the rows.
set margin        [expr {4 * $row_height}]
set channel_gap   12.0
set macro_grid    0.432
set end_minimum   20.0
set partition_pitch [snap [expr {$channel_width + $channel_gap}] $macro_grid]
set row_width     [expr {7 * $partition_pitch + $channel_width}]

# Under the partitions a strip of rows holds the buffers of the PHY ports,
# right between each die pin and the partition pin above it. Without it those
# buffers stood in the band, and some 4,700 wires ran over the partitions and
# back (the congestion report of the global route in the first top layout of
# this RTL). Of the eight rows, the taps' 1 um halo keeps the upper four free
# of cells; the lower four hold about 620 buffers a partition at about 35%.
set phy_rows      8
set phy_strip     [expr {$phy_rows * $row_height}]

set height [expr {2 * $margin + $phy_strip + $channel_height + $band_height}]
set width  [expr {max(9.0 * $height, $row_width + 2 * $end_minimum + 2 * $margin)}]
set height [expr {max($height, $width / 9.0)}]

set core_rows  [expr {int(ceil(($height - 2 * $margin) / $row_height))}]
set core_sites [expr {int(ceil(($width - 2 * $margin) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set core_top   [expr {$margin + $core_rows * $row_height}]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_top + $margin}]
set band_height [expr {$core_top - $margin - $phy_strip - $channel_height}]

puts [format "Outline: die %.3f x %.3f um (%.2f:1), band %.2f um, SRAM span %.2f um" \
          $die_width $die_height [expr {$die_width / $die_height}] $band_height $sram_span]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# u_ch0 at the west end in the PHY's channel order. Every copy is R0, since a
# flip about x would turn the PHY pins north.
set row_start [snap [expr {($die_width - $row_width) / 2.0}] $macro_grid]
for {set channel 0} {$channel < 8} {incr channel} {
    set x($channel) [expr {$row_start + $channel * $partition_pitch}]
    place_macro -macro_name u_ch$channel -location [list $x($channel) [expr {$margin + $phy_strip}]] \
        -orientation R0 -exact
    [$block findInst u_ch$channel] setPlacementStatus FIRM
}
set partition_base [expr {$margin + $phy_strip}]
set partition_top  [expr {$partition_base + $channel_height}]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Bank b of slice s is placed by its name. Banks 0 and 2 are mirrored so that
# their pins face banks 1 and 3 across the pin channel.
set sram_y [expr {floor(($core_top - $sram_halo - $sram_height) / 0.048) * 0.048}]
set span_start [snap [expr {($die_width - $sram_span) / 2.0}] $macro_grid]
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    if {![regexp {g_bank\\?\[([0-3])\\?\].*g_slice\\?\[([0-3])\\?\]} [$inst getName] -> bank slice]} {
        error "SRAM [$inst getName] has no bank and slice in its name"
    }
    set group_x [expr {$span_start + $slice * ($group_width + $group_gap)}]
    set pair_x  [expr {$group_x + ($bank / 2) * (2 * $sram_width + $pin_channel + $pair_gap)}]
    if {$bank % 2 == 0} {
        set orient MY
        set sram_x $pair_x
    } else {
        set orient R0
        set sram_x [expr {$pair_x + $sram_width + $pin_channel}]
    }
    set sram_x [snap $sram_x 0.048]
    place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] \
        -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set slice_span($slice) [list $group_x [expr {$group_x + $group_width}]]
    incr srams
}
if {$srams != 16} {
    error "expected 16 staging SRAMs, found $srams"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No cells in the SRAM row or in the channels between partitions: rows that
# narrow get no well taps, and the channels only pass wires.
set span_end [expr {$span_start + $sram_span}]
create_blockage -region [list [expr {$span_start - $sram_halo}] [expr {$sram_y - $sram_halo}] \
                             [expr {$span_end + $sram_halo}] $core_top]
for {set channel 0} {$channel < 7} {incr channel} {
    create_blockage -region [list [expr {$x($channel) + $channel_width}] $partition_base \
                                 $x([expr {$channel + 1}]) $partition_top]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# PHY pins stand on the south edge exactly under the partition pins that they
# feed, on the same M5 track.
set phy_pins 0
foreach mterm [$channel_master getMTerms] {
    set pin [$mterm getName]
    if {![string match phy_* $pin]} {
        continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    for {set channel 0} {$channel < 8} {incr channel} {
        set port [string map [list phy_ phy${channel}_] $pin]
        place_pin -pin_name $port -layer M5 -location [list [expr {$x($channel) + $pin_x}] 0] \
            -force_to_die_boundary
        incr phy_pins
    }
}

# Bits of a bus in ascending order, or the scalar port itself
proc bus_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return $name
    }
    set bits {}
    set pattern [string map [list NAME $name] {^NAME\[([0-9]+)\]$}]
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {[llength $bits] == 0} {
        error "no port $name"
    }
    set ordered {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
    return $ordered
}

# Spreads pins evenly over a stretch of the north edge, on M7 tracks
proc place_north {pins x_low x_high} {
    global die_height
    set pitch  0.064
    set offset 0.016
    set count  [llength $pins]
    set step   [expr {$count > 1 ? ($x_high - $x_low) / ($count - 1) : 0}]
    if {$count > 1 && $step < 2 * $pitch} {
        error "$count pins need more than [expr {$x_high - $x_low}] um of edge"
    }
    set index 0
    foreach pin $pins {
        set pin_x [expr {$x_low + $index * $step}]
        set pin_x [expr {$offset + round(($pin_x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $pin -layer M7 -location [list $pin_x $die_height] -force_to_die_boundary
        incr index
    }
    return $count
}

# NoC data pins above their slice group, write and read bits side by side
set north_pins 0
set wdata [bus_bits noc_wdata]
set rdata [bus_bits noc_rdata]
for {set slice 0} {$slice < 4} {incr slice} {
    set pins {}
    for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
        lappend pins [lindex $wdata $bit] [lindex $rdata $bit]
    }
    lassign $slice_span($slice) low high
    incr north_pins [place_north $pins [expr {$low + 1.0}] [expr {$high - 1.0}]]
}

# Clock, reset and mode pins at the centre, in the gap between slices 1 and 2.
# noc_wvalid and noc_rready stand there too. The first reaches the write
# skid buffer, whose 261 data registers lie under the write data pins of all
# four slices; from the west flank its wire ran the whole SRAM span, and 23
# of those registers missed setup at SS by up to 15.2 ps (run t8), when it
# still reached their load enable. The second enables the clock gate of the read data output registers, which the
# clock tree reaches about 250 ps before the registers; from the east flank
# it missed setup by 21 ps (trial on run t9's database).
set centre_low  [expr {[lindex $slice_span(1) 1] + 0.5}]
set centre_high [expr {[lindex $slice_span(2) 0] - 0.5}]
incr north_pins [place_north {core_rst_n core_clk scan_clk noc_wvalid noc_rready} $centre_low $centre_high]

# Write address, write control and response on the west flank, read address
# and read control on the east, each with the scan ports of its own half
set west {}
foreach bus {noc_awvalid noc_awready noc_awid noc_awaddr noc_awlen noc_awsize noc_awburst
             noc_wready noc_wstrb noc_wlast noc_bvalid noc_bready noc_bid noc_bresp
             scan_en test_mode} {
    lappend west {*}[bus_bits $bus]
}
set east {}
foreach bus {noc_arvalid noc_arready noc_arid noc_araddr noc_arlen noc_arsize noc_arburst
             noc_rvalid noc_rid noc_rresp noc_rlast} {
    lappend east {*}[bus_bits $bus]
}
set scan_in  [bus_bits scan_in]
set scan_out [bus_bits scan_out]
for {set chain 0} {$chain < [llength $scan_in]} {incr chain} {
    set side [expr {$chain <= 12 ? "west" : "east"}]
    lappend $side [lindex $scan_in $chain] [lindex $scan_out $chain]
}
# The flank pins keep close to the SRAM span, since the control fence that
# serves them lies under it.
set flank_width 80.0
incr north_pins [place_north $west [expr {$span_start - 2.0 - $flank_width}] [expr {$span_start - 2.0}]]
incr north_pins [place_north $east [expr {$span_end + 2.0}] [expr {$span_end + 2.0 + $flank_width}]]

set ports [llength [$block getBTerms]]
if {$phy_pins + $north_pins != $ports} {
    error "placed [expr {$phy_pins + $north_pins}] of $ports ports"
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

proc make_fence {name pattern x_low x_high y_low rows} {
    global block row_height
    lassign [fence_area $pattern] members area
    set y_high [expr {$y_low + $rows * $row_height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [microns $x_low] [microns $y_low] [microns $x_high] [microns $y_high]
    foreach inst $members {
        $region addInst $inst
    }
    puts [format "Fence %-8s %5d cells %8.1f um2  x %6.1f to %6.1f  y %6.2f to %6.2f  %3.0f%%" \
              $name [llength $members] $area $x_low $x_high $y_low $y_high \
              [expr {100.0 * $area / (($x_high - $x_low) * ($y_high - $y_low))}]]
    return $y_high
}

# Channel taps and return capture registers over the middle of each pin field
set port_base [expr {$partition_top + $row_height}]
for {set channel 0} {$channel < 8} {incr channel} {
    set x_low [expr {$x($channel) + ($channel_width - $port_width) / 2.0}]
    set port_top [make_fence port$channel [string map [list INDEX $channel] $port_fence] \
                      $x_low [expr {$x_low + $port_width}] $port_base $port_rows]
}

# Half-tree stages above the port fences, centred on their partition boundary
set upper_base [expr {$port_top + 2 * $row_height}]
foreach {half left} {0 1 1 5} {
    set centre [expr {$x($left) + $channel_width + $channel_gap / 2.0}]
    make_fence half$half [string map [list INDEX $half] $half_fence] \
        [expr {$centre - $half_width / 2.0}] [expr {$centre + $half_width / 2.0}] $upper_base $half_rows
}

# Bank read registers just under their slice group
set read_base [expr {$sram_y - $sram_halo - ($read_rows + 1) * $row_height}]
set read_base [expr {$margin + [snap [expr {$read_base - $margin}] $row_height]}]
if {$read_base < $upper_base + ($control_rows + 2) * $row_height} {
    error "the control fence does not fit under the read fences"
}

# Control units across the SRAM span, from the half-tree stages' base to two
# rows under the read fences
set control_rows [expr {int(round(($read_base - $upper_base) / $row_height)) - 2}]
make_fence control $control_fence $span_start $span_end $upper_base $control_rows

for {set slice 0} {$slice < 4} {incr slice} {
    lassign $slice_span($slice) low high
    make_fence read$slice [generate_name g_slice $slice u_bank_read] $low $high $read_base $read_rows
}

save_stage 1_floorplan
