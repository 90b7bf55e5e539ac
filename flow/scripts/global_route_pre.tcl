# CLOCK NET RULES
# The antenna repair stopped with GRT-0183 (heap underflow) on a top-level clock net that carried the tree's
# non-default rule. Clock nets are routed with the default width and spacing instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Placement estimates miss long nets: drivers of one unit left on 150 to 200 fF read 0.2 ns of slack after
# the tree and -1.6 ns at sign-off (run r13). A trial global route gives the repair real lengths. The flow's
# own repair at this stage never stopped (1,300 iterations at -0.295 ns, run r14), so setup is repaired here
# with a cap, and the flow routes again from the repaired placement. Hold is left to the ECO after routing.
# test_mode is lifted from case analysis for the electrical repair, so that its net is buffered too.
global_route -congestion_iterations 30
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
set_max_fanout 8 [current_design]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup -skip_last_gasp -max_iterations 400
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ELECTRICAL REPAIR AFTER SETUP
# The setup repair adds buffers and splits loads after the electrical pass above, and no later stage looked at
# those nets before the ECO. One more electrical pass on the new routes follows it.
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

# EDGE DIODES
# Placed after the repairs, so that no new buffer comes between a diode and the gates it protects.
source $::env(FLOW_SCRIPTS)/antenna_diodes.tcl
