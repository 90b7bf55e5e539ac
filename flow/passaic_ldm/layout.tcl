# Lower-left corner and orientation of each partition, and the centre column's edges, in microns.
proc ::ldm_partition_places {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster ldm_channel]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set left [expr {[$core xMin] / double($dbu)}]
  set right [expr {[$core xMax] / double($dbu)}]
  # The north band keeps its need and the south band takes the rest of the strip's height.
  set bottom [expr {[$core yMax] / double($dbu) - $::env(BAND_NORTH) - $height}]
  set gap $::env(CHANNEL_GAP)
  return [dict create \
    u_chan0 [list $left $bottom R0] \
    u_chan1 [list [expr {$left + $width + $gap}] $bottom MY] \
    u_chan2 [list [expr {$right - 2 * $width - $gap}] $bottom R0] \
    u_chan3 [list [expr {$right - $width}] $bottom MY] \
    column [list [expr {$left + 2 * $width + $gap}] [expr {$right - 2 * $width - $gap}]]]
}
