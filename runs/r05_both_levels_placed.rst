Placement of both levels with the first complete RTL
====================================================

RTL of 07:15 with the first layer store (before its sof-window and geometry changes), commit d5f7215 plus the untracked store files.

======================================  ===========================  ===========================
figure                                  ldm_channel                  passaic_ldm
======================================  ===========================  ===========================
cells without ABC buffers (floorplan)   26,504 (planned 16,000)      7,336 (planned 13,000)
core (um)                               1,751.52 x 1,164.24          7,393.44 x 1,311.66
utilization at placement                49.1%                        centre column 45.8% (268.8 um)
setup WNS / TNS, slow, full (ns)        -2.12 / -1,278               +0.08 / 0
hold WNS, ideal clocks (ns)             -0.71                        +0.19
chains                                  1,251, 1,237, 1,237, 1,236   834, 765
check_floorplan                         pass                         pass
signoff --early                         PARTIAL, lock, constrained,  PARTIAL, lock, constrained,
                                        exceptions, sdc pass         exceptions, sdc pass
======================================  ===========================  ===========================

Worst partition paths: mod_a -> u_layer_store.u_scheduler/u_region/quotient and remainder (-2.12 ns, a divider
fed from the current modulation in one cycle), mod_b -> u_softbuf/bank_addr_q (-2.11 ns), mod_b ->
u_scheduler/g_fetch[*].layer_read (-2.03 ns). The top's worst is vdK_ready -> u_allocator ->
g_stream[k].u_fifo.stored (+0.08 ns).
