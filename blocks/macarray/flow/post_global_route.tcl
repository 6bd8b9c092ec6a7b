# Rebuffer chains left by the repair at global route
source $::env(MACARRAY_FLOW)/rebuffer_chains.tcl
global_route -start_incremental
remove_rebuffer_chains
detailed_placement
global_route -end_incremental

# Slack at global route
estimate_parasitics -global_routing
source $::env(MACARRAY_FLOW)/timing_summary.tcl
