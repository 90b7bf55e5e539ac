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
# Global routing runs without the flow's repair, so slew, capacitance and fanout are repaired here, ahead of it.
# The kit's fanout limit of 8 is set for the repair. test_mode is held by case analysis in the flow's SDC, which
# left its net to the clock gates' test enables unbuffered (40 ns of slew at the top in run r10), so the case
# is lifted for the repair. Done after global routing, the repair met EST-0104 and the legalizer crashed in
# the incremental router.
unset_case_analysis [get_ports test_mode]
set_max_fanout 8 [current_design]
estimate_parasitics -placement
repair_design_helper

# SCAN PORT BUFFERS
# The chains are stitched after the flow has buffered its ports, so each scan port still meets a register.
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

  # The port keeps its net, and so its name. A port moved to a new net left its name on the chain's last net,
  # which the netlist then read as a loop through the buffer (run r11).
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
global_connect
check_placement -verbose

# The flow's SDC is full mode, where test_mode is low.
set_case_analysis 0 [get_ports test_mode]
