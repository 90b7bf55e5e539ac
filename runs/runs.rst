Passaic-LDM runs
================

Setup and hold are at the slow corner in ``full`` unless a row says otherwise. Up to r09 they come from placement
parasitics (ideal clocks before r09); r10 and r11 come from signoff's whole runs on extracted parasitics, where
hold is the worst over the three corners. Area is the standard-cell area, banks and partitions left out.
Overflow is global routing's, DRC the sign-off deck's count (the router's own count was 0 in r10 and r11).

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
r10    1f68792+      ldm_channel  GDS                 n/a        n/a        n/a        0         n/a  n/a           r10_first_routed_pass
r10    1f68792+      passaic_ldm  GDS, signoff        -2.544     -242       -3.025     0         n/a  267,392       r10_first_routed_pass
r11    56571dc+      ldm_channel  GDS, signoff        -1.524     -209.7     -0.075     0         0    654,322       r11_scripted_trees
r11    9c15910+      passaic_ldm  GDS, signoff        -1.026     -112.7     -0.281     0         err  264,113       r11_scripted_trees
r12    d3467a0       passaic_ldm  hold ECO, timing    -1.026     -112.7     +0.078     n/a       n/a  n/a           r12_hold_eco
r13    62506e8+      ldm_channel  ECO, timing         -1.620     -142.8     met        0         n/a  n/a           r15_routed_lengths
r14    3bfffa9-      ldm_channel  glob. route (stop)  -0.295     n/a        n/a        n/a       n/a  n/a           r15_routed_lengths
r15    d33f09d+      ldm_channel  ECO, signoff        -0.899     -49.9      +0.040     0         0    670,085       r15_routed_lengths
r15    d33f09d       passaic_ldm  ECO, signoff        -0.433     -12.5      +0.075     0         0    270,398       r15_routed_lengths
r16    cb02709       ldm_channel  det. route (stop)   n/a        n/a        n/a        n/a       n/a  n/a           r15_routed_lengths
r15e   d33f09d+      ldm_channel  ECO, timing         -0.378     -19.0      -0.126     n/a       n/a  n/a           r15e_eco_on_extraction
r17    603bc23-      ldm_channel  glob. route         -0.359     -55.4      n/a        0         n/a  n/a           r17_strip_outline
r18    ab19698+      ldm_channel  ECO, signoff        -0.997     -126.0     +0.067     0         0    709,683       r18_release_signoff
r18    9c5e975       passaic_ldm  ECO, signoff        -0.042     -0.04      +0.070     0         0    302,216       r18_release_signoff
r19    62a14dc       ldm_channel  ECO, signoff        -0.300     -1.71      +0.080     0         0    672,001       r19_closure_signoff
r19    62a14dc       passaic_ldm  ECO, signoff        0          0          +0.059     0         0    293,289       r19_closure_signoff
t1     0df24d5       ldm_channel  glob. route (stop)  n/a        n/a        n/a        2,415     n/a  n/a           r20_third_closure
t2     39fa321       ldm_channel  glob. route (stop)  n/a        n/a        n/a        n/a       n/a  n/a           r20_third_closure
t3     39fa321+      ldm_channel  glob. route         -0.747     n/a        n/a        0         n/a  n/a           r20_third_closure
t4     882d926       ldm_channel  glob. route         -0.465     n/a        n/a        0         n/a  n/a           r20_third_closure
t6     2315d02       ldm_channel  glob. route         -2.650     n/a        n/a        0         n/a  n/a           r20_third_closure
t7     d6cd8db       ldm_channel  glob. route         -0.476     n/a        n/a        0         n/a  n/a           r20_third_closure
r20    d6cd8db       ldm_channel  ECO, signoff        -0.139     -0.27      +0.056     0         0    657,776       r20_third_closure
r20    d6cd8db       passaic_ldm  ECO, signoff        +0.129     0          +0.071     0         0    303,360       r20_third_closure
t8     b3d697b-      ldm_channel  ECO, timing         +0.102     0          +0.069     n/a       n/a  n/a           r20_third_closure
r21    cac821b       ldm_channel  ECO, signoff        +0.104     0          +0.079     0         0    657,800       r21_hold_pass_sizing
r21    cac821b       passaic_ldm  ECO, signoff        +0.131     0          +0.080     0         0    303,288       r21_hold_pass_sizing
r22    c3abaa0       ldm_channel  ECO, signoff        +0.104     0          +0.079     0         0    657,805       r22_strict_antenna_pass
r22    c3abaa0       passaic_ldm  ECO, signoff        +0.011     0          +0.082     0         0    303,413       r22_strict_antenna_pass
t11    8b0f0e7+      ldm_channel  glob. route         -0.743     n/a        n/a        0         n/a  n/a           r22_strict_antenna_pass
r23    8b0f0e7       ldm_channel  ECO, signoff        +0.104     0          +0.079     0         0    657,805       r23_empty_folder
r23    8b0f0e7       passaic_ldm  ECO, signoff        +0.011     0          +0.082     0         0    303,413       r23_empty_folder
r24    2e23220       ldm_channel  ECO, signoff        +0.041     0          +0.080     0         0    658,598       r24_port_faults
r24    da4f092       passaic_ldm  ECO, signoff        +0.151     0          +0.081     0         0    353,325       r24_port_faults
=====  ============  ===========  ==================  =========  =========  =========  ========  ===  ============  ================================

A commit with ``+`` ran with files of the work tree that were not committed yet (RTL up to r07, flow hooks in r10
and r11, whose records name them; in r13 and r15 the comment text of flow/scripts/place_resize_pre.tcl, and in
r15 the pre-route hook and the ECO scripts as committed right after). ``-``: r14 ran r13's tree with the flow's own
repair at global routing, before the hook of 3bfffa9; r17 ran r15's netlist (RTL of 7f26c7b) with the floorplan
scripts of 603bc23. r18 is one make signoff from a clean clone: the partition's flow
ran on ab19698 and its ECO on c995904, the top on 9c5e975 (see its record). r19 is one make signoff from a clean clone on 62a14dc, restarted twice from the stage that a fix changed (see its record); the top's 0 ns is the clock mux's time-borrowing latches. r15e is r15's routed partition through the one-pass ECO on sign-off's extraction (in a
working copy; ab19698 then split it into two passes), timed by signoff's timing group. r13 to r15 come from signoff (r13 its timing group, r14
the flow's global-route estimate); r15 is the ECO variant, its top's DRC in a run of its own. The r10 partition's whole run ended without a verdict; its layout was not
signed off in that run. ``err``: the r11 top's DRC could not finish (see its record, and the record of r15 for its later run of its own). The r06, r07 and r09 figures come
from OpenSTA on the database with the sign-off SDC (r09 with propagated clocks), r10 to r12 from signoff; the others are the flow's own.
Trials t1 to t8 belong to the round of r20 and are judged at global routing with global-route parasitics and
the flow's layer RC (``make setup-groups-grt``), t8 on the ECO's own timing of sign-off's extraction: t1's
overflow is from 30 rounds of the first global route; t3 ran 39fa321 with the south band's blockage of
e27b993; t8 (``-``) ran b3d697b's ECO on a copy of r20's routed partition. r20 is one make signoff from a clean
clone on d6cd8db with no restart. r21 is one make signoff from a clean clone of b3d697b, moved to cac821b before its sign-off runs (the
commits between change no flow input; see its record). r22 is one make signoff in a fresh clone of 3d47890, moved to c3abaa0 before its
sign-off runs, whose build folder started as a copy of r21's flow results: the partition's stages to its routed
base were reused by their content stamps, and the rest ran again (see its record). t11 (``+``) ran r22's tree through the global-route
stage with a non-default rule of double spacing on the partition's clock nets above the leaves, set in a work
copy of flow/scripts/global_route_pre.tcl that was not committed; its WNS is make setup-groups-grt's. r23 is one make signoff from a clean clone of 8b0f0e7 into an empty build
folder with no restart. r24 is make eco-ldm_channel from a clean clone of 2e23220 into an empty build folder, then make signoff in the same clone moved to
da4f092, which reused the partition's stages by their content stamps (the commits between change no partition input).
