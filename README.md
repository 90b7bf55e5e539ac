# Passaic-LDM

Passaic-LDM is the ISDB-T layer separator and soft demapper of a quad-channel full-seg demodulator, in IHP SG13G2 at 115 MHz. It takes one equalized carrier per cycle from each of four tuners, sorts each carrier into its layer (A, B or C), computes CSI-weighted 4-bit soft bits for QPSK, 16QAM and 64QAM, undoes the bit interleaving in three 512x64 SRAM banks per channel, and depunctures each layer into soft pairs for a pool of six Viterbi decoders. The block is four hardened channel partitions (`ldm_channel`) and a top level (`passaic_ldm`) with the skid FIFOs, the decoder allocator, the configuration decoder and the clock switch between `sys_clk` (full-seg) and `smp_clk` (partial reception). It is timed in three modes: `full`, `partial` and `shift`.

![Placed block](doc/img/passaic_ldm.png)

The picture shows the block after placement (run r07): four partitions, the centre column with the top's logic, and the bands. The design is **not signed off**: both levels have been placed and the partition has a first clock tree (run r09, which misses the insertion and skew targets); nothing is routed yet, and the open items are listed in `signoff/pending`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| symbol input, full-seg mode 3 | at most 4,992 cycles | 4,992 cycles | bench `+case=workload`, commit 7f26c7b |
| setup slack, `full`, slow corner, partition | 0 at sign-off (trial netlist: -0.43 ns at placement) | -0.12 ns (TNS -0.84 ns) at placement | r07 placement |
| setup slack, `full`, slow corner, top | 0 at sign-off (trial netlist: -0.43 ns at placement) | +0.19 ns at placement | r07 placement |
| partition cells | planned 16,000, locked ceiling 32,000 | 26,665 (ABC buffers removed) | r07 synthesis |
| top cells (own logic) | planned 13,000, locked ceiling 26,000 | 8,654 at skid depth 12 | r07 synthesis |
| partition utilization | 52% | 49.1% at placement, before the clock tree and repair | r07 placement |
| plain channels between partitions | at most 40 um | 40.0 and 40.0 um | r07 floorplan |
| clock insertion, `full` and `partial` | at most 5.1 ns, within 0.4 ns | partition alone 5.54 to 6.56 ns (full), 6.23 to 7.33 ns (partial): missed | r09, first tree of the partition |
| clock skew | 0.6 ns in a partition, 0.8 ns across the block | partition 1.02 ns (full), 1.10 ns (partial): missed | r09, first tree of the partition |
| output latency, partition register to port | at most 4 cycles | 3 cycles largest (67,247 of 67,255 pairs at 2, 8 at 3 behind table changes) | latency check on the RTL of commit 7f26c7b |
| static IR drop | 3% per rail (2% partition, 1% top) | not measured (no routed grid yet) | |
| mux output phases, 200 switches each way | no phase under 4.3 ns | shortest high 4.347 ns, low 4.348 ns (the source clock's own half periods) | switch simulation, clock-logic netlist |
| line and branch coverage | 90% | lines 99.6%, branches 99.3% (top); 100% and 100% (partition) | `signoff --only coverage`, RTL of 7f26c7b with the bench of c3cbb8c |
| mutants caught | 26 of 30, and 14 of 20 in control | top 30 of 30 and 17 of 20; partition 25 of 30 (missed, listed) and 18 of 20 | `signoff --only mutants`, same run |

Figures that rest on the SRAM's Liberty views come from the kit's slow, typical and fast views of `RM_IHPSG13_1P_512x64_c2_bm_bist`; no figure here comes from a routed layout, and the clock-tree figures come from placement parasitics.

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
| `make place` | both levels through placement; `make synth-ldm_channel`, `make place-passaic_ldm` and the like run one stage |
| `make check-floorplan` | the floorplan and scan check on both placed levels |
| `make signoff-early` | `signoff --early` on both placed levels |
| `make switch-sim`, `make fourstate`, `make latency`, `make scan-shift`, `make check-tm2` | own checks; the `-bad` targets show each one failing on a known bad input |
| `make images` | the layout pictures in `doc/img/` |

## Own checks

These stand beside `signoff` for what it does not measure. Each fails when it cannot run.

| check | status |
|---|---|
| switch simulation (`scripts/switch_sim`) | runs on a zero-delay netlist of the clock logic synthesized from the RTL; not yet on the block's final netlist |
| four-state simulation (`scripts/fourstate`) | runs on the RTL; not yet on a netlist |
| floorplan and scan check (`scripts/check_floorplan`) | runs on the placed databases |
| output latency (`scripts/latency`) | runs on the RTL, where the cycle count is decided |
| TopMetal2 spacing (`scripts/check_tm2.tcl`) | runs on the placed top; fails on `tests/cases/tm2_bad.def` |
| scan shift (`scripts/scan_shift`) | runs on the placed databases: every chain's depth equals its rising-edge registers; fails on a chain cut short |
| insertion and skew, flat timing | not written yet: they need a clock tree and a routed layout |
