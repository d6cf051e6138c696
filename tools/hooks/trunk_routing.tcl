# ----------------------------------------------------------------------------
# trunk_routing.tcl : laypnr hook, routing layers and matched lengths of the
# top's core_clk trunk
# ----------------------------------------------------------------------------

# The trunk's nets keep to M6 and M7. On run t15 the router took 168 um of
# the root's net and 130 um of a first-level branch onto M2 (46 ohm/um
# against 12 on M6), and the taps that these fed came 136 ps after the others
# (402 to 538 ps at SS, extracted). Each level's nets are matched in length,
# so that the branch points stay equal once routed. set_net_routing holds
# for the session only, so every stage that routes calls this hook again.
set trunk_levels {
    {clock_trunk_drive_net}
    {clock_trunk_root_net}
    {clock_trunk_l1_0_net clock_trunk_l1_1_net}
    {clock_trunk_l2_0_net clock_trunk_l2_1_net clock_trunk_l2_2_net clock_trunk_l2_3_net}
}
# The root's two repeaters, where the closing session has put them in, form
# a level of their own.
set repeaters [get_nets -quiet {clock_trunk_rep_0_net clock_trunk_rep_1_net}]
if {[llength $repeaters] == 2} {
    lappend trunk_levels {clock_trunk_rep_0_net clock_trunk_rep_1_net}
}
set trunk_found {}
foreach level $trunk_levels {
    set nets [get_nets -quiet $level]
    if {[llength $nets] != [llength $level]} {
        error "trunk_routing: [llength $nets] of the nets {$level} found"
    }
    lappend trunk_found {*}$level
    set_net_routing -layers M6-M7 $nets
    # Lengths are matched only where every net of the level has as many
    # loads as the others; a net with an extra branch would drag the rest
    # into detours.
    set loads {}
    foreach net $level {
        lappend loads [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]]
    }
    if {[llength $level] > 1 && [llength [lsort -unique $loads]] == 1} {
        set_net_routing -match_length 5 $nets
    } elseif {[llength $level] > 1} {
        puts "Trunk routing: loads {$loads} differ on {$level}, lengths not matched"
    }
}
puts "Trunk routing: [llength $trunk_found] nets kept to M6-M7"
