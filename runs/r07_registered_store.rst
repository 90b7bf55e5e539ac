Partition placement with the registered store and the chain removal
===================================================================

Commit 7f26c7b (the store's stall, geometry and fetch choice registered; the placement repair with its buffer
chains removed). build/flow/ldm_channel/base on 6 threads. Timing is OpenSTA on the placed database with the
full-mode SDC as sign-off reads it, slow corner, placement parasitics, ideal clocks.

The flow's repair, then the chain removal::

    final |      56 |     615 |      410 |      0 |   177 |    +0.8% |   -0.413 |      -10.5 |      -50.4 |    218 | u_layer_store.u_scheduler/write_wrap\[1\]$_DFF_PN0_/D
    Buffer chains: 66 chained rebuffers removed
    final |       0 |       5 |      410 |      0 |     9 |    +0.0% |    0.005 |       -3.5 |        0.0 |      0 | u_layer_store.u_scheduler/request_next\[5\]$_DFF_PN0_

=====================================  =================  =================
figure (ldm_channel, full, slow)       r06                r07
=====================================  =================  =================
cells at floorplan                     26,717             26,665
standard-cell area (um2)               509,070            514,117
core (um)                              1,752.96 x 1,164   1,763.04 x 1,164
setup WNS (ns)                         -1.46              -0.12
setup TNS (ns)                         -200.5             -0.84
hold WNS, ideal clocks (ns)            n/a                -0.71
=====================================  =================  =================

The worst paths left are the fetch choice into ``u_scheduler/request_next`` (-0.12 ns, 26 levels). The hold
misses are the banks' input hold times at the slow corner (the design review's R13), which the clock tree's
early bank clock and hold buffers are planned to cover; no clock tree has been built yet.

The trial netlist's bar, -0.43 ns at placement, is met at the partition.

The top was placed again from this partition's views (build/flow/passaic_ldm/base): 8,654 cells, centre column
348.48 um, core 7,521.12 x 1,311.66 um, setup WNS +0.19 ns in full at the slow corner. The floorplan check
passes at both levels (pair channels 40.0 and 40.0 um, partition utilization 49.1%, centre column 45.9%), and
the TopMetal2 check passes on the placed top.
