# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean propagated arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# The tree and repair buffers are joined to the supplies.
global_connect
