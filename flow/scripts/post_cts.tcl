# PORT BUDGETS AFTER THE TREE
# The port delays count from the mean propagated arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew, capacitance and fanout are repaired ahead of timing, so that the setup and hold repairs see every buffer.
# test_mode is lifted from case analysis for it, as at placement.
unset_case_analysis [get_ports test_mode]
set_max_fanout 8 [current_design]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# SCAN PORT BUFFERS
# The chains are stitched after the flow has buffered its ports, so each scan port still meets a register.
# The port keeps its net, and so its name. A port moved to a new net left its name on the chain's last net,
# which the netlist then read as a loop through the buffer (run r11).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "Scan ports: $port_buffers buffers"
detailed_placement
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
