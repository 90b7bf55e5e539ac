# Output latency

This check measures how many `core_clk` cycles a depunctured pair takes from its partition's output register to its decoder port. The limit is 4 cycles with no contention and every `vdK_ready` high. The design takes 2, and 3 for the pair that carries a table change at sof and for the pairs queued right behind it.

The bench (`latency_tb.sv`) runs `passaic_ldm` from the RTL with the kit's SRAM model and the clock-mux cell models of `tb/kit_cells_verilator.sv`. It resets the block twice, switches it to full-seg with a rate-mode packet on channel 0, and then sends carriers in two halves, so that every decoder serves one stream at a time:

- channels 0 and 2 under the reset table (streams 0, 1, 6 and 7 on decoders 4, 0, 5 and 2);
- channels 1 and 3 after a decoder-assignment packet on channel 1 that moves stream 3 to decoder 5 and stream 9 to decoder 4 (streams 3, 4, 9 and 10 on decoders 5, 1, 4 and 3).

Half of the carriers fall in segment 0 (layer A, QPSK 2/3) and the rest in segments 1 to 12 (layer B, 64QAM 3/4), and every 1,024th carrier has sof. The bench reads the launches (`dut.stream_write`, `dut.stream_pair`, which are the partitions' `out_L_*` ports) and the decoder ports at every falling edge of the top's `core_clk`. A pair offered on its port at the second edge after its launch counts 2 cycles. Pairs are matched by stream and order, and data, erasures and sof must agree.

The run fails when the largest latency is above the limit, when any stream that carried traffic has fewer pairs than the minimum, when fewer than 8 streams carried traffic, on any mismatch or lost pair, when a decoder had two of its streams in flight at once, on a set `chC_err`, and when the bench cannot be built or gives no verdict.

## Running

```
scripts/latency/run.sh
LATENCY_MAX=1 OUT=build/latency/bad scripts/latency/run.sh    # must fail
```

| variable | default | meaning |
|---|---|---|
| `LATENCY_MAX` | 4 | limit in `core_clk` cycles |
| `MIN_PAIRS` | 2000 | pairs needed on every stream that carried traffic |
| `CARRIERS` | 6000 | carriers per channel |
| `SEED` | 1 | stimulus seed |
| `TRACE` | 0 | number of launch and port events to print |
| `OUT` | `build/latency/run` | build and log folder, emptied by every run |

The script prints the distribution per stream and over all streams, `FIGURE largest_latency N`, and ends with `LATENCY PASS` or `LATENCY FAIL`. Its exit status is 0 only on a pass.

The check runs on the RTL in zero-delay simulation, so it counts cycles and says nothing about the timing of the links on the layout.
