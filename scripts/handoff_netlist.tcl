# ----------------------------------------------------------------------------
# handoff_netlist.tcl : routed netlist of a level without fill
# ----------------------------------------------------------------------------

read_db $::env(ODB)

# Fill cells carry no logic and have no timing view, so they are left out.
# Tap cells stay, because LVS compares them with the layout.
set fill {}
foreach vt {L R SL} {
    lappend fill FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fill $::env(NETLIST)
