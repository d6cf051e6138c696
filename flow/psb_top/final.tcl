# ----------------------------------------------------------------------------
# final.tcl : top-level fill, final database, netlist and reports
# ----------------------------------------------------------------------------

set stage_input      7_clock_mend
set timing_corners   {SS FF}
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set reports $results/reports
file mkdir $reports

# Row fill
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. A gap takes the implant of the cells beside it, so
# every threshold flavour has its own.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# Fill only where cells stand
# The die is sized by the band's wiring and most rows are empty, so full rows
# gave about 8 million fillers, under which the sign-off run ran out of
# memory. In each row the fill is kept from the tap at or before its first
# cell to the tap at or after its last one, so that every gap beside a cell
# stays filled, and rows without cells keep only their taps.
set block [ord::get_db_block]
array set first {}
array set last {}
array set taps {}
set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    set name [$master getName]
    if {[string match FILLER* $name]} {
        lappend fillers $inst
    } elseif {[string match TAPCELL* $name]} {
        lappend taps($y) [list [$box xMin] [$box xMax]]
    } else {
        if {![info exists first($y)] || [$box xMin] < $first($y)} {
            set first($y) [$box xMin]
        }
        if {![info exists last($y)] || [$box xMax] > $last($y)} {
            set last($y) [$box xMax]
        }
    }
}
foreach y [array names first] {
    set left($y) $first($y)
    set right($y) $last($y)
    if {[info exists taps($y)]} {
        foreach tap $taps($y) {
            lassign $tap tap_low tap_high
            if {$tap_low <= $first($y) && ($left($y) == $first($y) || $tap_low > $left($y))} {
                set left($y) $tap_low
            }
            if {$tap_high >= $last($y) && ($right($y) == $last($y) || $tap_high < $right($y))} {
                set right($y) $tap_high
            }
        }
    }
}
set removed 0
foreach inst $fillers {
    set box [$inst getBBox]
    set y [$box yMin]
    if {![info exists left($y)] || [$box xMax] <= $left($y) || [$box xMin] >= $right($y)} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts [format "Fill: %d fillers placed, %d removed outside the cells' spans" [llength $fillers] $removed]
unset fillers
global_connect
check_placement

# Database before extraction, which drops the router's patches
save_stage 8_final
write_db      $results/final.odb
write_def     $results/final.def
write_verilog $results/final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
foreach scene {func_SS func_FF} {
    report_clock_latency -scenes $scene > $reports/8_final_latency_$scene.rpt
    report_clock_skew -scenes $scene > $reports/8_final_skew_$scene.rpt
}
report_clock_slack $reports/8_final_clocks.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/8_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/8_final_hold.rpt
report_cell_usage > $reports/8_final_cells.rpt
report_design_area
foreach net {VDD VSS} {
    check_power_grid -net $net
}
