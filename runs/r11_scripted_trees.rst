Scripted clock trees, both levels to GDS
========================================

build/flow/LEVEL/r11 on 8 threads. The partition ran the flow of commit 56571dc from synthesis: the scripted tree
(banks early on their own taps, mux cells sized up and held at the pins, leaves padded), the clock gates opened
by scan_en, and the repair and scan port buffers ahead of global routing. The top ran the same flow with the
trunk script, from synthesis against the partition's views from this layout, at commit 9c15910. Both finished
databases then had clashing net names renamed by flow/scripts/rename_nets.tcl, 132 and 3 nets in the
partition and 16 at the top, since signoff's Yosys refused the partition's netlist::

    ERROR: Cannot add cell `\clock_balance6360' because a signal with the same name was already created

and its structure check read the three renamed scan_out chain ends as loops through their port buffers. The
hooks that made those names are fixed, so a new run does not need the step.

Flow
----

==========================  ===================  ====================================================
stage (partition)           time                 result
==========================  ===================  ====================================================
clock tree and repair       20 min 41 s          136 leaf buffers, banks 0.67 to 0.79 ns early, 499
                                                 hold buffers, 43 chained rebuffers removed
global routing              3 min 0 s            no overflow, antennas 77 to 0
detailed routing            18 min 54 s          no violation
==========================  ===================  ====================================================

The top's trunk has 19 cells; its post-tree balance added 179 hold buffers, and the repair ahead of global
routing 291 buffers on 175 nets (125 fanout and 50 load violations) and 36 scan port buffers.

Clocks and flat timing
----------------------

From both levels' final netlists and extractions (make clock-report, make flat-timing, RUN=r11):

====================================  ===========  ===========  ==========
figure                                slow         fast         limit
====================================  ===========  ===========  ==========
insertion, latest register (full)     4.049 ns     1.938 ns     5.1 ns
insertion, latest register (partial)  4.042 ns     1.936 ns     5.1 ns
full minus partial                    0.007 ns     0.002 ns     0.4 ns
register skew, worst partition        0.512 ns     0.301 ns     0.6 ns
register skew across the block        0.520 ns     0.353 ns     0.8 ns
bank offset, all twelve banks         0.39-0.89    0.08-0.38    0 to 0.8
====================================  ===========  ===========  ==========

Run r10 read 9.30 ns of insertion and 3.78 ns of skew across the block. The bank offset misses by 0.09 ns at the
slow corner, against the partition's earliest register.

==============  ==============  ==============  =================
mode, corner    setup WNS (ns)  hold WNS (ns)   worst crossing
==============  ==============  ==============  =================
full, slow      -0.838          +0.018          setup +0.355
full, fast      +2.304          -0.079          hold +0.267
partial, slow   0.000           -0.183          hold +0.985
partial, fast   +2.304          -0.126          hold +0.254
shift, slow     -8.736          -0.303          setup -8.736
shift, fast     -4.579          -0.165          setup -4.579
==============  ==============  ==============  =================

Every path between a partition and the top now meets setup and hold in full and partial. The full-mode setup
miss lies inside the partition (the scheduler's read slot into the depuncturers' output registers), and the
shift misses are scan_en and rst_n into the mux's falling-edge registers, whose port budget of 20 ns equals the
half period.

Sign-off
--------

Both runs read the pending list of the placed layouts, so most checks printed FAIL only for a row under which
nothing failed any more. The list was then rewritten from these two runs. Below, a check passes when all its
own items passed.

The partition's whole run (``signoff run signoff/ldm_channel.toml -D run=r11 --record``) passes lock, design,
size, bench, gate-level simulation (capture included, after the change of the clock gates' test enable),
equivalence, crossings, antenna, power, IR drop, DRC and LVS. It leaves open:

- slack: setup -1.52 ns in full at the slow corner (546 endpoints), hold -0.075 ns at the fast corner on 23
  scan paths in the soft-bit buffer, and in shift the scan_en, rst_n and clk_ack paths of the falling-edge
  registers (down to -9.08 ns);
- electrical: 97 pins over the slew limit (3.17 ns in the soft-bit buffer), 93 over 300 fF and 22 over a
  fanout of 8, the worst on the gated clock trees' first buffers (621 fF, fanout 32);
- clocks: six register clock pins with 397 ps of slew at the typical corner, against 150 ps;
- mutants: 25 of 30, as before.

The top's whole run (``signoff run signoff/passaic_ldm.toml -D run=r11 -D views=build/flow/ldm_channel/r11/abstract
--record``) passes lock, design, size, bench, gate-level simulation, coverage, mutants (30 of 30), equivalence,
crossings, antenna, placement, grid, routing, power and IR drop. It leaves open:

- slack: setup -1.03 ns in full at the slow corner (278 endpoints, the allocator into the skid FIFOs' head
  registers), hold -0.12 to -0.15 ns in partial (scan_in[16] into nbr_clk_sel's scan input), and in shift the
  falling-edge registers of the mux (-3.40 ns) and the synchronizers of nbr_clk_ack (hold -0.28 ns);
- electrical: 189 pins over 300 fF (the repair's wire buffers, up to 790 fF) and 16 over the slew limit;
- clocks: in shift the top mux's smp gate latch is clocked 3.28 ns ahead of the port registers' mean
  (limit 1.2 ns);
- lvs and levels: the partition is not signed off, so the top's LVS cannot take it as clean.

Its DRC (signoff's decks on the merged GDS) could not finish. The kit's main deck completed in 39 minutes, but one
extra deck ended with ``klayout exited with -9: no output`` while a second whole run (of the ECO's copy, run r12)
shared the machine, and the latch-up deck LU.a ran for about 95 minutes. The run took 5,752 s in all and ended
``SIGNOFF FAIL`` (rows of the old pending list), with drc, lvs, slack, clocks, electrical and levels open. Its
figures: 8,651 logic cells, 12,531 placed, 264,113 um2 of cells, 66.9 mW at the workload with the four
partitions, IR drop 0.045%, no router violation. The top's DRC needs a run of its own.
