# ------------------------------------------------------------------------------
# check.tcl : reads one level's SDC on its netlist in OpenSTA
# ------------------------------------------------------------------------------
#
# LEVEL=psb_channel MODE=func NETLIST=synth.v LIBS="..." sta -no_init -exit constraints/check.tcl

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

read_sdc constraints/$::env(LEVEL)/$::env(MODE).sdc

# Ideal clocks: the resets, which only a set_max_delay bounds, and the clock
# pins that the mode blocks are listed here by design.
check_setup -verbose
report_clock_properties
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -digits 1
