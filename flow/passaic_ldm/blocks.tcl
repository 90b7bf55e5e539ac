# PARTITIONS
# u_chan0 to u_chan3 run west to east in channel order on the south band. u_chan1 and u_chan3 are mirrored, so
# that each pair faces its shared channel with the clock pins at its north end, and u_chan1 turns its banks to
# the centre column.
source $::env(LEVEL_DIR)/layout.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set gap $::env(CHANNEL_GAP)
set places [ldm_partition_places]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldm_channel"} {
    lappend partitions [$inst getName]
  }
}
if {[lsort $partitions] ne {u_chan0 u_chan1 u_chan2 u_chan3}} {
  error "expected partitions u_chan0 to u_chan3, found $partitions"
}
set width [expr {[[[$block findInst u_chan0] getMaster] getWidth] / double($dbu)}]

foreach name $partitions {
  lassign [dict get $places $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# CENTRE COLUMN
# Only repeaters and port buffers belong in the bands and the pair channels. Every cell of the top's logic is
# fenced into the centre column for global placement.
lassign [dict get $places column] column_left column_right
set region [odb::dbRegion_create $block centre_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($column_left * $dbu)}] [$core yMin] [expr {round($column_right * $dbu)}] [$core yMax]
set group [odb::dbGroup_create $region centre_column]
set fenced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $group addInst $inst
    incr fenced
  }
}
puts "Top: $fenced cells fenced into the centre column"
