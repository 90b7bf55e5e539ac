First clock tree of the partition (stopped)
===========================================

Commit 6deb8c0, build/flow/ldm_channel/base, continued from the r07 placement with ``make finish-ldm_channel``
on 8 threads. The tree was built with the flow's command::

    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8

The setup repair after the tree (the project's post-tree hook, with the SDC sourced again once the tree is
built) started at -1.855 ns on the enables of Yosys's clock gates in the soft-bit buffer, and stalled at
-0.511 ns on the depuncturer's output register::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.855 |     -178.4 |     -177.6 |    520 | u_layer_store.u_softbuf/_13965_/GATE
     112* |       4 |      41 |       44 |      0 |    26 |    +0.1% |   -0.511 |      -74.6 |     -126.5 |    520 | u_layer_store.g_depuncture\[1\].u_depuncture/out_data\[5\]$_DFF_PN0_/D
    1370* |       4 |      51 |       99 |      0 |    38 |    +0.1% |   -0.511 |      -63.8 |      -94.0 |    520 | u_layer_store.g_depuncture\[1\].u_depuncture/out_data\[5\]$_DFF_PN0_/D

After 1,370 iterations with no gain in WNS over the last 1,250, the run was stopped by hand. No database of
the tree was kept, so insertion delay, skew and the banks' clock offset were not measured.

Diagnosis, not yet tested:

- The clock gates sit at the root of their register groups, so their clock pins are reached earlier than the
  registers they feed, and their enables lose that difference. The buffer's gates each cover 60 to 64 flops
  of a staging word; their enables come from the store's fill and grant logic.
- At placement (r07) the same netlist had -0.12 ns with ideal clocks; the tree's skew between the depuncturer's
  launch and capture registers costs the rest.

Next run: give the tree the planned structure (the banks early, the gates' clock pins balanced against their
registers), register the enables of the widest gates, and cap the post-tree repair's iterations so that a
stall ends the stage.
