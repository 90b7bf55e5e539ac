source $::env(FLOW_SCRIPTS)/floorplan_area.tcl

# PARTITION SIZE
# The core holds the cells with 20% growth for the tree and repair, and the banks, at 52% utilization. Its
# height is fixed by the banks and bands, so the width follows.
lassign [ldm_design_area] count cells macros
set height $::env(CORE_HEIGHT)
set area [expr {($cells * $::env(GROWTH) + $macros) / $::env(UTILIZATION)}]
set width [ldm_round_up [expr {$area / $height}] 0.48]
set margin_x [ldm_round_up $::env(CORE_MARGIN) 0.48]
set margin_y [ldm_round_up $::env(CORE_MARGIN) 3.78]
puts [format "Partition: %d cells, %.0f um2 of cells with scan and without ABC buffers, %.0f um2 of macros" $count $cells $macros]
puts [format "Partition: core %.2f x %.2f um for %.0f um2 at %.0f%% utilization" $width $height $area [expr {100 * $::env(UTILIZATION)}]]

set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]
