# SCAN CHAINS
# Registers are stitched by their place after global placement. Every core_clk register is taken in
# order along one of SCAN_CHAINS vertical strips, south to north in rows that alternate their direction. The few
# registers that the clock pins reach directly lead chain 0. A synchronizer's first stage is always followed by
# its second, so that it feeds nothing but that stage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]

set scan_masters {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lappend scan_masters [lindex [split $pair :] 1]
}

# The net that clocks a register, and whether an inverter stands in the way, traced back to a port or to the
# output of a cell that is not a buffer, an inverter or a clock gate.
proc ::ldm_clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[string match sg13g2_inv_* $name]} {
      set inverted [expr {!$inverted}]
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {$name eq $::env(CLOCK_GATE_CELL)} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return [list [$net getName] $inverted]
    }
  }
  error "scan: no clock root found for [[$iterm getInst] getName]"
}

proc ::ldm_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net on an output pin, made if the pin is open.
proc ::ldm_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# REGISTERS BY CLOCK
set registers {}
set roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  lassign [ldm_clock_root [$inst findITerm CLK]] root inverted
  dict set registers [$inst getName] [list $root $inverted]
  dict incr roots $root
}

# The root with the most registers is core_clk.
set core_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]

# SYNCHRONIZERS
# A first stage of ldm_sync or ldm_rst_sync and the register that its output feeds form one unit.
set follower {}
foreach name [dict keys $registers] {
  if {![regexp {(^|[./])stage1(\$|$)} $name]} {
    continue
  }
  set net [[[$block findInst $name] findITerm Q] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $registers [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend sinks [[$iterm getInst] getName]
    }
  }
  if {[llength $sinks] != 1} {
    error "scan: synchronizer stage $name feeds [llength $sinks] registers"
  }
  dict set follower $name [lindex $sinks 0]
}
set second_stages [dict values $follower]

proc ::ldm_unit {name} {
  upvar follower follower
  if {[dict exists $follower $name]} {
    return [list $name [dict get $follower $name]]
  }
  return [list $name]
}

# CORE REGISTERS BY PLACE
set core_units {}
set core_count 0
foreach name [dict keys $registers] {
  lassign [dict get $registers $name] root inverted
  if {$root ne $core_root || $inverted || $name in $second_stages} {
    continue
  }
  lassign [ldm_center [$block findInst $name]] x y
  set unit [ldm_unit $name]
  lappend core_units [list $x $y $unit]
  incr core_count [llength $unit]
}

set core_units [lsort -integer -index 0 $core_units]
set strips {}
set strip {}
set taken 0
foreach unit $core_units {
  lappend strip $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken >= ([llength $strips] + 1) * $core_count / double($chains) && [llength $strips] < $chains - 1} {
    lappend strips $strip
    set strip {}
  }
}
lappend strips $strip

set row [expr {30 * $dbu}]
set orders {}
foreach strip $strips {
  set rows {}
  foreach unit $strip {
    dict lappend rows [expr {[lindex $unit 1] / $row}] $unit
  }
  set order {}
  set east 1
  foreach band [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $band]]
    if {!$east} {
      set members [lreverse $members]
    }
    foreach unit $members {
      lappend order {*}[lindex $unit 2]
    }
    set east [expr {!$east}]
  }
  lappend orders $order
}

# CLOCK PIN REGISTERS
# Rising-edge groups come first, each followed by its falling-edge group, which shifts as a shadow of the
# register before it. A lockup latch on the launching clock sits between rising-edge groups of different clocks.
set head {}
foreach root [lsort [dict keys $roots]] {
  if {$root eq $core_root} {
    continue
  }
  foreach edge {0 1} {
    foreach name [lsort -dictionary [dict keys $registers]] {
      lassign [dict get $registers $name] register_root inverted
      if {$register_root eq $root && $inverted == $edge && $name ni $second_stages} {
        lappend head {*}[ldm_unit $name]
      }
    }
  }
}
foreach name [lsort -dictionary [dict keys $registers]] {
  lassign [dict get $registers $name] register_root inverted
  if {$register_root eq $core_root && $inverted && $name ni $second_stages} {
    lappend head {*}[ldm_unit $name]
  }
}
if {[llength $head]} {
  lassign [dict get $registers [lindex $head 0]] root inverted
  if {$inverted} {
    error "scan: chain $first_chain would begin on the falling edge at [lindex $head 0]"
  }
}
lset orders 0 [concat $head [lindex $orders 0]]

# STITCHING
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set latches 0
set lockup [[ord::get_db] findMaster $::env(LOCKUP_LATCH)]
set tie_high [[ord::get_db] findMaster [lindex $::env(LOCKUP_TIE) 0]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_chain + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: ports of chain $port not found"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $net
  }

  set previous ""
  set length 0
  foreach name [lindex $orders $chain] {
    set inst [$block findInst $name]
    lassign [dict get $registers $name] root inverted
    if {$previous ne ""} {
      lassign [dict get $registers $previous] previous_root previous_inverted
      if {!$inverted && !$previous_inverted && $root ne $previous_root} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_$latches"]
        set tie [odb::dbInst_create $block $tie_high "scan_lockup_tie_$latches"]
        set high [odb::dbNet_create $block "scan_lockup_high_$latches"]
        [$tie findITerm [lindex $::env(LOCKUP_TIE) 1]] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect [[[$block findInst $previous] findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [ldm_output_net $latch Q]
        $latch setLocation {*}[ldm_center [$block findInst $previous]]
        $latch setPlacementStatus PLACED
        $tie setLocation {*}[ldm_center [$block findInst $previous]]
        $tie setPlacementStatus PLACED
        puts $report "$port lockup [$latch getName]"
        incr latches
      }
    }
    [$inst findITerm SCD] connect $net
    set net [ldm_output_net $inst Q]
    puts $report "$port [expr {$inverted ? "fall" : "rise"}] $name"
    set previous $name
    incr length
  }

  # scan_out was tied low until now.
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts "Scan: chain $port has $length registers"
}
close $report
puts "Scan: $latches lockup latches"

# The cells added here and by the placer are joined to the supplies.
global_connect
