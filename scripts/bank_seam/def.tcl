# The partition's database as a DEF beside it, for streaming. With SEAM_ABUT=1 bank 1 is moved up against bank
# 0 first, as the banks stood before the seam.
read_db $::env(SEAM_ODB)
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM)} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $banks]
if {[llength $banks] != 3} {
  puts "BANK_SEAM FAIL: [llength $banks] banks in $::env(SEAM_ODB)"
  exit 1
}

if {$::env(SEAM_ABUT)} {
  lassign $banks bank0 bank1
  set x [[$bank1 getBBox] xMin]
  set y [expr {[[$bank0 getBBox] yMin] - [[$bank1 getBBox] getDY]}]
  $bank1 setPlacementStatus PLACED
  $bank1 setOrigin $x $y
  foreach inst [list $bank0 $bank1] {
    lassign [$inst getLocation] x y
    puts [format "BANK_SEAM %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
write_def $::env(SEAM_DEF)
