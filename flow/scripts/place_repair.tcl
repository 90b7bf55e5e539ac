# SETUP REPAIR AT PLACEMENT
# ABC's buffers are removed at the floorplan, which skips the flow's own repair there. One setup pass on the
# placed netlist takes its place, so that placement is judged on repaired logic.
estimate_parasitics -placement
# Without a cap on buffering, the repair strung dozens of unit buffers on side paths and then stopped on them
# (WNS -1.46 ns in full; removing them and repairing with the cap gave -0.92 ns on the same placement).
repair_timing_helper -setup -skip_last_gasp -max_buffer_percent 2

# The repair buffers are joined to the supplies.
global_connect
