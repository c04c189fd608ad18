# Every stage estimates its wires from the extraction rules, so that the
# placement, the tree and the global routes are timed as extraction will time
# them. With the platform's wire values alone, the global routes put the
# strip's deepest clock leaves 47 ps late against the partitions' clock pins,
# where the tree stage and extraction agree within a picosecond.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)
