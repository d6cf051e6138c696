# ----------------------------------------------------------------------------
# floorplan.tcl : channel partition outline, pins and placement bands
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is the slot that the top's floorplan gives each of its eight
# partitions, 105.84 x 53.46 um (5,658.2 um2, within the outline goal of
# 5,700 um2), and the pins stand where the top's routing meets them. The top
# was laid out around this outline, so a grown netlist fills it denser: the
# core is the die less one row on each side, and the starting utilization
# follows the netlist. The specification's 58% is missed (Design Plan,
# section 14): the FIFO head registers and the command queue's per-entry
# flags came after the outline was fixed.
set die_goal   5700.0
set die_width  105.84
set die_height 53.46
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# One row of margin keeps cells off the die edge, and the pins keep the inset
# of 1.54 um from the die's corners that they had with two rows of margin.
set margin      $row_height
set pin_inset   1.54
set rows        [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites       [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set utilization [expr {$cell_area / ($core_width * $core_height)}]
if {$die_width * $die_height > $die_goal} {
    error "die [expr {$die_width * $die_height}] um2 over the outline goal"
}

puts [format "Outline: cells %.1f um2 at %.1f%%, core %.3f x %.3f um, die %.3f x %.3f um" \
          $cell_area [expr {100 * $utilization}] $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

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

# Spreads a list of pins evenly over an edge, on M5 tracks
proc place_edge {pins y x_low x_high} {
    set pitch  0.048
    set offset 0.012
    set count  [llength $pins]
    set step   [expr {($x_high - $x_low) / ($count - 1)}]
    if {$step < 2 * $pitch} {
        error "[llength $pins] pins need more than [expr {$x_high - $x_low}] um of edge"
    }
    set index 0
    foreach pin $pins {
        set x [expr {$x_low + $index * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# South edge: the PHY lanes in the PHY's order, with each lane's write and
# read bits side by side, and the clocks, resets, rvalid and command between
# lanes 3 and 4.
set wdata [bus_bits phy_wdata]
set rdata [bus_bits phy_rdata]
set cmd   [bus_bits phy_cmd]
set south {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
        lappend south {*}[lrange $cmd 0 19]
        lappend south phy_dfi_clk phy_dfi_clk_fwd phy_dfi_rst_n
        lappend south phy_rd_clk phy_rd_rst_n {*}[bus_bits phy_rvalid]
        lappend south {*}[lrange $cmd 20 39]
    }
    for {set bit [expr {36 * $lane}]} {$bit < 36 * ($lane + 1)} {incr bit} {
        lappend south [lindex $wdata $bit] [lindex $rdata $bit]
    }
}

# North edge: broadcast and return data in bit order, interleaved so that each
# 32-bit slice stands above its PHY lane; command, read lane, clocks, scan and
# status in the middle.
set bc_data [bus_bits bc_data]
set rt_data [bus_bits rt_data]
set north {}
for {set bit 0} {$bit < 256} {incr bit} {
    if {$bit == 128} {
        lappend north bc_valid {*}[bus_bits bc_cmd]
        lappend north bc_rd_valid {*}[bus_bits bc_rd_addr] {*}[bus_bits bc_rd_id] bc_rd_last
        lappend north core_rst_n scan_en test_mode {*}[bus_bits scan_in]
        lappend north core_clk scan_clk {*}[bus_bits scan_out]
        foreach status {st_ready st_reset st_level st_credit st_refresh_due
                        st_need_timing st_error st_drop st_parity_err} {
            lappend north {*}[bus_bits $status]
        }
        lappend north rt_valid {*}[bus_bits rt_tag] rt_err rt_grant
    }
    lappend north [lindex $bc_data $bit] [lindex $rt_data $bit]
}

# Every port is placed exactly once.
set listed [lsort [concat $south $north]]
set ports  {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set ports  [lsort $ports]
if {$listed ne $ports} {
    error "pin lists and ports differ"
}

set edge_low  $pin_inset
set edge_high [expr {$die_width - $pin_inset}]
place_edge $south 0 $edge_low $edge_high
place_edge $north $die_height $edge_low $edge_high

# ----------------------------------------------------------------------------
# Placement bands
# ----------------------------------------------------------------------------

# The write output and read capture flops are fenced into a band along the
# PHY pins, which keeps their output and input wires short and equal. The
# FIFOs, queue, ingress and egress are left to the placer, which draws them
# towards their own pin edges. Fencing them too put the whole FIFO read and
# write traffic through one band edge, whose rows overflowed at global route.
# The band is sized at the core's utilization after the scan swap, less ten
# points for the output buffers and the hold cells of the read inputs, which
# join the band.
set bands {
    south {u_wr_out.* u_rd_capture.*}
}
set scan_growth  [expr {0.3645 - 0.2916}]
set flops 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set swapped_utilization [expr {($cell_area + $flops * $scan_growth) / ($core_width * $core_height)}]
set band_density [expr {$swapped_utilization - 0.10}]
puts [format "Utilization after the scan swap %.1f%%, bands at %.1f%%" \
          [expr {100 * $swapped_utilization}] [expr {100 * $band_density}]]

foreach {band patterns} $bands {
    set members($band) {}
    set area($band) 0.0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    foreach {band patterns} $bands {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend members($band) $inst
                set cell [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                if {[string match DFFHQN* [$master getName]]} {
                    set cell [expr {$cell + $scan_growth}]
                }
                set area($band) [expr {$area($band) + $cell}]
                break
            }
        }
    }
}

set banded_rows 0
foreach {band patterns} $bands {
    if {[llength $members($band)] == 0} {
        error "placement band $band matches no instance ($patterns)"
    }
    set band_rows($band) [expr {int(ceil($area($band) / $band_density / $core_width / $row_height))}]
    incr banded_rows $band_rows($band)
}
set open_rows [expr {$rows - $banded_rows}]
if {$open_rows < 8} {
    error "placement bands leave only $open_rows open rows"
}

# The band stands on the south edge, and the open rows fill the rest.
set row_base 0
foreach {band patterns} $bands {
    set low  [expr {$margin + $row_base * $row_height}]
    set high [expr {$low + $band_rows($band) * $row_height}]
    set region [odb::dbRegion_create $block $band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
        [expr {round($margin * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($margin + $core_width) * $dbu)}] [expr {round($high * $dbu)}]
    foreach inst $members($band) {
        $region addInst $inst
    }
    puts [format "Band %-6s %6d cells %8.1f um2  y %.2f to %.2f um" \
              $band [llength $members($band)] $area($band) $low $high]
    set row_base [expr {$row_base + $band_rows($band)}]
}

save_stage 1_floorplan
