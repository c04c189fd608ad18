# Every stage of both levels estimates its wires from the extraction rules, so
# that the placement, the tree and the global routes are timed as extraction
# will time them. With the platform's wire values alone, the global routes put
# the top's deepest clock leaves 47 ps late against the partitions' clock
# pins, where the tree stage and extraction agree within a picosecond; in the
# partition, the tree stage's estimate with clock wires as M5 put the
# registers 27.5 ps later than the routed layout, and its SRAM clock copies,
# balanced to them, came late.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES)
