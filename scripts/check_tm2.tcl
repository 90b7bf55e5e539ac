# TM2.bR on the supply straps: TopMetal2 lines side by side for over 50 um, one of them wider than 5 um, must
# stand 5 um apart. Read with openroad; TM2_ODB names the database, or TM2_LEF and TM2_DEF a DEF.
if {[info exists ::env(TM2_ODB)]} {
  read_db $::env(TM2_ODB)
} else {
  read_lef $::env(TM2_LEF)
  read_def $::env(TM2_DEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wide [expr {5.0 * $dbu}]
set run [expr {50.0 * $dbu}]
set space [expr {5.0 * $dbu}]

# SHAPES
set boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      if {[[$box getTechLayer] getName] ne "TopMetal2"} { continue }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
    }
  }
}
if {[llength $boxes] == 0} {
  puts "TM2 FAIL: no TopMetal2 shape found"
  exit 1
}

# PAIRS
set checked 0
set faults 0
set count [llength $boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 anet
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $boxes $j] bx0 by0 bx1 by1 bnet
    set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$overlap_y > $run && $overlap_x < 0} {
      set gap [expr {-$overlap_x}]
      set width [expr {max($ax1 - $ax0, $bx1 - $bx0)}]
    } elseif {$overlap_x > $run && $overlap_y < 0} {
      set gap [expr {-$overlap_y}]
      set width [expr {max($ay1 - $ay0, $by1 - $by0)}]
    } else {
      continue
    }
    if {$width <= $wide} { continue }
    incr checked
    if {$gap < $space} {
      incr faults
      if {$faults <= 20} {
        puts [format "TM2.bR: %s and %s %.2f um apart over %.1f um, %.2f um wide" $anet $bnet \
          [expr {double($gap) / $dbu}] [expr {double(max($overlap_x, $overlap_y)) / $dbu}] [expr {double($width) / $dbu}]]
      }
    }
  }
}

set widest 0
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set widest [expr {max($widest, min($x1 - $x0, $y1 - $y0))}]
}
puts [format "TM2: %d shapes, widest %.2f um, %d wide pairs side by side, %d too close" $count [expr {double($widest) / $dbu}] $checked $faults]
if {$faults > 0} {
  puts "TM2 FAIL"
  exit 1
}
puts "TM2 PASS"
