# Passaic-LDM

Passaic-LDM is the ISDB-T layer separator and soft demapper of a quad-channel full-seg demodulator, in IHP SG13G2 at 115 MHz. It takes one equalized carrier per cycle from each of four tuners, sorts each carrier into its layer (A, B or C), computes CSI-weighted 4-bit soft bits for QPSK, 16QAM and 64QAM, undoes the bit interleaving in three 512x64 SRAM banks per channel, and depunctures each layer into soft pairs for a pool of six Viterbi decoders. The block is four hardened channel partitions (`ldm_channel`) and a top level (`passaic_ldm`) with the skid FIFOs, the decoder allocator, the configuration decoder and the clock switch between `sys_clk` (full-seg) and `smp_clk` (partial reception). It is timed in three modes: `full`, `partial` and `shift`.

![Routed block](doc/img/passaic_ldm_gds.png)

The picture shows the block's final GDS of run r24: four partitions with their three banks each, mirrored in pairs about the 40 um pair channels, and the centre column with the top's logic. doc/img/ldm_channel.png shows the partition's final GDS, and doc/img/ldm_channel_clock.png its clock tree (a line from each clock net's driver to each load; the ungated tree blue, the gated subtrees orange behind their gates in black, the bank taps red).

## Status: release 1.2 (run r24)

Run r24 lays the block out again from RTL that mends four faults found at the ports of release 1.1 (see RTL freeze), with the constraint that bounds the sys_clk detector's Gray count. It is `make eco-ldm_channel` (8 threads) in a fresh clone of 2e23220 into an empty build folder, then `make signoff` (7 threads for the flow and 7 for each sign-off run) in the same clone moved to da4f092, which reused the partition's stages by their content stamps and ran the rest: the top from synthesis, both whole sign-off runs, the hand-off views, every own check, the proofs and the pictures. The commits between change no partition input (record "Run r24: the block laid out again with the mends for the faults at its ports").

| level | `signoff run` (whole run, r24) | `signoff run --release` on r24's layouts |
|---|---|---|
| `ldm_channel` | SIGNOFF PASS (28 checks; lock not applicable in the run's clone) | SIGNOFF PASS (30 checks, lock included) |
| `passaic_ldm` | SIGNOFF PASS (29 checks; lock not applicable in the run's clone) | SIGNOFF PASS (31 checks, lock included) |

Both whole runs pass setup and hold in every mode and corner, shift, the clock checks (port skew included), slew, load and fanout, the die-area goals, DRC (the kit's KLayout rules; density not checked), LVS, antennas, the grid, IR drop, equivalence, the crossings (the new `ports_open` synchronizer among them), the bench on RTL and netlist, coverage and the mutants. Every own check passes, the strict antenna check included (no marker, no diode needed). The top's setup margin in `full` is 151 ps (r22: 11 ps), now on the clock mux's sys gate latch. The configuration decoder's packet stores add 476 flip-flops to the top (11,444 cells synthesized against 9,803), which widened the centre column and the strip: the block's die is 10,493,528 um2 against its goal of 10,600,000 um2.

Both levels also pass `signoff run --release` on r24's layouts, each in a folder of its own (the top's first release run failed on its record alone, since that clone's figure record still held r22's figures, and passed once r24's record was committed), so **the layouts of run r24, from commits 2e23220 (partition) and da4f092 (top), are release 1.2**. Release 1.1 (runs r22 and r23, commits c3abaa0 and 8b0f0e7) has the four port faults and the loose Gray-count bound that r24 mends.

The project's own open items stand in `signoff/pending` with their figures: the layer store's stall on two- and three-layer sets at 64QAM 7/8 (`store-three-layer-78`, `store-two-layer-78`, `store-layer-splits-78`, each with three attempts; at `chC_in_ready` 432 and 253 cycles a symbol and 215 to 516 over the 78 splits, by `make stall-78`), the power-up judgement of the first reset in Verilator, the mutant survivors with their proofs (r24's control survivor 107 at the partition, a reset synchronizer stage held at 1, is caught by a partition bench run added after r24's sign-off), the non-default rule on the partition's clock nets, which a global-route trial (t11) showed raising the partition's register skew at global routing from 0.388 to 0.480 ns, so it was not taken, and a fault of the sign-off command's mutant runner.

## Targets

Figures from run r24 (record "Run r24: the block laid out again with the mends for the faults at its ports") unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| symbol input, full-seg mode 3 | at most 4,992 cycles | 4,992 cycles | signoff bench, r24 |
| setup slack, slow corner, partition | 0 | full +0.041 ns (r22 +0.104 ns), partial +2.94 ns, shift +9.94 ns | signoff, r24 |
| hold slack, partition | 0 | met in every mode and corner (+0.080 ns worst) | signoff, r24 |
| setup slack, slow corner, top | 0 | full +0.151 ns (r22 +0.011 ns), partial +0.151 ns, shift +12.28 ns | signoff, r24 |
| hold slack, top | 0 | met in every mode and corner (+0.081 ns worst) | signoff, r24 |
| flat timing, whole block | 0 | nominal extraction: setup +0.177 ns, hold +0.066 ns at fast | `make flat-timing`, r24 |
| partition cells | planned 26,600 (design specification), locked ceiling 32,000 | 31,456 synthesized (29,060 logic cells), 38,006 placed after the tree, repair and ECO | signoff, r24 |
| top cells (own logic) | locked ceiling 26,000 | 11,444 synthesized (r22 9,803, before the configuration decoder's packet stores) | signoff, r24 |
| partition utilization | 52% | 50.7% of the core in the final layout; the top's centre column 51.9% | `scripts/check_floorplan`, r24 |
| plain channels between partitions | at most 40 um | 40.0 and 40.0 um | `scripts/check_floorplan`, r24 |
| partition die and core | die area goal at most 2,240,000 um2 | die 1,673.76 x 1,330.56 um (2,227,038 um2), core 1,664.16 x 1,315.44 um | signoff, r24 |
| block die and core | 5:1 strip; die area goal at most 10,600,000 um2 | die 7,210.56 x 1,455.30 um (10,493,528 um2), core 7,200.96 x 1,440.18 um (5.0000:1) | signoff, r24 |
| clock insertion, `full` and `partial` | at most 5.1 ns, within 0.4 ns | 4.046 and 4.051 ns at the latest register, 0.004 ns apart (slow) | `make clock-report`, r24 |
| clock skew | 0.6 ns in a partition, 0.8 ns across the block | 0.521 and 0.659 ns (slow), 0.254 and 0.439 ns (fast); r22 0.390 and 0.407 ns | `make clock-report`, r24 |
| bank clock offset | early by up to 0.8 ns | 0.587 to 0.676 ns ahead of the mean at slow (0.341 ns ahead of the earliest register), 0.150 to 0.280 ns at fast | `make clock-report`, r24 |
| clock-tree slew | 1.0 ns (design specification, Electrical limits) | 0.543 ns worst at slow, at the top's test mux input | `make clock-report`, r24 |
| output latency, partition register to port | at most 4 cycles | 3 cycles largest | `make latency`, RTL of r24 |
| static IR drop | 3% per rail (2% partition) | partition 0.045% (supplies ideal at its TopMetal1 pins); top 0.050% | signoff, r24 |
| mux output phases, 200 switches each way | no phase under 4.3 ns | shortest high 4.347 ns, low 4.348 ns at all five muxes | `make switch-sim-final`, block netlist of r24 |
| line and branch coverage | 90% | top 99.6% and 99.4%; partition 100% and 100% | signoff, r24 |
| mutants caught | 85%, and 70% in control | top 29 of 30 and 19 of 20; partition 27 of 30 and 19 of 20 (survivors in `signoff/pending`) | signoff, r24 |
| Metal2 spacing at the bank seam | the kit's M2.b | 0 markers on the final partition GDS (1,288 in r15) | `make bank-seam-final`, r24 |

Figures that rest on the SRAM's Liberty views come from the kit's slow, typical and fast views of `RM_IHPSG13_1P_512x64_c2_bm_bist`.

## Power

Sign-off's figure at the typical corner, on each level's final netlist with its extracted parasitics (run r24). In `full` the activity comes from the workload run of the bench. In `partial` it comes from the partial-reception run (`+case=partial`, `make power-partial`, which `make signoff` runs): from reset, three symbols of the centre segment (384 carriers) on each channel at one carrier per smp_clk cycle, with the parameter set and decoder table that reset leaves, and sys_clk stopped once `sys_clk_req` is low and both acknowledges are 0. The block's figure counts each partition at the partition's figure in the same mode. Every pin was annotated in `full` (signoff's power check, 100% of 129,046 and 54,899 pins).

| level | full | partial |
|---|---|---|
| partition | 14.5 mW (clock 7.72 mW) | 3.84 mW (clock 2.09 mW) |
| block | 72.2 mW (top's own clock 7.42 mW) | 19.2 mW (top's own clock 2.13 mW) |

Both workloads send one carrier per core_clk cycle through each symbol, the block's full input rate, so they bound the power of broadcast traffic, whose carriers arrive more slowly. Run r22 read 14.5 and 69.9 mW in `full`, before the configuration decoder's packet stores, and r19 16.8 and 79.2 mW (partition clock 10.8 mW); the trimmed delay chains took the partition's balance buffers from 2,537 to 99.

## Hand-off views

`make views` writes every view from each level's final layout (flow variant `eco`) into `build/views/`; `make signoff` builds them after both sign-off runs. Nothing built is committed.

| view | target | files in `build/views/` |
|---|---|---|
| GDS (block with partitions and banks merged; partition) | `make views-gds` | `passaic_ldm.gds`, `ldm_channel.gds` |
| LEF abstract | `make views-lef` | `LEVEL.lef` |
| Liberty, slow, typical and fast, one session each | `make views-liberty` | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` |
| netlist, without and with physical-only cells | `make views-netlist` | `LEVEL.v`, `LEVEL_physical.v` |
| SPEF, maximum, nominal and minimum RC | `make views-spef` | `LEVEL_max.spef`, `LEVEL_nominal.spef`, `LEVEL_min.spef` |
| SDC of each mode | `make views-sdc` | `LEVEL_full.sdc`, `LEVEL_partial.sdc`, `LEVEL_shift.sdc` |

`make views-read` reads every SDC view on its level's hand-off netlist and each Liberty view alone, each in a fresh session, and fails on any warning or error; in run r24 all six SDC views and all six Liberty views read back clean.

The integration notes (doc/integration.rst) give the pin map, the budgets per mode, the clock latency, the clock switch as the neighbours see it, reset, scan and supplies.

## RTL freeze

The RTL was frozen at commit 7f26c7b. A later change needs a reason from a report, a review or a failing test, and its commit names it. Since the freeze, each with sign-off's timing of run r15 as its reason: the soft buffer registers each lane's read value, the top stages each decoder port in two entries so that no `vdK_ready` reaches a clock gate's enable, and the clock mux's gate-open flags shift on the rising edge in scan test (29894ea); the scheduler keeps its ring flags in registers (afbec01). With sign-off's timing of run r18 as its reason, the soft buffer's word select no longer waits for the carrier's acceptance (c1c6ab9). With sign-off's timing of run r19 as its reason, every select of the soft buffer's 64-bit word is registered a cycle ahead in the scheduler, with the word mux's own copies, lane 0's read word copies from its own assembly word, the banks' write-data registers load on a registered flag, and the depuncturers keep the completeness of their next soft bits in registers (0df24d5). With the global-route timing of trial t3 as its reason, `flush` and `quiesce` reach the soft buffer's word, store address and bank enables only through registers loaded from their next values, which the sorter and the quiesce port give a cycle ahead (2315d02). With failing runs of the project's own testbench as their reason, four faults found at the ports of release 1.1 were mended in the RTL: the demapper gives soft bits b2 to b5 of 16QAM and 64QAM the sign of the standard's Gray mapping (cd0193a); the scheduler fetches no word ahead for a crossing lane while a padded word of its layer is still to be stored under flush, which could hang a parameter-set swap for good (2e23220); the configuration decoder collects each channel's packet in a store of its own and serves complete packets in turn, so no channel's bytes or carriers wait on another channel's open packet (05e6484); and after a reset the ports stay closed until both neighbours' acknowledges report `nbr_clk_sel`, with the sequencer taking a request only then (96e51af). The constraints bound the sys_clk detector's Gray count by the sys_clk period (cb8213b). The open functional items are the layer store's stall on two- and three-layer sets at 64QAM 7/8 (`store-two-layer-78`, `store-three-layer-78`, `store-layer-splits-78` in `signoff/pending`: `chC_in_ready` low 253 and 432 cycles a symbol on the two named sets and 215 to 516 over the 78 splits, by `make stall-78` on the present RTL), where a third storage scheme was worked through and does not fit the partition (design specification, Capacity of multi-layer sets).

## Test command

```
make ci
```

CI runs `.ci/run`, which installs what it needs and calls `make ci`. It runs the bench, its mutants and its coverage through `signoff` at both levels, the own checks with their known bad inputs (four at a time), the partition's flow through global placement, the floorplan check, and `signoff run --early` on both levels. The log stamps the start of each step and the number of cores. Two proofs run at sign-off as `make proofs` instead, each with an hour's limit, while their bad inputs run in CI: `make ring-full-proof`, whose pdr took from 37 s to over 28 minutes under sby's anytime schedule, depending on the machine's load, and now runs pdr directly on sby's model steps (37 s, the same search each time), and `make dirty-reset-proof` (induction). Once, `signoff`'s mutant stage failed to start one of its own run scripts ("Text file busy"), which fails CI; that fault of the command is listed in `signoff/pending` (`mutant-runner-race`). The CI run of commit 52352b4 did not end within three hours, and ring-full's pdr was still searching when it was stopped, 28 minutes in, where a run here had taken 11.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` signs a level off. It also needs OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit in `$PDK_ROOT`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the block testbench |
| `model/` | the Python reference model and the generator of the bench's cases |
| `tests/cases/` | generated stimulus and expected pairs, and bad inputs for the own checks |
| `tests/` | unit benches and deliberately broken variants |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's Tcl hooks |
| `scripts/` | own checks: floorplan, switch simulation, four-state simulation, layout picture |
| `signoff/` | sign-off configuration, the locked limits, and the pending list |
| `doc/` | design specification, interface specification, physical notes, review table, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Make targets

| target | does |
|---|---|
| `make ci` | what every landing runs |
| `make bench` | `signoff --only lock,design,bench,mutants,coverage` at both levels |
| `make signoff` | both levels to GDS through the two-pass ECO and the partition's strict antenna pass, both whole sign-off runs (the partition's beside the top's flow), the hand-off views, every own check on the final layout, and `make proofs`; each step's wall time goes to `build/signoff_times.log` |
| `make views` | the hand-off views of both final layouts |
| `make eco` | both levels through the ECO (a repair pass, variant `eco_repair`, then a hold pass into the final layout, variant `eco`, and in the partition a strict antenna pass on that layout, `make eco-antenna-ldm_channel`); `make eco-ldm_channel` and `make eco-passaic_ldm` run one level, and `signoff run ... -D variant=base` signs off the layout before the ECO |
| `make place` | both levels through placement; `make synth-ldm_channel`, `make place-passaic_ldm` and the like run one stage |
| `make check-floorplan` | the floorplan and scan check on both placed levels |
| `make signoff-early` | `signoff --early` on both placed levels |
| `make switch-sim`, `make fourstate`, `make powerup`, `make step-reset-proof`, `make step-bit-proof`, `make sof-write-proof`, `make dirty-reset-proof`, `make ring-full-proof`, `make scan-ports`, `make clock-nets`, `make latency`, `make scan-shift`, `make check-tm2`, `make bank-seam`, `make antenna-strict`, `make views-read` | own checks; the `-bad` targets show each one failing on a known bad input |
| `make stall-78` | the block testbench on every two- and three-layer split at 64QAM 7/8 at skid depths 12 and 4, printing each split's stall at `chC_in_ready`; it runs outside CI and sign-off and fails on a run that does not pass or a figure it cannot read |
| `make cell-area`, `make setup-groups`, `make setup-groups-grt`, `make clock-stage` | cell area by the step that added it; the setup endpoints under a margin grouped by start and end register, at sign-off or on the global-route database; the partition's register skew and bank leads after the tree and at global routing |
| `make power-partial` | sign-off's power check in `partial` on the partial-reception case |
| `make images` | the pictures in `doc/img/`: each level from its final GDS, and the partition's clock tree from its final database |

## Own checks

These stand beside `signoff` for what it does not measure. Each fails when it cannot run, and each has a `-bad` target that must fail on a known bad input. `make signoff` runs them all on the final layout.

| check | runs on | result, run r24 |
|---|---|---|
| flat timing (`scripts/flat_timing`, `make flat-timing`) | both levels' final netlists and extractions, every mode at both corners | passes: setup +0.177 ns, hold +0.066 ns at fast, crossings between the levels +0.603 ns (setup) and +0.223 ns (hold) |
| insertion, skew, bank offset and clock-tree slew (`scripts/clock_report`, `make clock-report`) | the same flat design, per mode and corner; the slew at every pin of every clock net against the SDC's clock-path limit, which OpenSTA does not check | passes: insertion 4.046 and 4.051 ns, skew 0.521 ns in a partition and 0.659 ns across the block (slow), banks 0.587 to 0.676 ns ahead of the mean at slow and 0.150 to 0.280 ns at fast, clock-tree slew 0.543 ns worst at slow, at the top's clock mux input `u_clk_mux.u_test_mux.u_mux2/A0` (r22: skew 0.390 and 0.407 ns) |
| clock nets (`scripts/clock_nets`, `make clock-nets`) | every partition clock net, the tree's placement estimate against global-route parasitics | passes: 1,812 nets, none over twice its estimate above 20 fF (6 smaller ones not counted) |
| switch simulation (`scripts/switch_sim`, `make switch-sim-final`) | the block's final netlist, zero delay, all five mux outputs; `make switch-sim` runs the clock logic alone | passes |
| four-state simulation (`scripts/fourstate`, `make fourstate-netlist`) | the block's final netlist in Icarus; `make fourstate` runs the RTL | passes |
| power-up reset (`scripts/powerup`, `make powerup`) | the bench's reset case judged from the first release, built with Verilator's initial edges and without the RTL's assertions | passes (seeds 1 to 20, in CI on f7ca962) |
| RTL assertions (`scripts/assertions`, `make assertions`) | the bench's runs with Verilator's assertions on: a taken copy selects lane 0 of its own layer, and dm_layer holds at an edge after which flush is high | passes (8 runs, in CI) |
| scan inputs (`scripts/scan_ports`, `make scan-ports`) | the partition's final netlist: each scan_in reaches only scan data pins under scan_en, the proof behind the top's setup cut | passes |
| scan shift (`scripts/scan_shift`, `make scan-shift-block`) | all 18 chains of the block's final netlist | passes (18 chains, depths 1,287 and 1,302 in the partitions, 1,394 and 1,324 at the top) |
| floorplan and scan check (`scripts/check_floorplan`) | each level's placed or final database: utilization, strip, channel widths, macros, pins, grid, chains | passes: partition 50.7%, strip 5.0000:1, centre column 51.9% |
| output latency (`scripts/latency`) | the RTL, where the cycle count is decided | passes (3 cycles) |
| proofs at sign-off (`make proofs`: `make ring-full-proof`, `make dirty-reset-proof`) | the scheduler's RTL, by pdr and by induction, each with an hour's limit; run at sign-off, not in CI | pass in run r24 (53 s and 153 s beside the own checks); ring-full runs pdr without sby's anytime schedule, under which run r23's search was still going after 29 minutes |
| TopMetal2 spacing (`scripts/check_tm2.tcl`) | the top's final layout | passes |
| Metal2 at the bank seam (`scripts/bank_seam`, `make bank-seam-final`) | the partition's final GDS with the banks' GDS merged, the kit's Metal2 to Metal5 deck | passes (0 M2.b markers) |
| strict antenna check (`make antenna-strict`) | the block's final GDS, flat, through a copy of the kit's antenna deck that gives no diode credit through a higher metal, generated at run time | passes, no marker (r21: 12 markers at 2 gates of the partition, metal ratio 200.5 against 200, which the ECO's strict antenna pass now removes) |

The SDCs limit the slew on clock paths to 1.0 ns (`set_max_transition -clock_path`). OpenSTA keeps that limit but does not check it, so sign-off does not either. The clock report reads the limit back from each mode's constraints and fails if there is none. It then reads the larger of the rise and fall slew at every leaf pin of every net that carries a clock (buffers, inverters, clock gates, muxes, register and bank clock pins, both levels) and counts any pin over the limit as a miss, in every mode including `shift`. The flat design carries the flow's nominal extraction at both corners, so at the slow corner these slews are about a tenth below those of sign-off's extraction: on r19's final layout one `full` session at slow with sign-off's slow-corner parasitics read 0.858 ns at the top's mux input and 0.554 ns at each `bank_clock_buffer_0/A`, against 0.769 and 0.497 ns in the clock report. r22's 0.550 ns therefore stands for about 0.61 ns on sign-off's extraction, which was not read. `make clock-report-slew-bad` puts 4 pF on one leaf clock net in `u_chan2` and must fail with that net's pins named.
