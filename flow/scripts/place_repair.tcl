# The flow's SDC is full mode, where test_mode is low.
set_case_analysis 0 [get_ports test_mode]

# SETUP REPAIR AT PLACEMENT
# ABC's buffers are removed at the floorplan, which skips the flow's own repair there. One setup pass on the
# placed netlist takes its place, so that placement is judged on repaired logic.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp -max_buffer_percent 2

# BUFFER CHAINS
# The repair strings unit buffers one behind another on side paths and then stops on them (46 in a row on the
# depuncturer's sof counter, -1.54 ns). Every rebuffer that feeds only another rebuffer is removed, and the
# paths are then repaired by sizing alone (-0.59 ns on the same placement). Each buffer is taken by its own
# name, since remove_buffers with an empty argument would strip every buffer.
set chain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {rebuffer[0-9]+$} [$inst getName] tail]} { continue }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} { continue }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [[$iterm getInst] getName] }
  }
  if {[llength $sinks] != 1 || ![string match "*rebuffer*" [lindex $sinks 0]]} { continue }
  set cell [get_cells -quiet "*$tail"]
  if {[llength $cell] == 1} { lappend chain $cell }
}
puts "Buffer chains: [llength $chain] chained rebuffers removed"
if {[llength $chain] > 0} {
  remove_buffers {*}$chain
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_last_gasp -skip_buffering
}

# The repair buffers are joined to the supplies.
global_connect
