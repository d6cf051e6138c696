# ----------------------------------------------------------------------------
# eco_common.tcl : extraction and marker rerouting of the ECO stages
# ----------------------------------------------------------------------------

# Timing on extracted wires
# The constraints choose the register nearest the mean clock arrival as the
# reference of the NoC port budgets when they are read, which is before any
# extraction, so the choice rested on estimated wires. In run t12 that
# register came 55 ps after the mean once extracted, and the routed sessions
# repaired the port paths against it (setup -50.2 ps at the write FIFO's
# output registers, -35.1 ps at noc_rdata with the constraints read again).
# The constraints are read again after every extraction, as sign-off reads
# them on its own parasitics.
#
# The extraction is the open-source release's, run by extract.tcl on a DEF
# of the session's database, and the timer reads its SPEF: the router's own
# extraction gave hold at FF 18 ps better than sign-off's parasitics on the
# same layout (trial t13), and the closing sessions left misses there that
# only sign-off saw.

# Technology, cell, SRAM and partition LEFs, for the open-source sessions
proc open_tool_lefs {} {
    global platform_dir partition_views
    set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
    foreach vt {L R SL} {
        lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef \
        $platform_dir/lef/fakeram_256x64.lef $partition_views/psb_channel.lef
    return $lefs
}

#
# A session that sets extract_with_router to 1 before sourcing this file
# times on the router's own extraction instead, which takes seconds where
# the open-source one takes minutes.
set extract_script [file join [file dirname [info script]] extract.tcl]
set extract_count 0
if {![info exists extract_with_router]} {
    set extract_with_router 0
}

proc time_extracted {} {
    global platform_dir results extract_script extract_count extract_with_router
    incr extract_count
    if {$extract_with_router} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
        puts "Extraction $extract_count: the router's parasitics"
        read_constraints
        return
    }
    set def  $results/extract.def
    set spef $results/extract.spef
    set log  $results/logs/extract.log
    write_def $def
    set env_args [list EXTRACT_DEF=$def EXTRACT_LEFS=[open_tool_lefs] \
                      EXTRACT_RC=$platform_dir/setRC.tcl \
                      EXTRACT_RULES=$platform_dir/rcx_patterns.rules \
                      EXTRACT_SPEF=$spef THREADS=$::env(THREADS)]
    if {[catch {exec env {*}$env_args $::env(OPENROAD) -no_init -exit $extract_script > $log 2>@1} message]} {
        error "extraction $extract_count failed: $message (see $log)"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {EXTRACTED \d+ cut layers} $text]} {
        error "extraction $extract_count did not finish (see $log)"
    }
    read_spef $spef
    file delete $def $spef
    puts "Extraction $extract_count: open-source parasitics read"
    read_constraints
}

# Marker rerouting

# An incremental detailed route repairs the nets that the session changed,
# and leaves a marker between two nets that it did not touch. In run t12 the
# shift and closing sessions left 53 and 42 markers, 15 of them shorts,
# above the west end of u_ch3 (x = 732 um, y = 61 to 85 um), where their
# hold buffers crowd the broadcast pins. The wires of every signal net named
# in the report are destroyed and the nets are routed again, globally and in
# detail, up to the given number of times or until the report is empty.

# Signal nets named by the markers of a detailed route report
proc marker_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    if {![file exists $report]} {
        error "no detailed route report $report"
    }
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets $name $net
            }
        }
    }
    close $channel
    return [dict values $nets]
}

proc marker_count {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

proc reroute_markers {report passes} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set markers [marker_count $report]
        if {$markers == 0} {
            break
        }
        set nets [marker_nets $report]
        puts "Reroute pass $pass: $markers markers on [llength $nets] signal nets"
        global_route -start_incremental
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -verbose 1
    }
    set markers [marker_count $report]
    puts "Reroute: $markers markers left"
    return $markers
}
