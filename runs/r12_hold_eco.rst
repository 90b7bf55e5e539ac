Hold ECO on the routed top
==========================

The flow repairs hold once, after the tree, in full mode, with both corners loaded in one session. The top of
run r11 was left with hold misses in partial and shift. ``make eco-hold`` (flow/scripts/eco_hold_find.tcl and
eco_hold.tcl) times every mode at the slow and fast corners, each in a session of its own with the sign-off SDC
and the final extraction, and lists each endpoint's need (to an 80 ps margin) and its setup slack. One edit
session then puts the fewest delay cells on each endpoint that its setup slack (less 0.6 ns) allows, with one
chain for the endpoints of a net. The rest of the cells are locked while the new ones are legalized, the touched
nets' wires are destroyed, and the flow's incremental global route, detailed route, antenna repair and fill
follow. The result is the flow variant eco beside base.

The ECO ran on a copy of the r11 top (build/flow/passaic_ldm/eco_r11) on 3 threads, in about 7 minutes. It added
5 sg13g2_dlygate4sd3_1, 4 sg13g2_dlygate4sd1_1 and 14 sg13g2_buf_2, and the detailed route ended with no
violation. signoff's timing group alone (``--only timing``, ``-D variant=eco``) then read:

=============  ==============  ==============  =================  =================
mode, corner   hold before     hold after      setup before       setup after
=============  ==============  ==============  =================  =================
full slow      +0.205          +0.297          -1.026 (278)       -1.026 (278)
full fast      +0.029          +0.092          +2.313             +2.313
partial slow   -0.122 (1)      +0.297          0.000              0.000
partial fast   -0.151 (2)      +0.092          +2.313             +2.313
shift slow     -0.281 (6)      +0.297          -3.403 (4)         -3.417 (4)
shift fast     -0.176 (8)      +0.078          -2.058 (4)         -2.065 (4)
=============  ==============  ==============  =================  =================

The setup misses were there before and lie on paths that the ECO did not touch. The detailed route reroutes every
net from its guides, so untouched endpoints moved by -0.067 to +0.108 ns. Keeping the untouched wires by clearing
their guides did not converge (2,234 violations after three iterations) and was stopped.

On the first routed top (run r10), whose stock tree left about 1,860 hold misses a mode, the same stage added 1,292
cells in 21 minutes and left about 330 a mode: 501 endpoints (clock-gate enables, the skid FIFOs' head registers
and the partitions' carrier inputs) have less setup slack than the delay they need.

A whole run on the ECO result (``--out build/signoff/passaic_ldm_eco``, not recorded) was stopped during its DRC,
to leave the cores to the r11 top's DRC. Before that it passed placement, antenna,
grid, routing, crossings, gate-level simulation, power and IR drop, and repeated r11's setup, electrical and
clock misses. It failed structure, equivalence and rtl on 16 loops through the scan_out port buffers: the copy
was taken before the r11 top's net names were mended (run record "Scripted clock trees, both levels to GDS"), and the ECO kept the old
names. The pending list and the targets table stay on run r11 without the ECO. The ECO has no sign-off
configuration of its own yet, and the partition has no ECO run.
