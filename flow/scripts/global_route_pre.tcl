# CLOCK NET RULES
# The antenna repair stopped with GRT-0183 (heap underflow) on a top-level clock net that carried the tree's
# non-default rule. Clock nets are routed with the default width and spacing instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# ELECTRICAL REPAIR
# Global routing runs without the flow's repair. Slew, capacitance and fanout were repaired before the timing
# repair after the tree, so this pass only mends what that repair and legalization left. Its buffers are then
# sized for setup without new buffers. Done after global routing, the repair met EST-0104 and the legalizer
# crashed in the incremental router.
unset_case_analysis [get_ports test_mode]
set_max_fanout 8 [current_design]
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "Electrical repair ahead of global routing: $added cells added"
if {$added > 0} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_last_gasp -skip_buffering -max_iterations 100
}

detailed_placement
global_connect
check_placement -verbose
