set block [ord::get_db_block]
foreach inst $::mux_cells { $inst setPlacementStatus PLACED }

# FLAG BRANCHES
# Each side's flag clock pins get a buffer of their own beside the flag's test mux, fed in parallel with the leaf
# buffer of the side's select synchronizer and of the same cell. The flag is then clocked from the level of the
# registers that launch its data, behind its inverter and test mux.
dict for {source pins} $::flag_clock_pins {
  set register ""
  foreach inst [$block getInsts] {
    if {[string match "u_clk_mux.${source}_sel*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set register $inst
    }
  }
  if {$register eq ""} {
    error "no select synchronizer of ${source}_clk to clock the gate-open flag from"
  }
  set leaf [[$register findITerm CLK] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
    set master [[$driver getInst] getMaster]
    set feed [[[$driver getInst] findITerm A] getNet]
  } else {
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set feed $leaf
  }
  set buffer [odb::dbInst_create $block $master u_clk_mux.${source}_flag_buffer]
  set flag_net [odb::dbNet_create $block ${source}_flag_clock]
  $flag_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $flag_net
  foreach iterm $pins {
    $iterm connect $flag_net
  }
  $buffer setLocation {*}[[[lindex $pins 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "Flag branch: $source from [$feed getName] by [$master getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK FANOUT
# The builder leaves the root of each small gated tree driving its 16 or 32 branch buffers directly, past the
# kit's fanout limit of 8, and hangs single registers on leaves up to 800 um away (397 ps of clock slew at the
# typical corner in run r11). Such loads are split by location, each group behind a buffer of its own at its
# centre: groups of eight at most, and registers more than 150 um from their driver apart from the rest.
# The new buffers are placed by the legalizer in the balance that follows.
proc ::ldm_bisect {loads} {
  if {[llength $loads] <= 8} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [ldm_bisect [lrange $sorted 0 $half-1]] [ldm_bisect [lrange $sorted $half end]]]
}

proc ::ldm_clock_group {driver loads} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_name [dict create]
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $driver]]] {
    dict set by_name [get_full_name $pin] $pin
  }
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads] / double($dbu)}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads] / double($dbu)}]
  set pins [lmap load $loads { dict get $by_name [lindex $load 0] }]
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list $x $y] \
    -buffer_name clock_split -net_name clock_split_net
}

set dbu [$block getDbUnitsPerMicron]
set far_limit [expr {150 * $dbu}]
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { continue }
  set driver_box [[$driver getInst] getBBox]
  set loads {}
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set load [list [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
    set register [expr {![string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]}]
    if {$register && abs($x - [$driver_box xMin]) + abs($y - [$driver_box yMin]) > $far_limit} {
      lappend far $load
    } else {
      lappend loads $load
    }
  }
  if {[llength $loads] > 8 || $far ne {}} {
    lappend split_nets [list [[$driver getInst] getName]/[[$driver getMTerm] getName] $loads $far]
  }
}
set groups 0
foreach entry $split_nets {
  lassign $entry driver loads far
  if {[llength $loads] > 8} {
    foreach group [ldm_bisect $loads] {
      ldm_clock_group $driver $group
      incr groups
    }
  }
  while {$far ne {}} {
    lassign [lindex $far 0] first first_x first_y
    set near {}
    set rest {}
    foreach load $far {
      lassign $load pin x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $far_limit} { lappend near $load } else { lappend rest $load }
    }
    foreach group [ldm_bisect $near] {
      ldm_clock_group $driver $group
      incr groups
    }
    set far $rest
  }
}
puts "Clock fanout: [llength $split_nets] nets split, $groups buffers"
estimate_parasitics -placement

# REGISTER BALANCE
# The builder balances the gated branches only coarsely. Every leaf driver, a buffer or a clock gate that
# drives flop clock pins, whose earliest flop is more than the window ahead of the latest flop of the tree
# gets a chain of small buffers at its clock input, as far as its own latest flop allows.
#
# One sg13g2_buf_2 that drives a single clock input adds about 0.1 ns at the slow corner. A second pass
# corrects the first. A leaf can lie below another, such as a split buffer below the leaf that drives it, and
# then counts the delay already put above it in the same pass. Counted twice, that delay moved the tree's latest
# register later in the first pass.
set window 0.3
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
    lappend flop_clock_pins [list [$driver_inst getName]/$input [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] $driver_inst [$driver_inst findITerm $input] \
      [get_property [get_pins [$driver_inst getName]/$input] arrival_max_rise]]
  }

  set latest [tcl::mathfunc::max {*}[lmap leaf $flop_clock_pins { lindex $leaf 2 }]]
  set earliest [tcl::mathfunc::min {*}[lmap leaf $flop_clock_pins { lindex $leaf 1 }]]
  puts [format "Clock balance: %d leaves, flops %.3f to %.3f ns" [llength $flop_clock_pins] $earliest $latest]

  # Leaves are taken in the order of their input's arrival, so that a leaf comes after every leaf above it.
  set added_above [dict create]
  foreach leaf [lsort -real -index 5 $flop_clock_pins] {
    lassign $leaf input first last driver_inst iterm
    set above 0.0
    while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
      set name [[$driver getInst] getName]
      if {[dict exists $added_above $name]} {
        set above [dict get $added_above $name]
        break
      }
      set iterm [[$driver getInst] findITerm A]
      if {$iterm eq "NULL"} { set iterm [[$driver getInst] findITerm CLK] }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { break }
    }
    set delay [expr {min($latest - $window - $first, $latest - $last) - $above}]
    set count [expr {max(0, int($delay / $step + 0.5))}]
    dict set added_above [$driver_inst getName] [expr {$above + $count * $step}]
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

# BANK PADDING
# The tap is chosen from estimates, and a bank near its tap comes early (bank 0 was 0.888 ns ahead of the
# register mean in run r11, against 0.8). Each bank that is more than 50 ps ahead of its target gets small buffers
# at its clock pin, one at a time, up to four.
foreach pin $::bank_clock_pins {
  set name [[$pin getInst] getName]/A_CLK
  for {set pads 0} {$pads < 4} {incr pads} {
    set early [expr {$bank_target - [get_property [get_pins $name] arrival_max_rise]}]
    if {$early < 0.05} { break }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name] -buffer_name bank_pad -net_name bank_pad_net
    estimate_parasitics -placement
  }
  puts [format "Bank clock: %s %.3f ns, registers %.3f ns, %d pads" $name [get_property [get_pins $name] arrival_max_rise] $register_mean $pads]
}
detailed_placement
estimate_parasitics -placement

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
