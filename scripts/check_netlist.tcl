# ----------------------------------------------------------------------------
# check_netlist.tcl : netlist, parasitics and constraints read by the timer
# ----------------------------------------------------------------------------

set level   $::env(LEVEL)
set report  $::env(CHECK_REPORT)
set names   [join [lmap file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {file tail $file}] ", "]

proc finish {result text} {
    global report names
    set text [string map {\n " "} [string trim $text]]
    set channel [open $report w]
    puts $channel "$result $names: $text"
    close $channel
    puts "$result $names: $text"
    exit [expr {$result eq "PASS" ? 0 : 1}]
}

# Output of a command as text, warnings included
proc capture {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "$message\n$text"
    }
    return $text
}

set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set timing_corners SS
source [file normalize [file join [file dirname [info script]] .. flow common corners.tcl]]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# Netlist
# Only the physical tap cells may lack a timing view.
if {[catch {capture {read_verilog $::env(NETLIST)}} message]} {
    finish FAIL "netlist not read ($message)"
}
if {[catch {capture {link_design $level}} message]} {
    finish FAIL "netlist does not link ($message)"
}
set instances [get_cells *]
set taps 0
set refs {}
foreach inst $instances {
    set ref [get_property $inst ref_name]
    if {[string match TAPCELL_* $ref]} {
        incr taps
    } else {
        dict set refs $ref 1
    }
}
set unknown {}
foreach ref [dict keys $refs] {
    if {[llength [get_lib_cells -quiet */$ref]] == 0} {
        lappend unknown $ref
    }
}
if {[llength $unknown] > 0} {
    finish FAIL "cells without a timing view: [join [lrange $unknown 0 9] {, }]"
}

# Parasitics
if {[catch {capture {read_spef $::env(SPEF)}} message]} {
    finish FAIL "parasitics not read ($message)"
}
# A driver whose net has no load, such as an unused adder output, has no
# wire to extract.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    finish FAIL "no annotation summary from the timer"
}
set dangling 0
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] == 0 && ($net eq "" || [llength [get_ports -quiet -of_objects $net]] == 0)} {
        incr dangling
    } else {
        lappend missing $name
    }
}
if {[llength $missing] > 0 || $partial > 0} {
    finish FAIL "[llength $missing] drivers without parasitics (first [lindex $missing 0]) and $partial only in part"
}

# Constraints
if {[catch {capture {read_sdc $::env(SDC)}} sdc_log]} {
    finish FAIL "constraints not read ($sdc_log)"
}
if {[regexp -line {^Warning.*(not found|matches no|does nothing).*$} $sdc_log unmatched]} {
    finish FAIL "constraints name objects that do not exist ($unmatched)"
}
if {[llength [all_clocks]] == 0} {
    finish FAIL "constraints define no clock"
}

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
finish PASS [format "%d instances (%d tap cells without a timing view), every driver with a load annotated (%d have none), %d clocks, no unmatched object, worst setup %.1f ps and hold %.1f ps at SS" \
    [llength $instances] $taps $dangling [llength [all_clocks]] [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
