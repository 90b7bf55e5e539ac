First top placement
===================

Top: 7,917 cells at synthesis with 505 ABC buffers (about 7,340 without, against the 13,000 planned), centre
column 268.80 um, core 7,284.00 x 1,311.66 um. Setup WNS +0.058 ns, TNS 0; the worst path is vd2_ready
(input, 40% of the period) through u_allocator to g_stream[8].u_fifo.stored, 4.5 ns of logic after the input
delay. It may not hold after the tree: the decoder ready reaches the FIFOs' state unregistered.

scripts/check_floorplan on that database failed pin_sides: ``scan_out[10] north at 3809.3`` and 12 more. The
mid-north scan pins ran 200 um east of the column's middle, past its east edge at 134 um. Fix: the scan and
control pins spread within the column.

Unchecked so far: clock tree, routing, hold after the tree, partial and shift at placement, the fast corner.

Run 3 (ldm_channel/base and passaic_ldm/base, RTL of 07:15, HEAD d5f7215 with the layer store
