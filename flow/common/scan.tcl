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
