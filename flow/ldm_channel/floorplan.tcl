source $::env(FLOW_SCRIPTS)/floorplan_area.tcl

# PARTITION AREA
# The core holds the cells with their growth through the tree, repair and ECO, and the banks, at 52%.
lassign [ldm_design_area] count cells macros
set area [expr {($cells * $::env(GROWTH) + $macros) / $::env(UTILIZATION)}]
set margin_x [ldm_round_up $::env(CORE_MARGIN) 0.48]
set margin_y [ldm_round_up $::env(CORE_MARGIN) 3.78]
puts [format "Partition: %d cells, %.0f um2 of cells with scan and without ABC buffers, %.0f um2 of macros" $count $cells $macros]

# PARTITION HEIGHT
# The block is four partition dies, two pair channels and the centre column wide, and the partition die and
# the north and south bands high. The column is estimated from the top's cells at this stage. The first height
# in whole rows at which the block is no wider than the strip ratio wins, so the top's column, which closes the
# strip, comes out at least as wide as the estimate.
set column_area [expr {$::env(TOP_CELL_AREA) * $::env(TOP_GROWTH) / $::env(UTILIZATION)}]
set rows [expr {int(ceil(sqrt($area / 2.0) / 3.78))}]
while 1 {
  set height [format %.2f [expr {$rows * 3.78}]]
  set width [ldm_round_up [expr {$area / $height}] 0.48]
  set block_height [ldm_round_up [expr {$height + 2 * $margin_y + $::env(BAND_NORTH) + $::env(BAND_SOUTH)}] 3.78]
  set column [ldm_round_up [expr {$column_area / $block_height}] 0.48]
  set block_width [expr {4 * ($width + 2 * $margin_x) + 2 * $::env(CHANNEL_GAP) + $column}]
  if {$block_width <= $::env(STRIP_RATIO) * $block_height} {
    break
  }
  incr rows
}
puts [format "Partition: core %.2f x %.2f um for %.0f um2 at %.0f%% utilization" $width $height $area [expr {100 * $::env(UTILIZATION)}]]
puts [format "Partition: block core about %.2f x %.2f um (%.3f:1) with a centre column of %.2f um" \
  $block_width $block_height [expr {$block_width / $block_height}] $column]

set ::env(CORE_AREA) [lmap value [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]] {format %.2f $value}]
set ::env(DIE_AREA) [lmap value [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]] {format %.2f $value}]
