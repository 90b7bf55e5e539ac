# CLOCK NET RULES
# The antenna repair stopped with GRT-0183 (heap underflow) on a top-level clock net that carried the tree's
# non-default rule. Clock nets are routed with the default width and spacing instead.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# DETOUR BUFFERS
# Nets that cross the bank column vertically find no vertical track over the banks and are routed around its
# end, two to three times their Steiner length. repair_design splits a net along its Steiner tree, so it sees the
# load but puts no buffer on the detour. Each net still over the target on global-route parasitics gets one buffer
# halfway along the routed path to its farthest load, outside the banks, driving the loads beyond that point.
proc buffer_detours {target buffer_cell} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set grid [$block getGCellGrid]
  set origin_x [lindex [$grid getGridX] 0]
  set origin_y [lindex [$grid getGridY] 0]
  set pitch_x [expr {[lindex [$grid getGridX] 1] - $origin_x}]
  set pitch_y [expr {[lindex [$grid getGridY] 1] - $origin_y}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }

  set over {}
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [info exists seen($db_net)]} { continue }
    set seen($db_net) 1
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net isSpecial]} { continue }
    if {[$net capacitance $scene max] > $target} {
      lappend over $net
    }
  }

  set inserted 0
  foreach net $over {
    set db_net [sta::sta_to_db_net $net]

    # guide cells of the net, by layer
    array unset cell
    foreach guide [$db_net getGuides] {
      set level [[$guide getLayer] getRoutingLevel]
      set box [$guide getBox]
      set x0 [expr {([$box xMin] - $origin_x) / $pitch_x}]
      set x1 [expr {([$box xMax] - $origin_x - 1) / $pitch_x}]
      set y0 [expr {([$box yMin] - $origin_y) / $pitch_y}]
      set y1 [expr {([$box yMax] - $origin_y - 1) / $pitch_y}]
      for {set x $x0} {$x <= $x1} {incr x} {
        for {set y $y0} {$y <= $y1} {incr y} {
          set cell($x,$y,$level) 1
        }
      }
    }

    # pins on the grid
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} { continue }
      set box [$iterm getBBox]
      set x [expr {(([$box xMin] + [$box xMax]) / 2 - $origin_x) / $pitch_x}]
      set y [expr {(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $pitch_y}]
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $pin $x $y]
      }
    }
    if {$driver eq "" || $loads eq {}} { continue }

    # breadth-first search from the driver, vias free
    array unset distance
    array unset parent
    set front {}
    lassign $driver dx dy
    foreach key [array names cell "$dx,$dy,*"] {
      set distance($key) 0
      set parent($key) ""
      lappend front $key
    }
    set step 0
    while {$front ne {}} {
      set next {}
      for {set index 0} {$index < [llength $front]} {incr index} {
        lassign [split [lindex $front $index] ,] x y level
        foreach up [list [expr {$level - 1}] [expr {$level + 1}]] {
          set key $x,$y,$up
          if {[info exists cell($key)] && ![info exists distance($key)]} {
            set distance($key) $step
            set parent($key) $x,$y,$level
            lappend front $key
          }
        }
        foreach {ox oy} {1 0 -1 0 0 1 0 -1} {
          set key [expr {$x + $ox}],[expr {$y + $oy}],$level
          if {[info exists cell($key)] && ![info exists distance($key)]} {
            set distance($key) [expr {$step + 1}]
            set parent($key) $x,$y,$level
            lappend next $key
          }
        }
      }
      set front $next
      incr step
    }

    # the farthest load
    set far ""
    set far_distance -1
    set load_nodes {}
    foreach load $loads {
      lassign $load pin x y
      set node ""
      foreach key [array names distance "$x,$y,*"] {
        if {$node eq "" || $distance($key) < $distance($node)} { set node $key }
      }
      lappend load_nodes [list $pin $node]
      if {$node ne "" && $distance($node) > $far_distance} {
        set far $node
        set far_distance $distance($node)
      }
    }
    if {$far eq "" || $far_distance < 4} { continue }

    # halfway back along its path, then out of the banks
    set path {}
    for {set node $far} {$node ne ""} {set node $parent($node)} {
      lappend path $node
    }
    for {set index 0} {$index < [llength $path]} {incr index} {
      if {$distance([lindex $path $index]) <= $far_distance / 2} { break }
    }
    set split ""
    foreach order [list [lrange $path $index end] [lreverse [lrange $path 0 $index]]] {
      foreach node $order {
        lassign [split $node ,] x y
        set cx [expr {$origin_x + $x * $pitch_x + $pitch_x / 2}]
        set cy [expr {$origin_y + $y * $pitch_y + $pitch_y / 2}]
        set inside 0
        foreach box $macros {
          if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
            set inside 1
            break
          }
        }
        if {!$inside && $distance($node) > 0} {
          set split $node
          break
        }
      }
      if {$split ne ""} { break }
    }
    if {$split eq ""} { continue }

    # loads whose path passes the split
    set moved {}
    foreach load $load_nodes {
      lassign $load pin node
      for {} {$node ne ""} {set node $parent($node)} {
        if {$node eq $split} {
          lappend moved $pin
          break
        }
      }
    }
    if {$moved eq {}} { continue }

    lassign [split $split ,] x y
    set location [list [ord::dbu_to_microns [expr {$origin_x + $x * $pitch_x + $pitch_x / 2}]] \
      [ord::dbu_to_microns [expr {$origin_y + $y * $pitch_y + $pitch_y / 2}]]]
    if {[llength $moved] == 1} {
      insert_buffer -buffer_cell $buffer_cell -load_pins $moved -location $location -buffer_name detour -net_name detour_net
    } else {
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $moved -location $location -buffer_name detour -net_name detour_net
    }
    incr inserted
  }
  puts "buffer_detours: [llength $over] nets over [expr {$target * 1e15}] fF, $inserted buffers"
  return [list [llength $over] $inserted]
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
# Routed signal nets of run r18 carry 0.196 fF/um at the slow corner on Metal3 to Metal5, so the constraints'
# 0.3 pF less the capacitance margin leaves about 1,150 um between buffers.
set max_wire_length 1150
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) \
  -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The target is the constraints' 0.3 pF less the capacitance margin. Rounds end once the count over it stops
# falling.
set target [expr {0.3e-12 * (1 - $::env(CAP_MARGIN) / 100.0)}]
set last_count inf
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  lassign [buffer_detours $target sg13g2_buf_4] count inserted
  detailed_placement
  global_route -end_incremental
  if {$inserted == 0 || $count >= $last_count} { break }
  set last_count $count
}
global_connect
check_placement -verbose

# EDGE DIODES
# Placed after the repairs, so that no new buffer comes between a diode and the gates it protects.
source $::env(FLOW_SCRIPTS)/antenna_diodes.tcl
