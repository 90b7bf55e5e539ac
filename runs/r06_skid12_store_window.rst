Placement with the sof window in the store and skid depth 12
============================================================

Commit fa854b9 (the layer store with its 121-carrier sof window, SKID_DEPTH 12). Both levels through placement
on 6 threads: build/flow/ldm_channel/base and build/flow/passaic_ldm/base. Timing below is OpenSTA on the
placed databases with the full-mode SDC as sign-off reads it (scan_en held at 0), slow corner, placement
parasitics, not the flow's own report.

==================================  ==========================  ==========================
figure                              ldm_channel                 passaic_ldm
==================================  ==========================  ==========================
cells at floorplan                  26,717                      8,654
standard-cell area                  509,070 um2                 198,020 um2
core (um)                           1,752.96 x 1,164.24         7,478.88 x 1,311.66
centre column                                                   348.48 um
setup WNS / TNS, full, slow (ns)    -1.46 / -200.5              +0.07 / 0
==================================  ==========================  ==========================

The flow's own repair ended at -0.742 ns on ``u_clk_mux.sys_open$_DFF_NN0_/SCE``::

    final |      52 |     828 |      601 |      0 |   161 |    +1.1% |   -0.742 |     -128.2 |     -222.5 |    869 | u_clk_mux.sys_open$_DFF_NN0_/SCE

The flow times with scan_en free, so that shift paths get hold repair. At 8.695 ns the scan enable into the
mux's falling-edge flops (half a period) bound the setup repair, although that path is timed in shift at
40 ns. The repair stopped there, and the functional paths behind it were left with chains of up to 40
``rebuffer*`` unit buffers, for example on ``mod_a[1] -> u_layer_store.u_scheduler -> u_sorter.count[0]``
(-1.46 ns) and ``g_depuncture[2].u_depuncture/lead[1] -> sof_count[2]`` (-1.45 ns).

In a scratch session on the same placement (build/lead/sta/rebuf.log) all 594 rebuffers were removed
(-5.49 ns, since many of them drove real loads) and the repair was run again with
``-skip_last_gasp -max_buffer_percent 2``: -0.92 ns, TNS -243.7 ns. The worst paths are then the store's
bank request and address (``bank_req_q``, ``bank_addr_q``, -0.91 ns), the depuncturer's output data
(-0.92 ns) and the read-ahead words (``layer_read``, -0.82 ns).

Fixes that followed:

- the flow's SDC keeps scan_en free for hold only (``set_false_path -setup -from [get_ports scan_en]`` while
  LDM_SCAN_EN_FREE is set); sign-off's modes are unchanged;
- the placement repair runs with ``-skip_last_gasp -max_buffer_percent 2``;
- the store's stall signal comes from a register and its per-set geometry is registered at the swap
  (RTL change, run r07).
