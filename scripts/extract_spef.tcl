# ----------------------------------------------------------------------------
# extract_spef.tcl : parasitics of a routed level for flat timing
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the same SPEF serves SS and FF.
read_db $::env(ODB)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
