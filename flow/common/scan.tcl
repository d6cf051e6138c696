# ----------------------------------------------------------------------------
# scan.tcl : swap plain flops for their scan twins
# ----------------------------------------------------------------------------

# ASAP7 has no scan_replace that works, and a scan flop has more pins than
# its plain twin, so each flop is rebuilt under its own name. SE goes to the
# scan enable port, which the flow leaves free so that shift paths are timed.
# SI loops back from QN until the chains are stitched after placement.
proc swap_scan_flops {enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "no scan twin for $master"
        }

        set name     [$inst getName]
        set region   [$inst getRegion]
        set status   [$inst getPlacementStatus]
        set orient   [$inst getOrient]
        set location [$inst getLocation]
        foreach pin {D CLK QN} {
            set net($pin) [[$inst findITerm $pin] getNet]
        }
        if {$net(QN) eq "NULL"} {
            set net(QN) [odb::dbNet_create $block ${name}_qn]
        }

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        foreach pin {D CLK QN} {
            [$scan findITerm $pin] connect $net($pin)
        }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect $net(QN)
        if {$region ne "NULL"} {
            $region addInst $scan
        }
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    puts "Scan swap: $swapped flops"
    return $swapped
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# Domain of a flop: its clock pin traced back through clock gates and buffers
# to one of the clock multiplexers named in roots ({instance domain ...}).
proc clock_domain {net roots} {
    upvar #0 ::scan_domain_of_net known
    set name [$net getName]
    if {[info exists known($name)]} {
        return $known($name)
    }
    set domain ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[dict exists $roots [$driver getName]]} {
            set domain [dict get $roots [$driver getName]]
            break
        }
        set master [[$driver getMaster] getName]
        foreach {pattern pin} {ICG* CLK BUF* A INV* A HB* A} {
            if {[string match $pattern $master]} {
                set upstream [[$driver findITerm $pin] getNet]
                if {$upstream ne "NULL"} {
                    set domain [clock_domain $upstream $roots]
                }
                break
            }
        }
    }
    set known($name) $domain
    return $domain
}

# Serpentine through horizontal strips, down the west half and back up the
# east half, so that a chain starts and ends near its ports on the north edge.
proc serpentine_order {flops strip} {
    set xs [lmap flop $flops {lindex $flop 1}]
    set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set west {}
    set east {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int(floor($y / $strip))}]
        if {$x < $middle} {
            lappend west [list $inst $x $y $row]
        } else {
            lappend east [list $inst $x $y $row]
        }
    }

    set order {}
    set rows [lsort -integer -decreasing -unique [lmap flop $west {lindex $flop 3}]]
    set forward 0
    foreach row $rows {
        set members [lsearch -all -inline -index 3 -integer $west $row]
        set members [lsort -real -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
        lappend order {*}[lmap flop $members {lindex $flop 0}]
        set forward [expr {!$forward}]
    }
    set rows [lsort -integer -increasing -unique [lmap flop $east {lindex $flop 3}]]
    set forward 1
    foreach row $rows {
        set members [lsearch -all -inline -index 3 -integer $east $row]
        set members [lsort -real -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
        lappend order {*}[lmap flop $members {lindex $flop 0}]
        set forward [expr {!$forward}]
    }
    return $order
}

# One chain per clock domain, scan_in[k] to scan_out[k], each hop from QN to
# SI. A chain never ends on a synchronizer flop, because its scan_out would
# then tap a stage that must feed only the next stage.
proc stitch_scan_chains {domains roots sync_pattern order_file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    array unset ::scan_domain_of_net

    foreach domain $domains {
        set flops($domain) {}
    }
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set domain [clock_domain [[$inst findITerm CLK] getNet] $roots]
        if {![info exists flops($domain)]} {
            error "scan flop [$inst getName] is in no chain domain ('$domain')"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend flops($domain) [list $inst $x $y]
    }

    set report [open $order_file w]
    # A flop holds the bit from scan_in inverted once for every flop ahead of
    # it, because each hop leaves from QN.
    puts $report "# chain domain position instance inverted"
    set index 0
    foreach domain $domains {
        set order [serpentine_order $flops($domain) [expr {8 * 0.270}]]

        # Move the last synchronizer flops away from the end of the chain
        set tail {}
        while {[regexp $sync_pattern [[lindex $order end] getName]]} {
            set tail [linsert $tail 0 [lindex $order end]]
            set order [lrange $order 0 end-1]
        }
        if {[llength $order] == 0} {
            error "chain $index holds only synchronizer flops"
        }
        set order [linsert $order end-1 {*}$tail]

        # Scan input to the first SI
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$index"]
            $scan_in connect $previous
        }

        set position 0
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            incr position
            puts $report "$index $domain $position [string map {\\ {}} [$inst getName]] [expr {($position - 1) % 2}]"
        }

        # Last QN to the scan output, through the output's own buffer where
        # synthesis left one on the tie-off
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set out_net [$scan_out getNet]
        set driver NULL
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set tie_net NULL
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set input [[$driver getInst] findITerm A]
            set tie_net [$input getNet]
            $input disconnect
            $input connect $previous
        } else {
            if {$driver ne "NULL"} {
                set tie_net $out_net
            }
            $scan_out disconnect
            $scan_out connect $previous
        }

        # Remove the tie cell once nothing reads it
        if {$tie_net ne "NULL"} {
            set readers 0
            set tie NULL
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set tie [$iterm getInst]
                } else {
                    incr readers
                }
            }
            if {$readers == 0 && [llength [$tie_net getBTerms]] == 0} {
                if {$tie ne "NULL"} {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $tie_net
            }
        }

        puts [format "Chain %d (%s): %d flops" $index $domain [llength $order]]
        incr index
    }
    close $report
}
