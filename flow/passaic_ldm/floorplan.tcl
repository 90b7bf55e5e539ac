source $::env(FLOW_SCRIPTS)/floorplan_area.tcl

# BLOCK SIZE
# West to east: u_chan0, a pair channel, u_chan1, the centre column, u_chan2, a pair channel, u_chan3. The
# north band holds the input port buffers and clock trunks, the south band the partitions' buses to the
# column. The column closes the strip at its ratio, which the partition's height was chosen for, and must hold
# the top's own cells with their growth at 52% utilization over the full height. The partition's height is
# chosen from an estimate of the top's cells, so where the top came out larger (its decoder port stages, run
# r18) the north band takes whole rows until the column holds them: each row widens the strip by five rows.
set db [ord::get_db]
set partition [$db findMaster ldm_channel]
if {$partition eq "NULL"} {
  error "the partition's abstract ldm_channel is not loaded"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

lassign [ldm_design_area] count cells macros
set height [ldm_round_up [expr {$::env(BAND_SOUTH) + $partition_height + $::env(BAND_NORTH)}] 3.78]
set gap $::env(CHANNEL_GAP)
for {set rows 0} {$rows <= 10} {incr rows} {
  set width [ldm_round_up [expr {$::env(STRIP_RATIO) * $height}] 0.48]
  set column [expr {$width - 4 * $partition_width - 2 * $gap}]
  set needed [expr {$cells * $::env(GROWTH) / $::env(UTILIZATION) / $height}]
  if {$column >= $needed} {
    break
  }
  set height [expr {$height + 3.78}]
}
puts [format "Top: %d rows added to the north band" $rows]
puts [format "Top: %d cells, %.0f um2 of cells with scan and without ABC buffers, partitions %.2f x %.2f um" \
  $count $cells $partition_width $partition_height]
puts [format "Top: centre column %.2f um (%.2f um needed), core %.2f x %.2f um (%.4f:1)" \
  $column $needed $width $height [expr {$width / $height}]]
if {$column < $needed} {
  error [format "the strip leaves a centre column of %.2f um, and the top's cells need %.2f um" $column $needed]
}

set margin_x [ldm_round_up $::env(CORE_MARGIN) 0.48]
set margin_y [ldm_round_up $::env(CORE_MARGIN) 3.78]
set ::env(CORE_AREA) [lmap value [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]] {format %.2f $value}]
set ::env(DIE_AREA) [lmap value [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]] {format %.2f $value}]
