# ----------------------------------------------------------------------------
# check_liberty.tcl : timing view read back in a wrapper
# ----------------------------------------------------------------------------

# The view's cell is linked inside a wrapper whose ports are wired straight
# to the cell's pins. Every clock pin gets a clock, every other input a delay
# on the first clock and every output a delay, so each port with an arc of
# the view ends a timed path.
set view   $::env(LIBERTY)
set cell   $::env(CELL)
set report $::env(CHECK_REPORT)
set name   [file tail $view]

proc finish {result text} {
    global report name
    set text [string map {\n " "} [string trim $text]]
    set channel [open $report w]
    puts $channel "$result $name: $text"
    close $channel
    puts "$result $name: $text"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

if {[catch {read_liberty $view} message]} {
    finish FAIL "not read ($message)"
}
set lib_cell [get_lib_cells -quiet */$cell]
if {[llength $lib_cell] != 1} {
    finish FAIL "no cell $cell in the view"
}

# Wrapper
set declarations {}
set connections  {}
set clock_pins   {}
foreach pin [get_lib_pins -of_objects $lib_cell] {
    if {[$pin is_bus_bit]} {
        continue
    }
    set direction [get_property $pin direction]
    if {[$pin is_bus]} {
        regexp {^([^\[]+)(\[.*\])$} [$pin bus_name] -> port range
        lappend declarations "$direction $range $port;"
    } else {
        set port [get_name $pin]
        lappend declarations "$direction $port;"
        if {$direction eq "input" && [get_property $pin is_register_clock]} {
            lappend clock_pins $port
        }
    }
    lappend connections ".${port}(${port})"
}
set ports [lmap connection $connections {regsub {^\.([^(]+)\(.*$} $connection {\1}}]
set wrapper [file rootname $report]_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${cell}_wrapper ([join $ports {, }]);"
foreach declaration $declarations {
    puts $channel "  $declaration"
}
puts $channel "  $cell u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
if {![link_design ${cell}_wrapper]} {
    finish FAIL "the wrapper does not link"
}
if {[llength $clock_pins] == 0} {
    finish FAIL "the view has no clock pin"
}

# Constraints of the wrapper
foreach port $clock_pins {
    create_clock -name $port -period 1000 [get_ports $port]
}
set reference [lindex $clock_pins 0]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay  0 -clock $reference $inputs
set_output_delay 0 -clock $reference $outputs

# A port is timed when a path passes through its pin on the block.
set timed_inputs {}
foreach port $inputs {
    set pin [get_pins u_block/[get_name $port]]
    if {[llength [find_timing_paths -through $pin -path_delay min_max]] > 0} {
        lappend timed_inputs [get_name $port]
    }
}
set timed_outputs {}
foreach port $outputs {
    set pin [get_pins u_block/[get_name $port]]
    if {[llength [find_timing_paths -through $pin -path_delay min_max]] > 0} {
        lappend timed_outputs [get_name $port]
    }
}
if {[llength $timed_inputs] == 0 || [llength $timed_outputs] == 0} {
    finish FAIL "no path through [expr {[llength $timed_inputs] ? {any output} : {any input}}] of $cell"
}

# One report through a data input and one through a data output
proc data_port {ports} {
    foreach port $ports {
        if {![regexp {rst_n|clk} $port]} {
            return $port
        }
    }
    return [lindex $ports 0]
}
set log [file rootname $report].paths
file delete $log
foreach port [list [data_port $timed_inputs] [data_port $timed_outputs]] {
    report_checks -through [get_pins u_block/$port] -path_delay max -format full_clock >> $log
}

finish PASS [format "%d clock pins, %d of %d inputs and %d of %d outputs timed through the cell (paths in %s)" \
    [llength $clock_pins] [llength $timed_inputs] [llength $inputs] \
    [llength $timed_outputs] [llength $outputs] [file tail $log]]
