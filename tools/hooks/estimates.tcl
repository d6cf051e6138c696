# ----------------------------------------------------------------------------
# estimates.tcl : laypnr hook, wire estimates from the extraction rules
# ----------------------------------------------------------------------------

# With the extraction rules read, the router's estimates foretell its
# extraction instead of taking set_wire_rc's values for every layer. On run
# t15 the tree stage planned the top's registers at 520 to 570 ps on the
# plain estimate, and the routed and extracted tree put them at 528 to 778 ps.
set_extraction_rules_file -flow $platform_dir/rcx_patterns.rules
puts "Estimates: from the extraction rules"
