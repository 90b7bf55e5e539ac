Run r24: the block laid out again with the mends for the faults at its ports
============================================================================

Run r24 lays out both levels from RTL that mends four faults found at the ports of release 1.1, with the
constraint that bounds the sys_clk detector's Gray count. It is ``make eco-ldm_channel CORES=8`` in a fresh clone
of 2e23220 into an empty build folder, and then, in the same clone moved to da4f092, ``make signoff CORES=7
SIGNOFF_CORES=7``, which reused the partition's stages by their content stamps and ran everything from the top's
synthesis on. The commits between 2e23220 and da4f092 change no partition input: they add the bench's tests,
the documents, the top's crossing entry for ``ports_open`` and the fix of the top's Gray-count bound below.

Cause
-----

Release 1.1 was checked at its ports against the specifications and the ISDB-T standard. Each fault below has a
run of the block testbench that fails on 85605c4 and passes on the mended RTL:

=====================================================  ======================================  =====================
fault                                                  mend                                    run that shows it
=====================================================  ======================================  =====================
b2 to b5 of 16QAM and 64QAM had the wrong sign         demapper metrics negated (cd0193a),     +case=swaps
                                                       model and interface table with them
a flush of 89 or 90 carriers at 16QAM 1/2 could hang   no read-ahead fetch for a crosser       +case=swaps
the channel until reset                                while a padded word of the layer is
                                                       still to be stored (2e23220)
one channel's open packet held every other channel's   a packet store per channel in the       +case=reconfig
bytes and carriers                                     configuration decoder (05e6484)
after a reset in full-seg the ports opened while a     ports closed until both acknowledges    +case=resets,
neighbour still ran from sys_clk                       report nbr_clk_sel (96e51af)            +case=clock
=====================================================  ======================================  =====================

On 85605c4 the runs fail with, for example::

  swaps     BENCH FAIL: pair 1 of stream 5 on vd1: got ... data 09, expected ... data 07
  swaps     (+max_fail) no transfer for 200 us; ch0_in_ready low at beat 7444 ... watchdog
  reconfig  BENCH FAIL: ch0 took only 2 beats of its window within its bound of 2066 cycles
  resets    BENCH FAIL: ch0_in_ready high while the clocks are not settled

The Gray count's four bits were bounded only by the smp_clk period. ``constraints/passaic_ldm_full.sdc`` and
``..._partial.sdc`` now bound them by 8.695 - 1.6 = 7.095 ns. The first form named the count's registers by
their RTL name, which synthesis does not keep (it names them after the synchronizers' inputs,
``u_clk_seq.g_count_sync[N].u_sync.d``), and the CI dry run's early sign-off of the top failed on it
("instance 'u_clk_seq.sys_count_gray*' not found"). The bound now starts from clock sys_clk (da4f092).

Partition
---------

The partition's netlist came out with 31,456 cells against r22's 31,494, and its floorplan the same size. The
routed base read -0.693 ns on sign-off's extraction (r22 -1.014 ns), the ECO's repair pass was kept (+0.040 ns),
the hold pass followed, and the strict antenna pass found no marker in its first round, so no diode was added.
The whole run ends in SIGNOFF PASS (28 checks passed; lock is not applicable in a clone without the lock folder,
frozen, rebuilt, levels, faults and record are not applicable either).

================================================  ==============================  ==============================
figure                                            r22                             r24
================================================  ==============================  ==============================
setup, full / partial / shift, slow               +0.104 / +2.92 / +9.34 ns       +0.041 / +2.94 / +9.94 ns
hold, every mode and corner                       +0.079 ns                       +0.080 ns
synthesized cells / placed cells                  31,494 / 37,907                 31,456 / 38,006
cell area                                         657,805 um2                     658,598 um2
utilization                                       50.6%                           50.7%
power, workload, typical                          14.46 mW                        14.50 mW (clock 7.72 mW)
static IR drop                                    0.037%                          0.045%
mutants (whole run)                               28 of 30, control 20 of 20      27 of 30, control 19 of 20
coverage, lines and branches                      100% and 100%                   100% and 100%
================================================  ==============================  ==============================

Top
---

The configuration decoder's packet stores add 476 flip-flops. The top synthesized to 11,444 cells (r22 9,803),
so its floorplan hook widened the centre column to 425.92 um (418.38 um needed) and the strip to
7,200.96 x 1,440.18 um of core (r22: 7,144.32 x 1,428.84 um). The die is 7,210.56 x 1,455.30 um, 10,493,528 um2 against the goal of
10,600,000 um2. The routed base read +0.143 ns, and the ECO's repair and hold passes ended at +0.151 ns. The
whole run ends in SIGNOFF PASS (29 checks passed; lock, frozen, rebuilt, faults and record not applicable), and
its crossings check finds the new synchronizer of ``ports_open`` (18 of 18 items).

================================================  ==============================  ==============================
figure                                            r22                             r24
================================================  ==============================  ==============================
setup, full / partial / shift, slow               +0.011 / +0.151 / +13.06 ns     +0.151 / +0.151 / +12.28 ns
hold, every mode and corner                       +0.082 ns                       +0.081 ns
synthesized cells                                 9,803                           11,444
cell area                                         303,413 um2                     353,325 um2
die                                               10,329,974 um2                  10,493,528 um2
power, full, typical                              69.9 mW                         72.2 mW (top's own clock 7.42 mW)
static IR drop                                    0.060%                          0.050%
mutants (whole run)                               29 of 30, control 19 of 20      29 of 30, control 19 of 20
================================================  ==============================  ==============================

The worst setup path in full and partial is the clock mux's sys gate latch (``u_clk_mux.u_sys_gate.u_latch/D``),
not the quiesce path of r22. The Gray count's four bounded paths read 6.065 to 6.203 ns of slack against their
7.095 ns (from sign-off's timing of full and partial at slow), so their delays lie within 0.14 ns of each other.

Mutants
-------

The RTL changes moved signoff's draw. At the partition, survivor 8 (layer A lane 5's step bit held at 1) is the
mutant that ``make step-bit-proof`` covers, 24 and 27 are as before, and control survivor 107 is new: the
partition clock mux's smp_clk reset synchronizer with its second stage held at 1. With it the mux's smp side
never sees rst_n, so its flag stays set through a reset. After the sign-off runs, the partition reset bench
gained a functional_reset run that judges clk_ack at the partition's pins through a reset outside test mode
(a11a246). It passes on the RTL and fails on a copy whose smp side never sees rst_n, and ``signoff run
signoff/ldm_channel.toml --only design,bench,mutants`` then gives 27 of 30 and control 20 of 20 (survivors 8,
24 and 27). The extra bench does not count at a release. The top's survivors are 15 and 97 (dirty never reset, the same
register as r22's 96), both with proofs.

Own checks
----------

``make signoff``'s own checks, views and proofs all passed (exit 0, own checks 12:19 to 12:58 UTC):

==========================================  ==============================  ==============================
check                                       r22                             r24
==========================================  ==============================  ==============================
flat timing, setup / hold                   +0.179 / +0.067 ns              +0.177 / +0.066 ns
flat timing, crossings setup / hold         +0.843 / +0.193 ns              +0.603 / +0.223 ns
insertion, latest register, full / partial  3.965 / 3.982 ns                4.046 / 4.051 ns
register skew, partition / block (slow)     0.390 / 0.407 ns                0.521 / 0.659 ns
bank offset, slow / fast                    0.638 to 0.713 / 0.135 to       0.341 to 0.676 / 0.150 to
                                            0.322 ns                        0.280 ns
clock-tree slew, worst pin                  0.550 ns                        0.543 ns
mux output phases, 200 switches each way    4.347 / 4.348 ns                4.347 / 4.348 ns
utilization, partition / centre column      50.6% / 50.9%                   50.7% / 51.9%
strict antenna deck, block GDS              no marker                       no marker
bank seam M2.b                              0 markers                       0 markers
scan shift, 18 chains                       pass                            pass
proofs, ring-full / dirty-reset             59 s / 62 s                     53 s / 153 s
views read back                             12 of 12                        12 of 12
==========================================  ==============================  ==============================

Clock nets, four-state simulation of the block's netlist, scan inputs, latency and the TopMetal2 spacing also
passed. In ``partial`` the partition draws 3.84 mW and the block 19.15 mW (``make power-partial``). The top's
setup groups at global routing show 6 failing groups of 92 under 0.5 ns (``make setup-groups-grt``), which the
ECO and routing closed.

Release
-------

``signoff run --release`` ran on each level's r24 layouts, each into a folder of its own, from a clone of
da4f092 beside the lock folder, so lock is compared:

::

  ldm_channel  SIGNOFF PASS ldm_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
               mutants 26 of 30, control 19 of 20, without the extra bench (survivor 13, the clock mux's
               smp-side synchronizer output never reset, joins 8, 24, 27 and 107)
  passaic_ldm  first run: SIGNOFF FAIL on record alone (30 passed), since that clone's runs/signoff.csv still
               held r22's figures (synth_cells 11,444 recorded as 9,803, cell area, power, wire length,
               endpoints and exceptions); r24's own --record is now committed and the run was repeated

::

  passaic_ldm  SIGNOFF PASS passaic_ldm: 31 passed; not applicable: frozen, rebuilt, faults
               mutants 29 of 30, control 19 of 20 (survivors 15 and 97)
               levels: build/signoff/ldm_channel/report.json says PASS

Both levels pass their whole run and their release run, and every own check passes, so run r24's layouts are
release 1.2.

Not checked
-----------

DRC's density rules and the kit's extra rules in the release runs, as before. ``make stall-78`` ran on the RTL,
not on the layout. The bench's rule that up to two pairs of a previous frame may trail on the old decoder after
a change of route has no committed case that makes pairs trail, and the random traffic runs never did.
