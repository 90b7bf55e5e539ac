One make signoff from a clean checkout (release 1.0)
====================================================

Run r18 is ``make signoff CORES=7 SIGNOFF_CORES=7`` in a fresh clone with an empty build folder (run name base),
started at commit ab19698. It carries every change of this round: the read-value registers, the decoder port
stages and the flag clocking in the RTL (29894ea), the registered ring flags (afbec01), the outline for 52% and a
5:1 strip with a row between banks 0 and 1 (603bc23), the edge diodes (3587ca1), the flags' own clock branches
and the balance after the net split (1ed7fcb), the flow's repair at sign-off's RC (d52313c) and the two-pass ECO
on sign-off's extraction (ab19698).

Two script faults stopped it on its way. The ECO's second pass asked for an SDC that the flow's final report
does not write in a variant (found on a copy of r15 before r18 reached its ECO; c995904 was pulled into the
clone in time). The top's floorplan then stopped, since the strip left a 342.40 um centre column where the top's
cells need 352.37 um (9c5e975 gives the north band one more row; the top was built again from its floorplan by
``make signoff-passaic_ldm``). The views and the own checks, which had run before the top existed and failed on
its missing files, ran again after it (``make views VIEWS_FROM=``, ``make own-final-checks``).

Wall time
---------

==========================================  =========  ======================================================
step                                        minutes    notes
==========================================  =========  ======================================================
partition synthesis to placement            8          placement repair 6.1 min
partition clock tree                        14.5
partition global route (with the hook)      18
partition detailed route                    23.7
partition final report and GDS              2
partition ECO, two passes                   34         lists, pass 1, lists, pass 2, lists
partition abstract                          1
partition sign-off (whole run, 7 cores)     20         parallel with the top's flow
top synthesis to detailed route             16         route 11.2 min
top ECO, two passes                         13
top sign-off (whole run, 7 cores)           27         DRC 27 min of it
views                                       6
own checks                                  25         strict antenna deck most of it
==========================================  =========  ======================================================

Results
-------

Both sign-off runs end in SIGNOFF FAIL: each misses its die-area goal, which was not yet listed, and the
partition also fails port skew in shift, which was new. Figures are sign-off's unless the row names an own check.

================================================  ===========================  ===========================
figure                                            r15                          r18
================================================  ===========================  ===========================
partition setup, full, slow                       -0.899 ns (318 endpoints)    -0.997 ns (244 endpoints)
partition setup, shift, slow                      -8.75 ns                     +10.01 ns
partition hold, every mode and corner             +0.040 ns                    +0.067 ns
partition pins over the slew limit                15                           0
partition pins over 300 fF, slow                  33                           34
partition port skew in shift                      met                          1.85 ns (limit 1.2)
partition mutants                                 25 of 30                     28 of 30
partition die                                     1,773.12 x 1,179.36 um       1,708.80 x 1,319.22 um
partition die area (goal 2,240,000 um2)           2,091,150 um2                2,254,283 um2
partition core                                    1,763.52 x 1,164.24 um       1,699.20 x 1,304.10 um
partition utilization (own check)                 54.6%                        52.3%
top setup, full, slow                             -0.433 ns (101 endpoints)    -0.042 ns (1 endpoint)
top setup, shift, slow                            -3.95 ns                     +11.87 ns
top hold, every mode and corner                   +0.075 ns                    +0.070 ns
top pins over 300 fF, slow                        109                          8
block die                                         7,530.72 x 1,326.78 um       7,286.40 x 1,470.42 um
block die area (goal 10,600,000 um2)              9,991,674 um2                10,714,068 um2
block core and strip (own check)                  7,521.12 x 1,311.66 (5.7)    7,276.80 x 1,455.30 (5.0002)
centre column utilization (own check)             55.0%                        51.2%
insertion, full / partial, slow (own check)       4.470 / 4.468 ns             5.522 / 5.550 ns
skew in a partition / across block (own check)    0.628 / 0.877 ns             1.828 / 1.833 ns
bank offset, fast, against the mean               -0.002 to 0.284 ns           -0.018 to 0.315 ns
flat timing, full setup / shift hold, slow        -0.227 ns / met              -0.576 ns / -0.530 ns
M2.b markers at the bank seam (own check)         1,288                        0
switch simulation, shortest phases                4.347 / 4.348 ns             4.347 / 4.348 ns
power, workload, typical                          15.0 / 70.7 mW               15.7 / 75.0 mW
static IR drop                                    0.063% / 0.042%              0.050% / 0.044%
================================================  ===========================  ===========================

Sign-off's slack lines:

::

  ldm_channel  fail setup/full/slow_1p08V_125C: -0.99682 ns (at least 0), quiesce_q$_DFF_PN0_/Q to
               u_layer_store.u_softbuf/current[22]$_DFF_PN0_/D; 244 of 10643 endpoints miss, by 126 ns in all
  ldm_channel  fail port_skew/shift/slow_1p08V_125C/core_clk: 1.8495 ns (at most 1.2),
               u_layer_store.u_softbuf/g_bank[0].u_sram/rdata[4]$_DFF_PN0_/CLK at 4.673, mean 2.824
  passaic_ldm  fail setup/full/slow_1p08V_125C: -0.041725 ns (at least 0), scan_in[15] to u_chan3/scan_in[3];
               1 of 5007 endpoints miss

The clock report (make clock-report, nominal extraction, no derates), from the block's clock pins:

::

  mode     corner domain   registers      min      max     mean     skew
  full     slow   top           2227    5.061    5.386    5.243    0.325
  full     slow   u_chan0       5087    3.689    5.517    3.876    1.828
  full     fast   top           2227    2.168    2.312    2.248    0.145
  full     fast   u_chan0       5087    1.678    2.659    1.769    0.981
  partial  slow   top           2227    5.072    5.397    5.254    0.325
  partial  slow   u_chan0       5087    3.722    5.550    3.909    1.828
  partial  fast   u_chan0       5087    1.694    2.675    1.785    0.981
  shift    slow   top           2227    5.054    5.379    5.236    0.325
  shift    slow   u_chan0       5087    3.601    5.429    3.787    1.828
  shift    fast   u_chan0       5087    1.644    2.625    1.735    0.981

The switch simulation on the block's final netlist (make switch-sim-final), 200 switches each way at random
phase:

::

  SWITCH_SIM mux=chan0 min_high_ns=4.347 min_low_ns=4.348 switched_to_full=200 switched_to_partial=200
  SWITCH_SIM mux=chan1 min_high_ns=4.347 min_low_ns=4.348 switched_to_full=200 switched_to_partial=200
  SWITCH_SIM mux=chan2 min_high_ns=4.347 min_low_ns=4.348 switched_to_full=200 switched_to_partial=200
  SWITCH_SIM mux=chan3 min_high_ns=4.347 min_low_ns=4.348 switched_to_full=200 switched_to_partial=200
  SWITCH_SIM mux=top min_high_ns=4.347 min_low_ns=4.348 switched_to_full=200 switched_to_partial=200
  SWITCH_SIM    to_full phase_a_min_ns=0.065 phase_a_max_ns=8.654 of 8.695 bins=20 fewest_per_bin=3
  SWITCH_SIM to_partial phase_a_min_ns=0.001 phase_a_max_ns=8.646 of 8.695 bins=20 fewest_per_bin=5
  SWITCH_SIM PASS

Diagnosis
---------

- Clock. Only the 64 read registers of bank 0 in each partition (g_bank[0].u_sram/rdata[*], behind their clock
  gate u_layer_store.u_softbuf/g_bank[0].u_sram/_11_) lie above 4.4 ns in the partition; the other 5,023
  registers span 3.69 to 4.19 ns (full, slow). On placement estimates the same registers are clocked 1.95 ns after
  sys_clk on both the routed base and the final layout, so the ECO did not move them, and their lateness comes
  with the extraction. The top's balance pads its own registers to the partition view's latest register, so
  the top's registers (mean 5.24 ns) carry the same lateness into the insertion figure. The cause in the tree
  was not found in this run.
- Partition setup. The worst path runs from quiesce_q through the scheduler's carrier accept and the soft
  buffer's word select into current[22]: a unit o21ai_1 drives 110 fF in 1.31 ns, and the word then crosses a
  459 fF routed wire behind buf_16 wire buffers. Before the ECO the lists read -0.754 ns; the first pass's
  electrical repair and reroute took it to -0.997 ns against an estimate of -0.674 ns.
- Die area. The RTL changes after the floorplan trial r17 added 1,482 cells, and the ECO's two passes 605
  delay cells besides the buffers of its electrical repair, so
  the partition's outline at 52% grew past the goal while its final layout still uses 52.3%.
- The flat timing's shift hold miss (-0.530 ns) lies between the partitions and the top, whose registers are
  clocked 1.45 ns after the partitions' mean in shift; sign-off's top run, which reads the partition's view,
  does not see it.

The scan shift through all 18 chains of the block's final netlist passes (depths 1,271 to 1,286 in the
partitions, 1,182 and 1,113 at the top). The strict antenna deck on the block's GDS (make antenna-strict):

::

  Ant.b_Metal4                  2
  Ant.b_Metal5                  2
  Ant.b_TopMetal1               2
  Ant.b_TopMetal2               2
  ANTENNA_STRICT FAIL: 8 markers at 2 gates over the deck's limit, largest metal ratio 200.4

Both gates belong to one cell inside the partition, on a Metal3 net without a diode; no marker lies at a
partition edge, where r15 had 110 markers at 22 gates.

Not checked in this run: the views were not read back into a fresh session except the full-mode SDC. The strict
antenna check's result is given in the README.
