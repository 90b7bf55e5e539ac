source $::env(FLOW_SCRIPTS)/floorplan_area.tcl

# PARTITION
set db [ord::get_db]
set partition [$db findMaster ldm_channel]
if {$partition eq "NULL"} {
  error "the partition's abstract ldm_channel is not loaded"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

# BAND NEEDS
# The north band holds the two clock trunks and the input port buffers (BAND_NORTH). The south band carries,
# beside the centre column, the buses of both partitions of one side on the horizontal layers Metal3 and Metal5,
# at the track pitch of tracks.tcl and the adjustments of global_route.tcl, which must follow them. The
# repeaters sit in the rows below those wires.
set south_pins 0
foreach mterm [$partition getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[[$mterm getBBox] yMin] == 0} {
    incr south_pins
  }
}
set track_pitch 0.42
set tracks_per_um 0.0
foreach {layer adjustment} {Metal3 0.5 Metal5 0.15} {
  set tracks_per_um [expr {$tracks_per_um + (1.0 - $adjustment) / $track_pitch}]
}
set north $::env(BAND_NORTH)
set south_need [ldm_round_up [expr {2 * $south_pins / $tracks_per_um}] 3.78]
puts [format "Top: south band needs %.2f um for %d nets at %.2f tracks per um, north band %.2f um" \
  $south_need [expr {2 * $south_pins}] $tracks_per_um $north]

# STRIP
# The core is ratio times as wide as it is high, and its width is four partitions, two pair channels and the
# centre column, which holds the top's cells with their growth at the set utilization over the full height:
# ratio x height = fixed + column area / height. The height is the root of that, in whole rows, unless the
# bands' needs beside the partition's height ask for more. The south band takes what the north band leaves.
lassign [ldm_design_area] count cells macros
set column_area [expr {$cells * $::env(GROWTH) / $::env(UTILIZATION)}]
set ratio $::env(STRIP_RATIO)
set gap $::env(CHANNEL_GAP)
set fixed [expr {4 * $partition_width + 2 * $gap}]
set strip_height [expr {($fixed + sqrt($fixed * $fixed + 4 * $ratio * $column_area)) / (2 * $ratio)}]
set height [ldm_round_up [expr {max($strip_height, $partition_height + $north + $south_need)}] 3.78]
set width [ldm_round_up [expr {$ratio * $height}] 0.48]
set column [expr {$width - $fixed}]
set needed [expr {$column_area / $height}]
set south [expr {$height - $partition_height - $north}]
puts [format "Top: %d cells, %.0f um2 of cells with scan and without ABC buffers, partitions %.2f x %.2f um" \
  $count $cells $partition_width $partition_height]
puts [format "Top: strip height %.2f um for the cells, %.2f um for the bands" $strip_height \
  [expr {$partition_height + $north + $south_need}]]
puts [format "Top: centre column %.2f um (%.2f um needed), core %.2f x %.2f um (%.4f:1)" \
  $column $needed $width $height [expr {$width / $height}]]
puts [format "Top: south band %.2f um (%.2f um needed), north band %.2f um" $south $south_need $north]
if {$column < $needed - 1e-6 || $south < $south_need - 1e-6} {
  error "the strip leaves the centre column or the south band short"
}

set margin_x [ldm_round_up $::env(CORE_MARGIN) 0.48]
set margin_y [ldm_round_up $::env(CORE_MARGIN) 3.78]
set ::env(CORE_AREA) [lmap value [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]] {format %.2f $value}]
set ::env(DIE_AREA) [lmap value [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]] {format %.2f $value}]
