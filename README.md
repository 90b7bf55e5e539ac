# Passaic-LDM

Passaic-LDM is the ISDB-T layer separator and soft demapper of a quad-channel full-seg demodulator, in IHP SG13G2 at 115 MHz. It takes one equalized carrier per cycle from each of four tuners, sorts each carrier into its layer (A, B or C), computes CSI-weighted 4-bit soft bits for QPSK, 16QAM and 64QAM, undoes the bit interleaving in three 512x64 SRAM banks per channel, and depunctures each layer into soft pairs for a pool of six Viterbi decoders. The block is four hardened channel partitions (`ldm_channel`) and a top level (`passaic_ldm`) with the skid FIFOs, the decoder allocator, the configuration decoder and the clock switch between `sys_clk` (full-seg) and `smp_clk` (partial reception). It is timed in three modes: `full`, `partial` and `shift`.

![Routed block](doc/img/passaic_ldm_gds.png)

The picture shows the block's final GDS (run r15): four partitions with their three banks each, mirrored in pairs about the 40 um pair channels, and the centre column with the top's logic. Both levels are routed to GDS and pass through the ECO stage, whose result (flow variant `eco`) is the final layout. The partition of run r15 has had a whole sign-off run in all three modes, at the slow, typical and fast corners with extracted parasitics. The top of run r15 has had every check, its DRC in a run of its own. The design is **not signed off**: the open items, timing first, are listed in `signoff/pending`.

## Targets

Figures from run r15 (partition and top at commit d33f09d, the partition's tree from run r13, see the run record "Repair on routed lengths, split clock nets and the ECO stage") unless a row names another run.

| target | specification | measured | run |
|---|---|---|---|
| symbol input, full-seg mode 3 | at most 4,992 cycles | 4,992 cycles | bench `+case=workload`, RTL of 7f26c7b |
| setup slack, slow corner, partition | 0 | full -0.90 ns (318 endpoints), partial met, shift -8.75 ns | signoff, r15 |
| hold slack, partition | 0 | met in every mode (+0.040 ns worst) | signoff, r15 |
| setup slack, slow corner, top | 0 | full -0.43 ns (101 endpoints), shift -3.95 ns | signoff, r15 |
| hold slack, top | 0 | met in every mode | signoff, r15 |
| flat timing, whole block | 0 | nominal extraction: full setup -0.23 ns (inside the partition), shift -8.92 ns; hold met; every partition-to-top path met in full and partial | `make flat-timing`, r15 |
| partition cells | planned 16,000, locked ceiling 32,000 | 28,482 synthesized (26,604 logic cells), 35,792 placed after the tree, repair and ECO | signoff and `scripts/check_floorplan`, r15 |
| top cells (own logic) | planned 13,000, locked ceiling 26,000 | 8,654 at skid depth 12 | r07 synthesis |
| partition utilization | 52% | 54.6% of the core in the final layout; the top's centre column 55.0% | `scripts/check_floorplan`, r15 |
| plain channels between partitions | at most 40 um | 40.0 and 40.0 um | `scripts/check_floorplan`, r15 |
| partition die and core | | die 1,773.12 x 1,179.36 um, core 1,763.52 x 1,164.24 um | signoff, r11 and r15 |
| block die and core | 5:1 strip | die 7,530.72 x 1,326.78 um, core 7,521.12 x 1,311.66 um (5.7:1) | signoff, r10, r11 and r15 |
| clock insertion, `full` and `partial` | at most 5.1 ns, within 0.4 ns | 4.470 and 4.468 ns, 0.003 ns apart (slow) | `make clock-report`, r15 |
| clock skew | 0.6 ns in a partition, 0.8 ns across the block | 0.628 ns and 0.877 ns (slow): both miss (0.512 and 0.520 ns in r11) | `make clock-report`, r15 |
| bank clock offset | early by up to 0.8 ns | 0.310 to 0.693 ns at slow; -0.002 to 0.284 ns at fast, where one bank comes 2 ps after the mean | `make clock-report`, r15 |
| output latency, partition register to port | at most 4 cycles | 3 cycles largest (67,247 of 67,255 pairs at 2, 8 at 3 behind table changes) | latency check on the RTL of 7f26c7b |
| static IR drop | 3% per rail (2% partition) | partition 0.063% (supplies ideal at its TopMetal1 pins); top 0.042% | signoff, r15 |
| power, workload | | partition 15.0 mW (clock 9.6 mW); block 70.7 mW | signoff, r15 |
| mux output phases, 200 switches each way | no phase under 4.3 ns | shortest high 4.347 ns, low 4.348 ns at all five muxes | `make switch-sim-final`, block netlist of r15 |
| line and branch coverage | 90% | top 99.6% and 99.3%; partition 100% and 100% | signoff, r11 and r15 |
| mutants caught | 85%, and 70% in control | top 30 of 30 and 17 of 20; partition 25 of 30 (missed, listed) and 18 of 20 | signoff, r15 (same draw as r11) |

Figures that rest on the SRAM's Liberty views come from the kit's slow, typical and fast views of `RM_IHPSG13_1P_512x64_c2_bm_bist`.

## RTL freeze

The RTL is frozen at commit 7f26c7b. A later RTL change needs a reason from a report, a review or a failing test, and its commit names it. One change has been made and taken back since: commit cb02709 clocked the mux's gate-open flags from the source clock in scan test, for the shift misses that sign-off reports at them, and commit 317a1b6 took it back, since the partition's tree then delayed both source clocks by about 1 ns (run r16). `rtl/` is the same as at 7f26c7b. The open functional item is the layer store's stall on two- and three-layer sets at 64QAM 7/8 (`store-two-layer-78`, `store-three-layer-78` in `signoff/pending`).

## Test command

```
make ci
```

CI runs `.ci/run`, which installs what it needs and calls `make ci`. It runs the bench, its mutants and its coverage through `signoff` at both levels, the own checks with their known bad inputs, the partition's flow through global placement, the floorplan check, and `signoff run --early` on both levels.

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
| `make signoff` | both levels to GDS, both whole sign-off runs, and every own check on the final layout |
| `make eco` | both levels through the hold ECO, the final layouts (flow variant `eco`); `make eco-ldm_channel` and `make eco-passaic_ldm` run one level, and `signoff run ... -D variant=base` signs off the layout before the ECO |
| `make place` | both levels through placement; `make synth-ldm_channel`, `make place-passaic_ldm` and the like run one stage |
| `make check-floorplan` | the floorplan and scan check on both placed levels |
| `make signoff-early` | `signoff --early` on both placed levels |
| `make switch-sim`, `make fourstate`, `make latency`, `make scan-shift`, `make check-tm2` | own checks; the `-bad` targets show each one failing on a known bad input |
| `make images` | the layout pictures in `doc/img/` |

## Own checks

These stand beside `signoff` for what it does not measure. Each fails when it cannot run, and each has a `-bad` target that must fail on a known bad input. `make signoff` runs them all on the final layout.

| check | runs on | result, run r15 |
|---|---|---|
| flat timing (`scripts/flat_timing`, `make flat-timing`) | both levels' final netlists and extractions, every mode at both corners | fails: full setup -0.23 ns, shift -8.92 ns; hold met |
| insertion, skew and bank offset (`scripts/clock_report`, `make clock-report`) | the same flat design, per mode and corner | fails on skew (0.628 ns in a partition, 0.877 ns across the block) and on the bank offset at the fast corner (-0.002 ns) |
| switch simulation (`scripts/switch_sim`, `make switch-sim-final`) | the block's final netlist, zero delay, all five mux outputs; `make switch-sim` runs the clock logic alone | passes |
| four-state simulation (`scripts/fourstate`, `make fourstate-netlist`) | the block's final netlist in Icarus; `make fourstate` runs the RTL | passes |
| scan shift (`scripts/scan_shift`, `make scan-shift-block`) | all 18 chains of the block's final netlist | passes |
| floorplan and scan check (`scripts/check_floorplan`) | each level's placed or final database: utilization, channel widths, macros, pins, grid, chains | fails on utilization (54.6% and 55.0% against 52%) |
| output latency (`scripts/latency`) | the RTL, where the cycle count is decided | passes |
| TopMetal2 spacing (`scripts/check_tm2.tcl`) | the top's final layout | passes (56 straps, widest 4.00 um) |

The SDCs set no limit on clock-path slew, so no slew script is needed.
