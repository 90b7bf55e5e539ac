set block [ord::get_db_block]
foreach inst $::mux_cells { $inst setPlacementStatus PLACED }

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REGISTER BALANCE
# The builder balances the gated branches only coarsely. Every leaf driver, a buffer or a clock gate that
# drives flop clock pins, whose earliest flop is more than the window ahead of the latest flop of the tree
# gets a chain of small buffers at its clock input, as far as its own latest flop allows.
#
# One sg13g2_buf_2 that drives a single clock input adds about 0.1 ns at the slow corner. A second pass
# corrects the first.
set window 0.35
set step 0.1
set added 0
foreach pass {1 2} {
  set core_flops [dict create]
  foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM)} { continue }
    dict set core_flops [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  set flop_clock_pins {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {![string match "sg13g2_buf_*" $driver_master] && $driver_master ne $::env(CLOCK_GATE_CELL)} { continue }
    if {[string match "u_clk_mux.*" [$driver_inst getName]]} { continue }
    set arrivals {}
    foreach iterm [$net getITerms] {
      set name [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $core_flops $name]} { lappend arrivals [dict get $core_flops $name] }
    }
    if {$arrivals eq {}} { continue }
    set input [expr {$driver_master eq $::env(CLOCK_GATE_CELL) ? "CLK" : "A"}]
    lappend flop_clock_pins [list [$driver_inst getName]/$input [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }

  set latest [tcl::mathfunc::max {*}[lmap leaf $flop_clock_pins { lindex $leaf 2 }]]
  set earliest [tcl::mathfunc::min {*}[lmap leaf $flop_clock_pins { lindex $leaf 1 }]]
  puts [format "Clock balance: %d leaves, flops %.3f to %.3f ns" [llength $flop_clock_pins] $earliest $latest]

  foreach leaf $flop_clock_pins {
    lassign $leaf input first last
    set delay [expr {min($latest - $window - $first, $latest - $last)}]
    set count [expr {int($delay / $step + 0.5)}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $input] -buffer_name clock_balance -net_name clock_balance_net
      incr added
    }
  }
  estimate_parasitics -placement
}
set arrivals [lmap pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  get_property $pin arrival_max_rise
}]
puts [format "Clock balance: %d buffers, flops %.3f to %.3f ns" $added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# BANK TAPS
# Each bank is clocked early by the planned offset against the mean register arrival, from the tree's buffer
# whose arrival plus one buffer and its wire comes nearest that time. A buffer of its own sits at the bank's
# clock pin.
set arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set bank_target [expr {$register_mean - $::env(BANK_CLOCK_OFFSET)}]

# Only buffers of the ungated tree after the mux are taps, so that a bank is never behind a clock gate and
# takes the same tap in both modes.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_[^/]*core_clk[^/]*$} [$inst getName]]} { continue }
  set output [$inst findITerm X]
  set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
  if {$arrival eq ""} { continue }
  lappend taps [list $inst [$output getNet] $arrival {*}[$inst getLocation]]
}

# A tap costs about one buffer and 0.2 ps a micron of wire, and every 100 um away counts as 50 ps of error.
set tap_buffer [[ord::get_db] findMaster $::env(BANK_CLOCK_BUFFER)]
set buffer_delay 0.15
set wire_delay 0.0002
set distance_weight 0.0005
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $::bank_clock_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_error 1e9
  foreach tap $taps {
    lassign $tap driver net arrival tap_x tap_y
    set distance [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu}]
    set predicted [expr {$arrival + $buffer_delay + $distance * $wire_delay}]
    set error [expr {abs($predicted - $bank_target) + $distance * $distance_weight}]
    if {$error < $best_error} {
      set best_error $error
      set best $tap
    }
  }
  lassign $best driver net arrival
  set buffer [odb::dbInst_create $block $tap_buffer bank_clock_buffer_$index]
  set bank_net [odb::dbNet_create $block bank_clock_$index]
  $bank_net setSigType CLOCK
  set macro [[$pin getInst] getBBox]
  if {$y > ([$macro yMin] + [$macro yMax]) / 2} {
    set y [expr {[$macro yMax] + 5 * $dbu}]
  } else {
    set y [expr {[$macro yMin] - 10 * $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $bank_net
  $pin connect $bank_net
  puts [format "Bank tap: %s from %s (%.3f ns)" [[$pin getInst] getName] [$driver getName] $arrival]
  incr index
}
detailed_placement
estimate_parasitics -placement
foreach pin $::bank_clock_pins {
  set name [[$pin getInst] getName]/A_CLK
  puts [format "Bank clock: %s %.3f ns, registers %.3f ns" $name [get_property [get_pins $name] arrival_max_rise] $register_mean]
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl

# BUFFER CHAINS
# The setup repair strings rebuffers one behind another on side paths, 55 in a row ahead of in_ready with
# -1.22 ns. Every rebuffer that feeds only another rebuffer is removed by its own name, and setup is repaired
# again by sizing alone, then hold.
set chain {}
foreach inst [$block getInsts] {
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
  repair_timing_helper -setup -skip_last_gasp -skip_buffering -max_iterations 300
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
  global_connect
}
