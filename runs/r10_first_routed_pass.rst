First routed pass of both levels
================================

Commit 1f68792 and the fixes named below, build/flow/LEVEL/base on 8 threads. The partition was routed from the
stock tree of run r09. The top was built from synthesis against the partition's views from its finished layout,
with the stock tree and without the trunk script, which came later.

Partition
---------

Global routing finished with no overflow in 168 s and repaired 99 antenna violations down to none. Detailed
routing took 37 minutes and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    5_1_grt                          167           1622

The whole sign-off run on this layout ended without a verdict and without report.json, after structure,
placement, antenna and equivalence had passed (each failed only on its stale pending row). Its cause was not
found. The partition's next whole run is that of run r11.

Top
---

Global routing stopped in its antenna repair::

    [ERROR GRT-0183] Net clknet_0__3946_: heap underflow during 3D maze routing.

A hook ahead of global routing now clears the tree's non-default rule from every net (flow/scripts/
global_route_pre.tcl), after which the top routed with no overflow and no violation. The GDS merge then stopped
on ``LEF Cell 'ldm_channel' has no matching GDS/OAS cell``. The top's configuration now names the partition's
GDS.

The top's whole sign-off run (``signoff run signoff/passaic_ldm.toml -D run=base --record``) took 9 minutes.
Beside rows of the pending list that no longer failed, it found:

==========================  ==========================================================================
check                       finding
==========================  ==========================================================================
gatesim, case capture       ``vd3 changed its pair before it was taken`` at 8,342 ns, for every start
slack, setup full slow      -2.544 ns, ch1_in_valid to u_chan1/in_valid (457 endpoints)
slack, hold full slow       -3.025 ns, u_chan1/out_a_data[5] to a skid FIFO entry (1,834 endpoints)
slack, shift slow           setup -8.07 ns and recovery -7.09 ns on u_clk_mux.sys_open (falling edge)
electrical                  690 pins over the slew limit (test_mode's net, 40.4 ns), 223 over 300 fF,
                            98 over a fanout of 8, four scan ports without a buffer
power, ir, drc, lvs         not run: they need the partition's report
==========================  ==========================================================================

Figures: 8,651 logic cells, 12,413 placed, 267,392 um2 of cells, die 7,530.72 x 1,326.78 um, core
7,521.12 x 1,311.66 um, 1.52 m of wire, no router violation.

Causes and fixes
----------------

- The capture failure came from the clock gates' test enables, which the scan insertion had tied to
  test_mode. In capture every gated register then loaded on each clock, unlike the RTL. They now go to
  scan_en (flow/scripts/scan_swap.tcl).
- The flow's repair at global routing is skipped (slow at this size), so nothing repaired slew, load or
  fanout after the tree, and test_mode's net stayed unbuffered under its case analysis. The hook ahead of
  global routing (flow/scripts/global_route_pre.tcl) now repairs them with the case lifted and a fanout limit
  of 8, and buffers every scan port. Tried first after global routing, the repair was refused (EST-0104) once
  the antennas had been repaired, and then the legalizer crashed in the incremental router (signal 11 in
  grt::GlobalRouter::addDirtyNet).
- The slack at the ports and the hold misses come from the stock tree, which clocks the top's registers
  about 3 ns before the partitions' (see the clock report below). The trunk script of run r11 replaces it.

Own checks on the final netlists
--------------------------------

=====================================  =====================================================================
check                                  result
=====================================  =====================================================================
flat timing, full slow                 setup -2.766 ns, hold -2.981 ns (ch1_in_valid into u_chan1)
flat timing, partial slow              setup -0.701 ns, hold -2.748 ns
flat timing, shift slow                setup -11.426 ns, hold -0.941 ns
clock report, full slow                insertion 9.30 ns, block skew 3.78 ns, partition skew 0.52 ns
clock report, partial slow             insertion 9.22 ns, full minus partial 0.075 ns
bank offset, slow                      -0.52 to -0.26 ns (banks late)
switch simulation, block netlist       pass, 200 switches each way, shortest phase 4.347 / 4.348 ns
four-state, block netlist              pass
scan shift, 18 chains                  pass (1275, 1263, 1263, 1262 per partition, 1114 and 1047)
floorplan, partition                   utilization 54.5% against 52%
floorplan, top                         centre column 349 um, 55.7% used against 52%
=====================================  =====================================================================
