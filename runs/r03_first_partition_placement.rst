First partition placements
==========================

====================================  =================  ==========================
figure                                run 1 (06:47 RTL)  run 2 (07:00 RTL)
====================================  =================  ==========================
cells at synthesis                    29,523             (not kept)
of them ABC buffers                   2,146
cells without ABC buffers, no macros  27,374             25,751
registers / clock gates at synthesis  4,819 / 459        4,838 / 207
core (um)                             1,759.68 x 1,164   1,724.16 x 1,164
utilization at placement              (not kept)         49.1%
setup WNS / TNS (ns)                  -2.34 / -1,184     -3.37 / -1,808
hold WNS, ideal clocks (ns)           -0.71              -0.71
chains                                (unplaced)         1,220, 1,206, 1,206, 1,206
====================================  =================  ==========================

The worst paths of run 2, grouped by start and end:

::

  -3.375     2  mod_a[*] -> u_layer_store/u_softbuf/bank_req_q[*]
  -3.227     1  mod_a[*] -> u_layer_store/u_softbuf/_14054_/GATE        (a clock gate's enable)
  -3.025    20  mod_a[*] -> u_layer_store/u_softbuf/bank_addr_q[*]
  -2.750   183  u_layer_store/u_scheduler/init -> u_layer_store/u_softbuf/current[*]
  -2.736   183  u_layer_store/u_scheduler/init -> u_layer_store/u_softbuf/bank_wdata_q[*]
  -2.596   198  u_layer_store/u_scheduler/init -> u_layer_store/u_scheduler/write_ptr[*]
  -2.428     1  mod_b[*] -> u_layer_store/u_scheduler/g_fetch[*].layer_read[53]

Run 1 had the same first group at -2.34 ns, and ``g_fetch[*].layer_read[41] -> g_fetch[*].layer_read[*]``
(the read-ahead word's own update) at -2.04 ns. The mod_a path has about 55 levels: the current modulation
(the sorter's parameter register) fans out through the scheduler's grant and address logic to the softbuf's
bank request and address registers in one cycle. The flow cannot close this; ldm_scheduler needs a pipeline
stage, for example registering the geometry derived from mod_a..c (lanes, ring sizes) when the set is swapped,
and registering the grant before the bank request.
