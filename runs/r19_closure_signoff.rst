Closure round: the gated bank clock, the word select and routed electrical
==========================================================================

Run r19 is ``make signoff CORES=8 SIGNOFF_CORES=7`` in a fresh clone with an empty build folder (run name base),
started at commit e695411. It carries the word select without the carrier's acceptance (c1c6ab9), the gated
trees built again per cluster with the clock wire at its routed figure and the outline for a growth of 1.29
(f77822d), the repair at global routing with a wire-length limit, buffers on bank detours and the antenna margin
after detailed routing (e695411), the ECO that keeps only a repair pass that keeps setup (794e169), and on the
top the scan-input false path, the balance to the partition's mean register arrival and the outline from its
own cells (f66d0ea).

Two faults stopped it on its way, and each run was restarted from the stage that its fix changes, on the fixed
commit.

- The detour buffers were given the same name for the buffer and its net, so two nets shared their names with
  buffers, and sign-off's extraction for the partition's ECO found them without parasitics. The nets got a name
  of their own (119c26f), and the partition was built again from global routing.
- ``make signoff`` builds the top under ``-j 2``, and the flow's goals of one stage then ran side by side: the
  fill step started beside the top's detailed route and found no routed database. The flow's goals now run one
  after another (62a14dc), and the top was built again from its detailed route. The partition's sign-off run
  and the partial-mode power runs ran again with it.

Every stage before the restart points has the same inputs on the final commit (the stamps are content hashes),
so all flow and sign-off figures below come from one commit, 62a14dc. Commits between e695411 and it add own-check
targets to the Makefile and change documents. The flat timing and the clock report stopped on a warning that
the top's new setup cut into the partitions' scan_in pins gives in a flat netlist; a1971c7 gives that cut
through the pins there, and both ran again on r19's final layouts from that commit.

Wall time
---------

==========================================  =========  ======================================================
step                                        minutes    notes
==========================================  =========  ======================================================
partition synthesis to placement            3          placement repair 1.5 min
partition clock tree                        5.6        the gated trees' rebuild included
partition global route (with the hook)      8.8
partition detailed route                    29.3       antenna repair to 95% after it, three rounds
partition final report and GDS              2
partition ECO, two passes                   26         lists, pass 1, lists, choice, pass 2, lists
partition sign-off (whole run, 7 cores)     20         beside the top's flow
top synthesis to global route               6
top detailed route                          16.4
top ECO, two passes                         13
top sign-off (whole run, 7 cores)           23         DRC 22.6 min of it
views and their read-back                   3
own checks, three at a time                 20         beside the partial-mode power runs (10 min)
==========================================  =========  ======================================================

Without the two restarts the run would take about 2 h 40 min on 8 cores (r18: about 3 h 40 min on 7).

Results
-------

Both sign-off runs end in SIGNOFF FAIL. The partition misses setup in ``full`` at the slow corner and has 3
pins over 300 fF; the top has 4 pins over 300 fF and takes the partition's verdict. Both verdicts also name the
pending rows that r19 no longer fails (the partition's clocks and die area, the top's setup and die area),
which were removed after the run. Figures are sign-off's unless the row names an own check.

================================================  ==============================  ==============================
figure                                            r18                             r19
================================================  ==============================  ==============================
partition setup, full, slow                       -0.997 ns (244 endpoints)       -0.300 ns (16 endpoints)
partition setup TNS, full, slow                   -126 ns                         -1.71 ns
partition setup, shift, slow                      +10.01 ns                       +10.53 ns
partition hold, every mode and corner             +0.067 ns                       +0.080 ns
partition pins over 300 fF, slow                  34                              3
partition port skew in shift                      1.85 ns (limit 1.2)             met
partition mutants                                 28 of 30                        27 of 30
partition die                                     1,708.80 x 1,319.22 um          1,677.60 x 1,330.56 um
partition die area (goal 2,240,000 um2)           2,254,283 um2                   2,232,147 um2
partition core                                    1,699.20 x 1,304.10 um          1,668.00 x 1,315.44 um
partition cell area                               709,683 um2                     672,001 um2
partition utilization (own check)                 52.3%                           51.1%
top setup, full, slow                             -0.042 ns (1 endpoint)          met (0 ns at time-borrowing latches)
top setup, shift, slow                            +11.87 ns                       +12.92 ns
top hold, every mode and corner                   +0.070 ns                       +0.059 ns
top pins over 300 fF, slow                        8                               4
top mutants                                       28 of 30                        29 of 30
block die                                         7,286.40 x 1,470.42 um          7,173.12 x 1,447.74 um
block die area (goal 10,600,000 um2)              10,714,068 um2                  10,384,813 um2
block core and strip (own check)                  7,276.80 x 1,455.30 (5.0002)    7,163.52 x 1,432.62 (5.0003)
centre column utilization (own check)             51.2%                           49.8%
insertion, full / partial, slow (own check)       5.522 / 5.550 ns                4.743 / 4.739 ns
skew in a partition / across block (own check)    1.828 / 1.833 ns                0.675 / 0.688 ns
bank offset, fast, against the mean               -0.018 to 0.315 ns              0.020 to 0.322 ns
bank 0 against the earliest register, fast        0.109 ns after                  0.062 ns after
flat timing, full setup / shift hold, slow        -0.576 ns / -0.530 ns           met / met
clock nets over twice their estimate (own check)  11 (on r18's databases)         3
switch simulation, shortest phases                4.347 / 4.348 ns                4.347 / 4.348 ns
power, workload, typical, partition / block       15.7 / 75.0 mW                  16.8 / 79.2 mW
power, partial reception, partition / block       4.33 / 20.4 mW (r18 layouts)    4.63 / 21.7 mW
static IR drop, partition / top                   0.050% / 0.044%                 0.045% / 0.040%
================================================  ==============================  ==============================

Sign-off's lines that fail:

::

  ldm_channel  fail setup/full/slow_1p08V_125C: -0.30032 ns (at least 0),
               u_layer_store.u_scheduler/first_slot[9]$_DFF_PN0_/Q to u_layer_store.u_softbuf/current[797]$_DFF_PN0_/D;
               16 of 10644 endpoints miss, by 1.714 ns in all
  ldm_channel  fail capacitance/full/slow_1p08V_125C: 3 pins over; worst
               u_layer_store.u_softbuf/delaybuf_102_core_clk/X 378.5 fF (at most 300), clkbuf_leaf_0_core_clk_root/X
               359.3 fF (at most 300)
  passaic_ldm  fail capacitance/full/slow_1p08V_125C: 4 pins over; worst wire3410/X 328.1 fF (at most 300),
               wire3390/X 312.2 fF (at most 300)

The partition's failing endpoints by group (``make setup-groups``, sign-off's layout and extraction, full, slow):

::

  SETUP_GROUPS 16 failing endpoints in 5 groups
  endpoints worst_ns   tns_ns     start -> end
  3         -0.300     -0.82      u_layer_store.u_scheduler/first_slot[*] -> u_layer_store.u_softbuf/current[*]
  3         -0.180     -0.35      u_layer_store.g_depuncture[*].u_depuncture/lane[*] -> u_layer_store.u_softbuf/lane_value[*]
  8         -0.118     -0.46      u_layer_store.u_scheduler/write_slot[*] -> u_layer_store.u_softbuf/current[*]
  1         -0.084     -0.08      u_layer_store.u_scheduler/write_slot[*] -> u_layer_store.u_softbuf/bank_wdata_q[*]
  1         -0.011     -0.01      u_layer_store.u_scheduler/write_slot[*] -> u_layer_store.u_scheduler/g_push_bank[*].pointers[*]

In r18 the same run gave 244 endpoints in 11 groups, 198 of them from quiesce_q into the store ring pointers.
The worst path's end (sign-off's report):

::

     1    3.6714    0.0367    0.1247    8.0866 v u_layer_store.u_softbuf/_11248_/X (sg13g2_and2_1)
     1  112.9406    1.6982    1.3328    9.4193 ^ u_layer_store.u_softbuf/_11262_/Y (sg13g2_o21ai_1)
     1   48.5552    0.7947    1.0478   10.4671 v u_layer_store.u_softbuf/_11263_/Y (sg13g2_o21ai_1)
     2   21.2089    0.0687    0.3535   10.8206 v wire1528/X (sg13g2_buf_8)
     1  198.3356    0.0811    0.1538   10.9744 v max_cap8820/X (sg13g2_buf_16)
     1  179.5980    0.0763    0.2644   11.2388 v wire8819/X (sg13g2_buf_16)
     4   61.6660    0.0458    0.2487   11.4875 v wire1527/X (sg13g2_buf_16)
     2   61.4829    0.0424    0.1321   11.6196 v u_layer_store.u_softbuf/load_slew1526/X (sg13g2_buf_16)
     1    4.6739    0.1006    0.1989   11.8185 v u_layer_store.u_softbuf/_12346_/X (sg13g2_mux2_1)
                    0.1006    0.0003   11.8188 v u_layer_store.u_softbuf/current[797]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                       11.8188   data arrival time
                                       -0.3003   slack (VIOLATED)

The select reaches the word mux through the soft buffer's fanout tree (about 1.5 ns), and the word mux's unit
o21ai_1 then drives a 113 fF net in 1.33 ns, after which the word crosses about 460 fF of wire behind four
buffers to current[797]. The net is under the capacitance limit and no slew limit binds it, so the electrical
repair leaves it; the setup repair before routing did not buffer it, the kit has no stronger o21ai, and the ECO
sizes without buffering.

The clock report (``make clock-report``, nominal extraction, no derates), from the block's clock pins:

::

  mode     corner domain   registers      min      max     mean     skew
  full     slow   top           2227    4.189    4.495    4.372    0.305
  full     slow   u_chan0       5087    4.056    4.730    4.241    0.675
  full     slow   block        22575    4.055    4.743        -    0.688
  full     fast   top           2227    1.784    1.922    1.866    0.138
  full     fast   u_chan0       5087    1.839    2.252    1.921    0.413
  partial  slow   u_chan3       5087    4.055    4.730    4.240    0.675
  shift    slow   block        22575    3.935    4.620        -    0.685

  register skew, worst partition     full     slow          0.675 u_chan3       <= 0.6  MISS
  bank offset, all twelve banks      full     fast        -0.062 to 0.322   0.0 to 0.8  MISS
  CLOCK_REPORT FAIL: 4 limits missed (the same two in partial)

The partition's tree at its own stages (from the partition's clock pin, full, one session a corner on each
database with the flow's RC):

===================  =====================  =====================  =============================================
stage                skew, slow / fast      latest, slow / fast    bank offsets against the mean, slow / fast
===================  =====================  =====================  =============================================
clock tree           0.388 / 0.156 ns       3.715 / 1.661 ns       0.727 0.614 0.719 / 0.298 0.286 0.291 ns
global route         0.596 / 0.315 ns       4.102 / 1.834 ns       0.282 0.666 0.825 / 0.020 0.270 0.345 ns
===================  =====================  =====================  =============================================


Cell area by cause
------------------

The partition's standard cells after the ECO, by the step that added them (``make cell-area``; the class of a
cell is read from the name that its step gives it, and resized cells stay in their class):

=====================================  ==================  ==================
class                                  r18 (um2, cells)    r19 (um2, cells)
=====================================  ==================  ==================
synthesized logic and registers        537,848 (28,112)    537,601 (28,066)
clock tree, builder                    83,038 (2,045)      14,588 (341)
clock tree, project's tree script      15,802 (1,101)      53,939 (3,841)
fanout buffers                         31,788 (3,917)      31,714 (3,928)
wire buffers                           12,939 (527)        9,771 (404)
setup repair                           7,029 (581)         7,613 (606)
hold, ECO                              7,728 (605)         3,879 (344)
hold, flow                             4,899 (300)         4,295 (263)
ties, port buffers, lockups, diodes    8,613               8,602
total                                  709,683 (38,393)    672,001 (38,994)
=====================================  ==================  ==================

The clock tree went from 98,839 to 68,526 um2: the small gated trees lost the builder's buf_16 buffers, and
their leaves are buf_4. The balance now adds 2,537 sg13g2_buf_2 (935 in r18); why so many more was not examined.
The ECO's delay cells fell from 605 to 344.

Causes and fixes
----------------

- Bank 0's clock. The tree builder clusters a net's sinks only above about 200 of them, so each gated net of 4
  to 64 registers got a bare H-tree over its registers' box. For bank 0's read registers, which sit north of
  bank 0, east of the banks and south of bank 1, that box was mostly banks, and the legalizer put the tree's
  buffers south of bank 1, 430 um from the registers in the north band. The gate itself never moved from
  (415.2, 1096.2) um. The routes went around the banks' east end:

  ==================================  ===========  ============  ==============================
  net in run r18                      estimate     global route  routed
  ==================================  ===========  ============  ==============================
  gate output ``_04_``                79.0 fF      226.4 fF      310.6 fF (1,348 um)
  leaf ``clkbuf_4_1__f``              91.7 fF      413.0 fF      427.6 fF (2,118 um)
  the subtree's 28 nets, wire only    1,305 fF     4,182 fF      4,666 fF
  ==================================  ===========  ============  ==============================

  The picture r18_bank0_clock.png shows r18's routed net of the gate and its subtree with bank 0, its pins and
  the 64 registers (Metal2 blue, Metal3 cyan, Metal4 orange, Metal5 purple, registers red, buffers green, the
  gate magenta). Every gated tree is now built again after the builder, per cluster of at most eight registers
  within 100 um, with gate copies for clusters that the gate reaches only around a bank (one in r19).
- Clock wire. Run r18's routed clock nets carry 0.192 fF a micron (1,348 nets over 50 um, 10th to 90th
  percentile 0.152 to 0.233), against the 0.145 that the tree estimated with. The tree now takes 0.215 at slow
  and 0.169 at fast.
- Word select. The worst group of r18 ran from quiesce_q through the scheduler's carrier accept into the 64-bit
  word select, the store ring pointers and bank_wdata_q. The select no longer waits for the accept.
- Routed electrical. Data nets that cross the bank column route around its end at two to three times their
  Steiner length, and the repair buffers along the Steiner tree. The last repair before routing now limits wires
  to 1,150 um, and nets still over 240 fF at global routing get a buffer halfway along their routed path.
- Cell area. r18's clock tree held 98,839 um2, 66,951 um2 of it in the builder's buf_16 buffers of the small
  gated trees.

- Top. The partition's view checks SCD against the clock with no condition on SCE, so its scan_in pins carry a
  setup arc while scan_en is held low (1.72 ns in r18, behind a hold delay cell). The top's full and partial
  SDCs cut setup from scan_in into the partitions' scan_in pins, with the structural proof ``make scan-ports``
  on the partition's final netlist (every scan_in reaches only SCD pins under scan_en). The top's tree pads its
  registers to the partition's mean register arrival that the view writer measures (2.96 ns in r18 from the
  partition's pin), no longer to the view's latest register (4.60 ns, bank 0's late group).
- ECO. The repair pass took the partition's routed base from -0.784 to -0.300 ns on sign-off's extraction and was
  kept (``ECO_CHOOSE setup base -0.7844 repair -0.3001 kept eco_repair``). It sized 25 cells from the lists,
  added 326 delay cells for 318 hold endpoints, ran the electrical repair on the 3 nets that the extraction found
  over a limit (they stayed over) and resized on the failing paths (-0.785 to -0.569 ns in its own estimate).
  The hold pass then added 18 delay cells, and hold is met everywhere.

Mutants
-------

Sign-off's mutants on r19's RTL: the partition catches 27 of 30 (control 19 of 20), the top 29 of 30 (control 17
of 20); both bars are met. The capture case's switch to full-seg and back now catches the top's scan_clk mux
mutant of r18.

- Partition 8, ``ldm_layer_store.sv:113`` step[23] stuck at 1: sign-off proved it equivalent on r18's RTL, and
  on r19's its proof stops at the time limit, so it counts as a survivor.
- Partition 12, ``ldm_sync.sv:13``, the smp_clk open synchronizer's q never reset: q reloads from its first stage
  at the first smp_clk edge during reset, which lasts at least four cycles; no proof.
- Partition 27, ``ldm_depuncture.sv:273``, layer C's sof_write never reset: layer C is unused after reset and a
  set swap clears it; no proof.
- Top 15, ``ldm_layer_store.sv:113``, step never reset: ``make step-reset-proof`` shows by k-induction that the
  region sizer reads the same steps with and without the reset.
- Control survivors: partition 103 (the sorter's swapping never reset, visible only when a capture-mode reset
  lands on the swap pulse), top 91, 101 and 108, not analysed.

They stand in ``signoff/pending`` (mutant-survivors).

Own checks
----------

Every own check ran on r19's final layouts (``make signoff``'s own checks, and flat timing and the clock report
again from a1971c7):

=========================================  ==========================================================
check                                      result
=========================================  ==========================================================
flat timing                                passes: setup met in every mode, hold +0.066 ns at fast
clock report                               fails: skew 0.675 ns in a partition at slow, bank 0 0.062 ns
                                           after the earliest register at fast; insertion and the
                                           skew across the block met
clock nets                                 fails: 3 nets over twice their estimate, 2 over 300 fF
switch simulation                          passes, 4.347 / 4.348 ns at all five muxes
four-state simulation, final netlist       passes
scan inputs (proof of the top's cut)       passes, 4 of 4 scan inputs
scan shift, 18 chains                      passes, depths 1,271 to 1,286 and 1,182, 1,113
floorplan, both levels                     passes: 51.1%, 5.0003:1, column 49.8%
output latency                             passes, 3 cycles
TopMetal2 spacing                          passes
bank seam M2.b                             passes, 0 markers
strict antenna deck on the block's GDS     passes, no marker in 31 categories (r18: 8)
views read back, 6 SDC and 6 Liberty       pass
partial-mode power                         4.632 mW partition, 21.69 mW block, every pin annotated
=========================================  ==========================================================

Not checked in this run: DRC's density rules.
Run r19's own checks ran from a1971c7 for flat timing and the clock report (see above), and from 62a14dc for the
others.
