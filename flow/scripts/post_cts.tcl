# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean propagated arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP, THEN HOLD
# The first tree's setup repair stalled at -0.511 ns for 1,250 iterations (run r08), so its iterations are
# capped and the stage goes on to hold.
repair_timing_helper -setup -skip_last_gasp -max_iterations 300
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# The tree and repair buffers are joined to the supplies.
global_connect
