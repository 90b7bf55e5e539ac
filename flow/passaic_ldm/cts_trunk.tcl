# SYS_CLK AND SMP_CLK TRUNKS
# Each source leaves its entry test mux into a root buffer mid-north. The root net feeds a west and an east arm
# along the north band, each ending in a tap at the top of its pair channel that drives the clock pins of the
# two partitions beside it. Both arms are built alike and mirrored about the root, so all four partitions see
# the same delay. Further branches from the root serve the top itself: one to the gate of the top's mux, one to
# its test mux input, and one to the top's own sys_clk and smp_clk registers. The stock tree builder later
# builds only the trees below the register branch and below the mux.
source $::env(LEVEL_DIR)/layout.tcl
set block [ord::get_db_block]

# Clock wires are estimated as in the partition, at the mean of Metal3 to Metal5 where the router puts them. With
# the platform's figure the trunk read 1.29 ns at the partitions' pins against 0.89 ns extracted, and the branch
# padding put the top's registers 0.24 ns past the partitions' latest (run r15).
set_wire_rc -clock -resistance 1.0e-3 -capacitance 1.45e-4

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set places [ldm_partition_places]
lassign [dict get $places column] column_left column_right
set middle [expr {($column_left + $column_right) / 2.0}]
set gap $::env(CHANNEL_GAP)
set taps [dict create \
  west [list [expr {[lindex [dict get $places u_chan1] 0] - $gap / 2.0}] {u_chan0 u_chan1}] \
  east [list [expr {[lindex [dict get $places u_chan3] 0] - $gap / 2.0}] {u_chan2 u_chan3}]]
set core_top [expr {[$core yMax] / double($dbu)}]

proc ::ldm_trunk_cell {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create trunk cell $name"
  }
  set dbu [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A net never takes the name of a cell, which a Verilog netlist can't hold.
proc ::ldm_trunk_net {block name driver loads} {
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# The sys_clk trunk runs on the upper rows of the band and the smp_clk trunk below it.
set rows {sys 2 smp 5}
set row_height 3.78
set segments $::env(CTS_TRUNK_SEGMENTS)
set buffer $::env(CTS_TRUNK_BUFFER)

# Every cell of the trunk is a buffer, so that no path from the root has to count its inversions.
foreach master [list $buffer $::env(CTS_TAP_BUFFER)] {
  if {[get_property [lindex [get_lib_cells */$master] 0] is_inverter]} {
    error "trunk cell $master is an inverter"
  }
}
set ::ldm_trunk_cells {}
set ::ldm_branch_nets {}
set ::flag_clock_pins {}

foreach source {sys smp} {
  set driver [$block findInst u_clk_entry.u_${source}_test_mux.u_mux2]
  set entry_net [[$driver findITerm X] getNet]
  set y [expr {$core_top - [dict get $rows $source] * $row_height}]

  # SINKS
  # The mux's gate takes the gate branch and its test mux input a test branch of its own, which is delayed to
  # match the gate and OR in scan shift. The gate-open flag's clock pins stay off the tree while it is built,
  # as in the partition, and join the register branch after it. Every other cell of the top takes the register
  # branch.
  set partition_pins {}
  set gate_sinks {}
  set test_sinks {}
  set own_sinks {}
  foreach iterm [$entry_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $driver} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      dict set partition_pins [$inst getName] $iterm
    } elseif {[string match u_clk_mux.u_*_gate.* [$inst getName]]} {
      lappend gate_sinks $iterm
    } elseif {[$inst getName] eq "u_clk_mux.u_test_mux.u_mux2"} {
      lappend test_sinks $iterm
    } elseif {[string match u_clk_mux.u_${source}_flag_* [$inst getName]]} {
      dict lappend ::flag_clock_pins $source $iterm
      $iterm disconnect
    } else {
      lappend own_sinks $iterm
    }
  }
  if {[llength $gate_sinks] < 2} {
    error "${source}_clk reaches no gate of the top's mux"
  }
  set flag_mux [$block findInst u_clk_mux.u_${source}_flag_mux.u_mux2]
  if {$flag_mux ne "NULL" && ![dict exists $::flag_clock_pins $source]} {
    error "${source}_clk reaches no clock pin of the top's ${source} flag"
  }
  if {[lsort [dict keys $partition_pins]] ne {u_chan0 u_chan1 u_chan2 u_chan3}} {
    error "${source}_clk reaches partitions [dict keys $partition_pins], expected u_chan0 to u_chan3"
  }
  foreach iterm [concat [dict values $partition_pins] $gate_sinks $test_sinks $own_sinks] {
    $iterm disconnect
  }

  # ROOT
  set root [ldm_trunk_cell $block $buffer ${source}_trunk_root $middle $y]
  $entry_net setSigType CLOCK
  [$root findITerm A] connect $entry_net
  set root_loads {}
  lappend ::ldm_trunk_cells $root

  # ARMS
  foreach side {west east} {
    lassign [dict get $taps $side] tap_x partitions
    set step [expr {($tap_x - $middle) / $segments}]
    set previous $root
    for {set stage 1} {$stage < $segments} {incr stage} {
      set cell [ldm_trunk_cell $block $buffer ${source}_trunk_${side}_$stage [expr {$middle + $stage * $step}] $y]
      if {$stage == 1} {
        lappend root_loads [$cell findITerm A]
      } else {
        ldm_trunk_net $block ${source}_trunk_${side}_[expr {$stage - 1}] $previous [list [$cell findITerm A]]
      }
      lappend ::ldm_trunk_cells $cell
      set previous $cell
    }

    # The tap stands at the top of the pair channel, level with the partitions' pins of this clock.
    set pin_box [[dict get $partition_pins [lindex $partitions 0]] getBBox]
    set pin_y [expr {[$pin_box yMin] / double($dbu)}]
    set tap [ldm_trunk_cell $block $::env(CTS_TAP_BUFFER) ${source}_trunk_${side}_tap $tap_x $pin_y]
    lappend ::ldm_trunk_cells $tap
    if {$segments == 1} {
      lappend root_loads [$tap findITerm A]
    } else {
      ldm_trunk_net $block ${source}_trunk_${side}_[expr {$segments - 1}] $previous [list [$tap findITerm A]]
    }
    set pins {}
    foreach partition $partitions {
      lappend pins [dict get $partition_pins $partition]
    }
    ldm_trunk_net $block ${source}_clk_${side}_tap $tap $pins
  }

  # BRANCHES TO THE TOP'S OWN CLOCKING
  # The branch buffers stand beside the root. Their delays are matched to the partitions after the tree is built.
  set gate [ldm_trunk_cell $block $::env(CTS_TAP_BUFFER) ${source}_trunk_gate $middle [expr {$y - $row_height}]]
  set branch [ldm_trunk_cell $block $::env(CTS_TAP_BUFFER) ${source}_trunk_branch $middle [expr {$y - $row_height}]]
  lappend root_loads [$gate findITerm A] [$branch findITerm A]
  lappend ::ldm_trunk_cells $gate $branch
  if {[llength $test_sinks]} {
    set test [ldm_trunk_cell $block $::env(CTS_TAP_BUFFER) ${source}_trunk_test $middle [expr {$y - $row_height}]]
    lappend root_loads [$test findITerm A]
    lappend ::ldm_trunk_cells $test
    ldm_trunk_net $block ${source}_clk_test $test $test_sinks
  }
  ldm_trunk_net $block ${source}_trunk_root $root $root_loads
  ldm_trunk_net $block ${source}_clk_gate $gate $gate_sinks
  lappend ::ldm_branch_nets [ldm_trunk_net $block ${source}_clk_own $branch $own_sinks]
}

# LEGALIZE AND HOLD
# The trunk cells are legalized with the rest and then held, so that later legalization moves the tree and
# repair cells around them.
global_connect
detailed_placement
foreach inst $::ldm_trunk_cells {
  $inst setPlacementStatus FIRM
}
puts "Trunk: [llength $::ldm_trunk_cells] cells, own branches [lmap net $::ldm_branch_nets {$net getName}],\
  [llength [concat {*}[dict values $::flag_clock_pins]]] flag clock pins taken off"

# TREE BELOW THE BRANCHES
# The tree builder gets the branch nets, the top's mux output and every gated clock below it. A gated net left
# out of the list would get no tree, and the trunk nets get none.
set tree_nets [lmap net $::ldm_branch_nets {$net getName}]
set mux_net [[[$block findInst u_clk_mux.u_test_mux.u_mux2] findITerm X] getNet]
lappend tree_nets [$mux_net getName]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -clk_nets $tree_nets]
puts "Trunk: tree built below [llength $tree_nets] nets"
