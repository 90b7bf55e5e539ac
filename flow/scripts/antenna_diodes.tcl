# EDGE DIODES
# The partition's abstract carries no antenna data, so the flow's antenna check stops at its pins, and the kit's
# deck passes most nets across its edge because the driver's diffusion counts as a diode. Each such net gets a
# diode beside its gates: at every input pin in the partition's own flow, and at the top beside each gate input
# that a partition output drives.
proc edge_diode {net x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set name edge_diode_[incr ::edge_diode_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  dict set ::edge_diode_targets $name [list $x $y]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set ::edge_diode_count 0
set ::edge_diode_targets {}

# LOCK PLACED CELLS
# Legalized together with the rest, the diodes pushed seven of the top's cells up to 53 um away (placed top of
# run r15). Every placed cell is locked while the diodes are legalized, so only the diodes move.
set before {}
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# PARTITION INPUTS
# Set only in the partition's flow: the top's own inputs are not cut off by an abstract.
set input_diodes 0
if {[info exists ::env(EDGE_DIODE_INPUTS)] && $::env(EDGE_DIODE_INPUTS)} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK} || $net eq "NULL"} {
      continue
    }
    edge_diode $net {*}[box_centre [$bterm getBBox]]
    incr input_diodes
  }
}

# GATES DRIVEN BY A PARTITION
# A hardened partition is a block none of whose inputs carries an antenna model. The SRAMs' LEF has one.
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set modelled 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm hasDefaultAntennaModel]} {
      set modelled 1
    }
  }
  if {!$modelled} {
    lappend partitions $inst
  }
}

set gate_diodes 0
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] getType] ne "CORE"} {
        continue
      }
      edge_diode $net {*}[box_centre [$load getBBox]]
      incr gate_diodes
    }
  }
}

# LEGALIZE
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# DISPLACEMENT
set diode_move 0
dict for {name target} $::edge_diode_targets {
  lassign [[$block findInst $name] getLocation] x y
  lassign $target target_x target_y
  set diode_move [expr {max($diode_move, abs($x - $target_x) + abs($y - $target_y))}]
}
set cell_move 0
set moved 0
dict for {name location} $before {
  lassign $location old_x old_y
  lassign [[$block findInst $name] getLocation] x y
  set move [expr {abs($x - $old_x) + abs($y - $old_y)}]
  if {$move > 0} {
    incr moved
    set cell_move [expr {max($cell_move, $move)}]
  }
}
set dbu [$block getDbUnitsPerMicron]
puts [format "Edge diodes: %d at partition inputs, %d at gates driven by %d partitions" \
  $input_diodes $gate_diodes [llength $partitions]]
puts [format "Edge diodes: largest diode move %.2f um, %d other cells moved, largest %.2f um" \
  [expr {double($diode_move) / $dbu}] $moved [expr {double($cell_move) / $dbu}]]
