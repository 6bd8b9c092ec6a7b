# Timing repair after the tree

# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(HDRPARSE_SDC)

estimate_parasitics -placement
repair_timing_helper
source $::env(HDRPARSE_FLOW)/rebuffer_chains.tcl
remove_rebuffer_chains
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(HDRPARSE_FLOW)/timing_summary.tcl
