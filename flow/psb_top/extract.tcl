# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed DEF, extracted by the open-source
#               OpenROAD release that sign-off uses
# ----------------------------------------------------------------------------

# The router's own extraction and sign-off's give different parasitics for
# the same routes: on trial t13's final layout, hold at FF from u_return to
# u_dispatch read +11.1 ps on the router's extraction, and -6.8 ps in the
# router's own timer on sign-off's parasitics, which sign-off itself put at
# -6.9 ps (tools/ holds the log excerpts). Repair against the first left
# misses that only sign-off saw. The routed stages therefore time on the
# parasitics of this script: the open-source release's extraction with the
# kit's rules, one process corner, and each cut layer at the resistance
# that the kit's RC settings give it, since the technology LEF gives cuts
# none.
#
# Environment:
#   EXTRACT_DEF    routed DEF
#   EXTRACT_LEFS   technology, cell, SRAM and partition LEFs, in that order
#   EXTRACT_RC     the kit's RC settings (set_layer_rc lines)
#   EXTRACT_RULES  the kit's extraction rules
#   EXTRACT_SPEF   SPEF written
#   THREADS        thread count

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
set_thread_count $::env(THREADS)

set tech [ord::get_db_tech]
set channel [open $::env(EXTRACT_RC)]
set text [read $channel]
close $channel
set cuts 0
foreach {match layer kohm} [regexp -all -inline -line \
                                {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set object [$tech findLayer $layer]
    if {$object eq "NULL"} {
        error "the kit's RC settings name a cut layer $layer that the technology lacks"
    }
    $object setResistance [expr {$kohm * 1000.0}]
    incr cuts
}
if {$cuts == 0} {
    error "no cut resistance read from $::env(EXTRACT_RC)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACTED $cuts cut layers"
