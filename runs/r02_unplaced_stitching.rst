Scan stitching on unplaced cells
================================

The pins are placed with the floorplan, so the flow skips its global placement without pins ("All pins are
placed. Skipping global placement without IOs"), and the stitching hook ran on cells at the origin: the chains
were ordered by nothing. The run was stopped in resizing. Fix: chains are stitched after global placement
(POST_GLOBAL_PLACE_TCL), from real positions.
