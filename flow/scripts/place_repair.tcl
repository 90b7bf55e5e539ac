# SETUP REPAIR AT PLACEMENT
# ABC's buffers are removed at the floorplan, which skips the flow's own repair there. One setup pass on the
# placed netlist takes its place, so that placement is judged on repaired logic.
estimate_parasitics -placement
repair_timing_helper -setup

# The repair buffers are joined to the supplies.
global_connect
