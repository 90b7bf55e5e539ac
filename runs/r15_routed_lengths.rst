Repair on routed lengths, split clock nets and the ECO stage
===========================================================

Runs r13 to r16 look for the cause of the partition's setup miss in run r11 (-1.52 ns at sign-off, where the
flow had read -0.10 ns after the tree) and close the clock and hold items. All ran on the partition, r15 on the
top too, on 8 threads (r16 on 6).

Cause
-----

The worst path of r13 at sign-off (full, slow)::

    u_layer_store.u_scheduler/read_slot[20]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)    155 fF   0.895 ns
    u_layer_store.u_softbuf/_13688_/Y (sg13g2_o21ai_1)                        191 fF   2.401 ns
    slack                                                                              -0.904 ns (nominal RC)

The repair after the tree had seen these nets on placement estimates, at 126 fF or less, and left unit drivers
on them. A first guess, that the fanout repair ahead of global routing had put unrepaired buffers into timed
paths, was wrong: the fanout had been repaired at placement in r11 already (3,900 buffers), and the pass ahead
of global routing found nothing. Run r13 moved that repair ahead of the timing repair all the same, and it
added the clock net split and the bank padding (commit 62506e8).

Runs
----

=====  ==========================================================  ===============================================
run    change                                                      result
=====  ==========================================================  ===============================================
r13    from synthesis (62506e8): clock nets split to fanout 8,     tree stage: 124 split buffers, banks 0.63 to
       far registers on buffers of their own, bank padding,        0.65 ns ahead of the register mean, setup
       electrical repair ahead of timing repair                    -0.162 ns on estimates. Sign-off timing group
                                                                   after the hold ECO: setup -1.62 ns, hold met,
                                                                   clocks met, no fanout miss
r14    r13's tree, the flow's own repair on global-route           -1.174 ns to -0.295 ns in 570 iterations, then
       parasitics (SKIP_INCREMENTAL_REPAIR = 0)                    stuck there for 1,300; stopped
r15    r13's tree, the hook ahead of global routing routes once    global route -1.174 ns (TNS -247) to -0.211 ns
       and repairs on those parasitics, capped (3bfffa9); the      (TNS -11) in 755 s; detailed route clean; ECO:
       ECO sizes up slow cells on failing paths (d33f09d)          56 cells sized, 378 hold cells
r16    from synthesis with the flag clock change (cb02709)         stopped in detailed routing, see below
=====  ==========================================================  ===============================================

The hold ECO on r13 first stopped with DPL-0033: 22 of its cells had taken a bank wrapper's hierarchy and were
locked with the rest. The lock now matches the cells anywhere in their names (eeaa0d6). The ECO's first run on
r15 failed while its script was being edited and was run again on a copy, which then became r15.

In r16 the tree builder put ten buf_16 on each source clock ahead of the mux once the flags' inverter and mux hung
on them. The registers came at 4.16 to 5.25 ns after the tree (r13: 3.09 to 3.70 ns) and the balance added
8,177 buffers. The run was stopped and the RTL change taken back (317a1b6).

Sign-off of r15
---------------

The partition had a whole run (recorded in runs/signoff.csv). The top had every check but drc, from the
partition's r15 views (``--only``, out folder passaic_ldm_r15), and its DRC in a run of its own (below). Both
read the ECO variant. The partition's clocks check and the top's lvs check failed only on pending rows with
nothing left under them. After the rows were removed, each was run again alone and passed: clocks 21 of 21,
lvs 10 of 10.

=====================================  ===========================  ===========================
figure (slow corner unless named)      r11                          r15
=====================================  ===========================  ===========================
top DRC                                not finished                 passed, extra rules included
partition setup, full                  -1.524 ns, 546 endpoints     -0.899 ns, 318 endpoints
partition setup TNS, full              -209.7 ns                    -49.9 ns
partition hold, all modes              -0.075 ns (fast)             met
partition clock-pin slew, typical      397 ps on 6 pins             met
partition pins over slew / 300 fF      97 / 93                      15 / 33
partition pins over fanout 8           22                           0
top setup, full                        -1.026 ns, 278 endpoints     -0.433 ns, 101 endpoints
top hold, all modes                    -0.281 ns (shift)            met
top pins over 300 fF / slew            189 / 16                     109 / 0
top shift port skew                    3.28 ns                      met
=====================================  ===========================  ===========================

The partition's worst path is still the scheduler's read_slot into the depuncturers' out_data, now through
cells of two-times drive. The top's is the vd2_ready input into a clock gate's enable. The shift misses at the
mux's falling-edge flags are unchanged at both levels.

Top DRC
-------

The r11 top's DRC ran in a run of its own (``--only drc -j 3``, out folder top_drc, 13,956 s) after a first
attempt in a whole run was stopped: with the kit's decks three at a time the deck extra0 grew to about 25 GB and
was killed (klayout exit -9) after about two hours, the other decks finished. That run read the partition's GDS
flat, banks included, since the partition's report of r11 then carried a failing DRC item (a pending row with
nothing under it). The main deck found 17,448 markers:

- 12,288 metal1_pin_Offgrid, all inside the kit's SRAM cells (256 pin shapes of each bank off the 5 nm grid,
  the kit's own drawing);
- 5,160 M2.b (Metal2 spacing 0.05 um) along the line where banks 0 and 1 of every partition abut, between the
  two macros' own Metal2 shapes. This is listed as bank-seam-spacing in the pending list: the banks need a gap.

The top of r15 read the partition of r15 as a black box, whose own whole run passed DRC and LVS on the same GDS.
Its DRC with the kit's extra rules passed (``--only drc -j 6``, out folder passaic_ldm_r15_drc_full, 1,980 s;
density not checked). A run before it, with the extra rules left out by a configuration change that was not
kept, had passed in 510 s.
