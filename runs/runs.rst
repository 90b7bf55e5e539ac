Passaic-LDM runs
================

Setup and hold are at the slow corner in ``full`` unless a row says otherwise, on placement parasitics with
ideal clocks. Area is the standard-cell area with registers as scan flops, banks and partitions left out.
Overflow and DRC counts need global and detailed routing, which no run has reached yet.

=====  ============  ===========  ==================  =========  =========  =========  ========  ===  ============  ================================
run    commit        level        stage reached       WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC  area (um2)    record
=====  ============  ===========  ==================  =========  =========  =========  ========  ===  ============  ================================
r01    1914c2b       stub         placement           n/a        n/a        n/a        n/a       n/a  n/a           r01_stub_bringup
r02    1914c2b       ldm_channel  resizing (stopped)  n/a        n/a        n/a        n/a       n/a  n/a           r02_unplaced_stitching
r03/1  1914c2b+      ldm_channel  placement           -2.34      -1,184     -0.71      n/a       n/a  n/a           r03_first_partition_placement
r03/2  1914c2b+      ldm_channel  placement           -3.37      -1,808     -0.71      n/a       n/a  n/a           r03_first_partition_placement
r04    1914c2b+      passaic_ldm  placement           +0.058     0          n/a        n/a       n/a  n/a           r04_first_top_placement
r05    d5f7215+      ldm_channel  placement           -2.12      -1,278     -0.71      n/a       n/a  n/a           r05_both_levels_placed
r05    d5f7215+      passaic_ldm  placement           +0.08      0          +0.19      n/a       n/a  n/a           r05_both_levels_placed
r06    fa854b9       ldm_channel  placement           -1.46      -200.5     n/a        n/a       n/a  509,070       r06_skid12_store_window
r06    fa854b9       passaic_ldm  placement           +0.07      0          n/a        n/a       n/a  198,020       r06_skid12_store_window
r07    7f26c7b       ldm_channel  placement           -0.12      -0.84      -0.71      n/a       n/a  514,117       r07_registered_store
r07    7f26c7b       passaic_ldm  placement           +0.19      0          n/a        n/a       n/a  198,020       r07_registered_store
r08    6deb8c0       ldm_channel  clock tree (stop)   -0.511     -63.8      n/a        n/a       n/a  n/a           r08_first_clock_tree
r09    71f4f18+      ldm_channel  clock tree          -1.47      -34.9      +0.14      n/a       n/a  n/a           r09_capped_tree_repair
=====  ============  ===========  ==================  =========  =========  =========  ========  ===  ============  ================================

A commit with ``+`` ran with RTL files of the work tree that were not committed yet. The r06, r07 and r09 figures come
from OpenSTA on the database with the sign-off SDC (r09 with propagated clocks); the others are the flow's own.
