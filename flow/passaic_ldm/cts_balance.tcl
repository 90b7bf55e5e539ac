# BRANCH DELAYS
# Every register of the top must sit at the level of a partition's registers, that is the arrival at the
# partition's clock pin plus the level that the partition's tree builds to, the mean arrival at its registers
# from that pin. The partition's view writer measures it for each source at each corner (ldm_channel_slow.clock
# beside the views). The view's latest register would let one late group inside a partition move the whole top.
# Delay cells are added until the mean arrival at the top's registers lands there:
# first at the mux output for both modes, then on the gate branch of the source that is still early, then on
# the test branch, and last on the register branch of each source. The top's own sys_clk and smp_clk registers need it because the partial
# and shift modes time the sequencer against core_clk without an exception.
#
# The common delay stands below the mux on purpose. With both corners loaded, the flow's timer gives a generated
# clock the slow corner's latency up to its source pin at the fast corner too, so delay ahead of the mux would
# turn into false hold misses in the repair that follows.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# FLAG BRANCHES
# Each side's flag clock pins get a buffer of their own beside the flag's test mux, fed in parallel with the leaf
# buffer of the side's select synchronizer and of the same cell. The flag is then clocked from the level of the
# registers that launch its data, behind its inverter and test mux, and follows the branch padding below.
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
estimate_parasitics -placement

proc ::ldm_partition_level {path clock} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^$clock mean (\\S+) " $text -> level] || ![string is double -strict $level]} {
    error "no mean register arrival of $clock in $path"
  }
  return $level
}

proc ::ldm_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Mean arrival at the top's core_clk flops when the mux runs from SOURCE. The SDC of the flow times the sys_clk
# side only, so the smp_clk side is the sys_clk figure moved by the difference at the two gates.
proc ::ldm_core_arrival {source} {
  set registers [all_registers -clock core_clk -edge_triggered -clock_pins]
  set level [ldm_mean_arrival $registers]
  if {$source eq "smp"} {
    set level [expr {$level + [ldm_mean_arrival [get_pins u_clk_mux.u_smp_gate.u_and/A]] \
      - [ldm_mean_arrival [get_pins u_clk_mux.u_sys_gate.u_and/A]]}]
  }
  return $level
}

# Clock pins of the flops below a net, through the tree's buffers.
proc ::ldm_registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[string match clkbuf* [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $pins
}

proc ::ldm_insert_ahead {block branch master name} {
  set input [$branch findITerm A]
  set net [$input getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}[$branch getLocation]
  $cell setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  $input disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  $input connect $delayed
  return $cell
}

# A cell right after DRIVER, which then drives only the cell.
proc ::ldm_insert_after {block driver master name} {
  set output [$driver findITerm X]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation {*}[$driver getLocation]
  $cell setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block ${name}_net]
  $delayed setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $delayed
  return $cell
}

proc ::ldm_remove_after {block driver cell} {
  set net [[$driver findITerm X] getNet]
  set delayed [[$cell findITerm X] getNet]
  set loads {}
  foreach iterm [$delayed getITerms] {
    if {[$iterm getInst] ne $cell} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $delayed
}

proc ::ldm_remove_ahead {block branch cell} {
  set input [$branch findITerm A]
  set delayed [$input getNet]
  set net [[$cell findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $delayed
  $input connect $net
}

# Each step tries the cells from the longest down and keeps the first that does not overshoot. MEASURE gives
# how far the registers are still early.
proc ::ldm_pad {block where anchor prefix measure} {
  set tolerance $::env(CTS_BRANCH_TOLERANCE)
  set count 0
  while {[{*}$measure] > $tolerance} {
    set kept 0
    foreach master $::env(CTS_BRANCH_CELLS) {
      set name ${prefix}_delay_$count
      set cell [ldm_insert_$where $block $anchor $master $name]
      estimate_parasitics -placement
      if {[{*}$measure] >= -$tolerance} {
        set kept 1
        incr count
        break
      }
      ldm_remove_$where $block $anchor $cell
      estimate_parasitics -placement
    }
    if {!$kept} {
      break
    }
    # More than 24 cells on one branch means the target is wrong, not that the branch is short.
    if {$count > 24} {
      error "[$anchor getName] still [format %.3f [{*}$measure]] ns early after $count delay cells"
    }
  }
  return $count
}

proc ::ldm_core_early {source} {
  return [expr {$::ldm_target($source) - [ldm_core_arrival $source]}]
}

proc ::ldm_both_early {} {
  return [expr {min([ldm_core_early sys], [ldm_core_early smp])}]
}

# In scan shift the mux output comes from the test mux input, which must lag the gate input by the gate and OR.
# Their arcs are taken on the sys_clk side, which the flow's SDC times. Pin arrivals past the gate would also
# count the latch output, which is data.
proc ::ldm_arc_delay {from to} {
  return [get_property [get_timing_edges -from [get_pins $from] -to [get_pins $to]] delay_max_rise]
}

proc ::ldm_test_early {source} {
  set through [expr {[ldm_arc_delay u_clk_mux.u_sys_gate.u_and/A u_clk_mux.u_sys_gate.u_and/X] \
    + [ldm_arc_delay u_clk_mux.u_clk_or.u_or2/A u_clk_mux.u_clk_or.u_or2/X]}]
  set expected [expr {[ldm_mean_arrival [get_pins u_clk_mux.u_${source}_gate.u_and/A]] + $through}]
  return [expr {$expected - [ldm_mean_arrival [get_pins u_clk_mux.u_test_mux.u_mux2/A1]]}]
}

proc ::ldm_own_early {source} {
  return [expr {$::ldm_target($source) - [ldm_mean_arrival $::ldm_own($source)]}]
}

# TARGETS
foreach source {sys smp} {
  set partition_pins [get_pins "u_chan0/${source}_clk u_chan1/${source}_clk u_chan2/${source}_clk u_chan3/${source}_clk"]
  set insertion [ldm_partition_level $::env(BLOCK_SLOW_CLOCK) ${source}_clk]
  set ::ldm_target($source) [expr {[ldm_mean_arrival $partition_pins] + $insertion}]
  set ::ldm_own($source) [ldm_registers_below [$block findNet ${source}_clk_own_net]]
  puts [format "Branch %s: partition pins %.3f, partition insertion %.3f, target %.3f" $source \
    [ldm_mean_arrival $partition_pins] $insertion $::ldm_target($source)]
  puts [format "Branch %s: before, core_clk registers %.3f, %d own registers %.3f" $source \
    [ldm_core_arrival $source] [llength $::ldm_own($source)] [ldm_mean_arrival $::ldm_own($source)]]
}

# PADDING
set mux [$block findInst u_clk_mux.u_test_mux.u_mux2]
puts "Branch: [ldm_pad $block after $mux core_clk_trunk ldm_both_early] delay cells below the mux"
foreach source {sys smp} {
  set gate_cells [ldm_pad $block ahead [$block findInst ${source}_trunk_gate] ${source}_trunk_gate \
    [list ldm_core_early $source]]
  set test [$block findInst ${source}_trunk_test]
  if {$test ne "NULL"} {
    ldm_pad $block ahead $test ${source}_trunk_test [list ldm_test_early $source]
  }
  set own_cells [ldm_pad $block ahead [$block findInst ${source}_trunk_branch] ${source}_trunk_branch \
    [list ldm_own_early $source]]
  puts [format "Branch %s: after %d and %d delay cells, core_clk registers %.3f, own registers %.3f" $source \
    $gate_cells $own_cells [ldm_core_arrival $source] [ldm_mean_arrival $::ldm_own($source)]]
}

# HOLD THE TRUNK
# The trunk and branch cells are legalized and joined to the supplies once, then held, and the resizer may not
# change them. A cell marked so is left out of later supply connection.
detailed_placement
global_connect
foreach inst [$block getInsts] {
  if {[string match *_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
