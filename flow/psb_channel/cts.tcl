# ----------------------------------------------------------------------------
# cts.tcl : channel partition clock trees and repair after them
# ----------------------------------------------------------------------------

set stage_input   4_place
set timing_corners {SS FF}
set timing_modes   {func shift}
source [file join [file dirname [info script]] setup.tcl]
source $flow_common/clock.tcl
set reports $results/reports
file mkdir $reports
set block [ord::get_db_block]

set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Hand-built branches
# ----------------------------------------------------------------------------

# The write output flops and the forwarded clock hang on one branch of
# dfi_clk, and the read capture flops on one of rd_clk, each one buffer from
# its clock multiplexer. The write branch keeps the path outside what data and
# forwarded clock share short, and the capture branch clocks the flops before
# the read data can change at the pins (100 ps after the edge). The tree
# builder leaves both alone because every cell and net on them is dont_touch.
proc hand_branch {name mux_name source pattern leaves} {
    set block [ord::get_db_block]
    set mux [$block findInst $mux_name]
    set net [[$mux findITerm Y] getNet]

    # The multiplexer's output took the forwarded clock port's name in
    # synthesis. Once the port leaves for the chain, a net of the port's name
    # that is not the port's net is read as the port by netlist readers.
    $net rename $source

    # The multiplexer drives both roots, so it gets the strongest AO22.
    $mux swapMaster [[ord::get_db] findMaster AO22x2_ASAP7_75t_SL]
    lassign [inst_centre $mux] x y

    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match $pattern [$inst getName]] && [$iterm isInputSignal]} {
            lappend flops [list $inst {*}[inst_centre $inst]]
        }
    }
    puts "Branch $name: [llength $flops] flops"

    # The rest of the domain moves behind a main root buffer, so that the
    # multiplexer drives two buffers alone and the branch is not pushed down
    # into the tree.
    set main [clock_buffer ${name}_main BUFx16f_ASAP7_75t_L $x [expr {$y + 2.0}] $net]
    set main_net [[$main findITerm Y] getNet]
    set branch_pins [lmap flop $flops {[lindex $flop 0] findITerm CLK}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $main && [lsearch -exact $branch_pins $iterm] < 0} {
            $iterm disconnect
            $iterm connect $main_net
        }
    }

    set root [clock_buffer ${name}_root BUFx16f_ASAP7_75t_L $x [expr {$y + 1.0}] $net]
    set branch [[$root findITerm Y] getNet]
    set cells [list $root]

    # One leaf buffer for each slice of the edge, about one PHY lane
    set ordered [lsort -real -index 1 $flops]
    set per_leaf [expr {int(ceil([llength $ordered] / double($leaves)))}]
    for {set leaf 0} {$leaf < $leaves} {incr leaf} {
        set group [lrange $ordered [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
        if {[llength $group] == 0} {
            continue
        }
        set leaf_x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / [llength $group]}]
        set leaf_y [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 2}]] / [llength $group]}]
        set buffer [clock_buffer ${name}_leaf_$leaf BUFx12f_ASAP7_75t_L $leaf_x $leaf_y $branch]
        set leaf_net [[$buffer findITerm Y] getNet]
        foreach flop $group {
            set clock_pin [[lindex $flop 0] findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $leaf_net
        }
        lappend cells $buffer
    }

    foreach inst $cells {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
    $main setDoNotTouch 1
    $net setDoNotTouch 1
    return $branch
}

# The clock pins reach their multiplexers directly, without the port buffer
# that the tree builder would add in front of them.
foreach port {core_clk phy_dfi_clk phy_rd_clk} {
    [[$block findBTerm $port] getNet] setDoNotTouch 1
}

set branch_net [hand_branch dfi_write u_dfi_clk_mux.u_select clk_dfi u_wr_out.* 8]
hand_branch rd_capture u_rd_clk_mux.u_select clk_rd u_rd_capture.* 8
lassign [inst_centre [$block findInst u_dfi_clk_mux.u_select]] mux_x mux_y

# Forwarded clock: a chain of buffers from the branch to the port, rebuilt
# with another length until its delay matches a write flop's clock to output
# and output buffer.
set forward_port [$block findBTerm phy_dfi_clk_fwd]
set port_box [$forward_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]

proc build_forward_chain {length} {
    global block branch_net mux_x mux_y port_x
    set forward_port [$block findBTerm phy_dfi_clk_fwd]
    if {[$forward_port getNet] ne "NULL"} {
        [$forward_port getNet] setDoNotTouch 0
        $forward_port disconnect
    }
    $branch_net setDoNotTouch 0
    set old_chain [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] dfi_forward_*]
    set old_nets {}
    foreach name $old_chain {
        set inst [$block findInst $name]
        set net [[$inst findITerm Y] getNet]
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        lappend old_nets $net
    }
    foreach name $old_chain net $old_nets {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
    }

    set net $branch_net
    set chain {}
    for {set stage 0} {$stage < $length} {incr stage} {
        set master [expr {$stage == $length - 1 ? "BUFx12f_ASAP7_75t_L" : "BUFx4f_ASAP7_75t_L"}]
        set x [expr {$mux_x + ($port_x - $mux_x) * ($stage + 1) / double($length)}]
        set buffer [clock_buffer dfi_forward_$stage $master $x [expr {$mux_y - 1.0}] $net]
        set net [[$buffer findITerm Y] getNet]
        lappend chain $buffer $net
    }
    $forward_port connect $net
    foreach object [concat $chain $branch_net] {
        $object setDoNotTouch 1
    }
}

set forward_length 6
build_forward_chain $forward_length

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5 (rc.tcl) and built from wide buffers, which
# keeps the core tree within its 220 ps share of the insertion.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -max_skew 30

# Port budgets now count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Forwarded clock balance
# ----------------------------------------------------------------------------

# Centre the write pins in their window: adding delay to the forwarded clock
# moves setup slack up and hold slack down by the same amount.
proc balance_forward_chain {} {
    global forward_length timing_scenes
    set write_ports [get_ports {phy_wdata[*] phy_cmd[*]}]
    set func_scenes [lsearch -all -inline -glob $timing_scenes func_*]
    set stage_delay 15.0
    set tried {}
    while {1} {
        lassign [port_slacks $write_ports $func_scenes] setup hold
        set offset [expr {($hold - $setup) / 2.0}]
        dict set tried $forward_length [expr {abs($offset)}]
        puts [format "Forwarded clock: %d buffers, setup %.1f ps, hold %.1f ps" $forward_length $setup $hold]
        set step [expr {round($offset / $stage_delay)}]
        set next [expr {$forward_length + $step}]
        if {$step == 0 || $next < 1 || [dict exists $tried $next]} {
            break
        }
        set forward_length $next
        build_forward_chain $forward_length
        estimate_parasitics -placement
        lassign [port_slacks $write_ports $func_scenes] new_setup new_hold
        set stage_delay [expr {max(5.0, abs(($new_setup - $setup) / double($step)))}]
    }

    # Keep the length that came nearest the centre, then trim with the size
    # of the first buffer, which moves the delay in steps of a few ps.
    set best [lindex [lsort -real -stride 2 -index 1 $tried] 0]
    if {$best != $forward_length} {
        set forward_length $best
        build_forward_chain $forward_length
        estimate_parasitics -placement
    }
    set first [[ord::get_db_block] findInst dfi_forward_0]
    set sizes {}
    foreach master {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L} {
        $first setDoNotTouch 0
        $first swapMaster [[ord::get_db] findMaster $master]
        $first setDoNotTouch 1
        estimate_parasitics -placement
        lassign [port_slacks $write_ports $func_scenes] setup hold
        lappend sizes $master [expr {abs($hold - $setup)}]
    }
    set master [lindex [lsort -real -stride 2 -index 1 $sizes] 0]
    $first setDoNotTouch 0
    $first swapMaster [[ord::get_db] findMaster $master]
    $first setDoNotTouch 1
    estimate_parasitics -placement
    lassign [port_slacks $write_ports $func_scenes] setup hold
    puts [format "Forwarded clock: %d buffers, first %s, setup %.1f ps, hold %.1f ps" \
              $forward_length $master $setup $hold]
}
balance_forward_chain

# The write data paths are frozen once balanced, from each flop through its
# output buffer to the pin. Repair would otherwise resize them for slack
# elsewhere and move the pins off the centre of their window. Until the hold
# repair below, the flop's own output net stays free: in shift the pins are
# held against the mean scan_clk arrival with no minimum delay, which the
# write branch only just meets, so hold repair pads every write path alike
# and the chain is balanced again after it.
proc freeze_write_paths {with_flop_net} {
    set block [ord::get_db_block]
    foreach port [get_ports {phy_wdata[*] phy_cmd[*]}] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        while {$net ne "NULL"} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            $driver setDoNotTouch 1
            if {[string match SDFH* [[$driver getMaster] getName]]} {
                if {$with_flop_net} {
                    $net setDoNotTouch 1
                }
                break
            }
            $net setDoNotTouch 1
            set net [[$driver findITerm A] getNet]
        }
    }
}
freeze_write_paths 0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup
hold_repair 5
balance_forward_chain
freeze_write_paths 1

detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach scene {func_SS func_FF} {
    report_clock_latency -scenes $scene > $reports/5_cts_latency_$scene.rpt
    report_clock_skew -scenes $scene > $reports/5_cts_skew_$scene.rpt
}
report_clock_slack $reports/5_cts_clocks.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/5_cts_hold.rpt
report_cell_usage > $reports/5_cts_cells.rpt
report_design_area

save_stage 5_cts
