#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/latency/run}
latency_max=${LATENCY_MAX:-4}
min_pairs=${MIN_PAIRS:-2000}
carriers=${CARRIERS:-6000}
seed=${SEED:-1}
trace=${TRACE:-0}
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$out"
mkdir -p "$out"

# BUILD
# The kit's sequential UDPs do not simulate in this Verilator, so the clock-mux cells come from
# the bench models in tb/.
rtl=$(ls rtl/*.sv | grep -v ldm_pkg.sv)
verilator --binary --timing -O2 -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -DFUNCTIONAL --top-module latency_tb -Mdir "$out/obj" -o latency_tb \
  rtl/ldm_pkg.sv $rtl tb/kit_cells_verilator.sv \
  "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  scripts/latency/latency_tb.sv > "$out/build.log" 2>&1 \
  || { echo "LATENCY FAIL: bench build, see $out/build.log"; exit 1; }

# RUN
"$out/obj/latency_tb" +latency_max=$latency_max +min_pairs=$min_pairs +carriers=$carriers +seed=$seed +trace=$trace \
  > "$out/latency.log" 2>&1 || true
grep -E "^(stream|vd|all streams|FIGURE|streams with|full-seg|pair of|only|largest|watchdog|ch[0-3]|LATENCY)" "$out/latency.log" || true
verdict=$(grep -E '^LATENCY (PASS|FAIL)$' "$out/latency.log" | tail -n 1 || true)
[ "$verdict" = "LATENCY PASS" ] && exit 0
echo "LATENCY FAIL: see $out/latency.log"
exit 1
