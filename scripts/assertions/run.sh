#!/usr/bin/env bash
# Usage: scripts/assertions/run.sh [--broken-copy | --broken-hold]
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/assertions}
broken=
for argument in "$@"; do
  case "$argument" in
    --broken-copy) broken=copy ;;
    --broken-hold) broken=hold ;;
    *) echo "ASSERTIONS FAIL: unknown option $argument"; exit 1 ;;
  esac
done
work=$out/${broken:+broken_}${broken:-rtl}
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$work"
mkdir -p "$work"

# DESIGN
rtl_dir=rtl
if [ "$broken" = copy ]; then
  # Test bug: outside flush each layer's word select points at lane 1, never at lane 0 as a copy needs.
  rtl_dir=$work/rtl
  cp -r rtl "$rtl_dir"
  sed -i 's/^\(      word_lane\[layer\] <= flush_next ? push_first : \)complete_first;$/\13'"'"'d1;/' \
    "$rtl_dir/ldm_scheduler.sv"
  cmp -s rtl/ldm_scheduler.sv "$rtl_dir/ldm_scheduler.sv" && { echo "ASSERTIONS FAIL: could not change the word select"; exit 1; }
fi
if [ "$broken" = hold ]; then
  # Test bug: the sorter raises flush without waiting for the demapper to empty, so dm_layer can still move.
  rtl_dir=$work/rtl
  cp -r rtl "$rtl_dir"
  sed -i 's/^\(  assign flush_next = ~swapping & (flushing | \)(hold & pipe_empty));$/\1hold);/' "$rtl_dir/ldm_sorter.sv"
  cmp -s rtl/ldm_sorter.sv "$rtl_dir/ldm_sorter.sv" && { echo "ASSERTIONS FAIL: could not change the flush"; exit 1; }
fi

# BUILD
# Verilator checks assertions unless told not to, so sign-off's bench build checks them as well. This build
# names --assert, and the bad inputs show that each assertion can fire.
sources="$rtl_dir/ldm_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/ldm_pkg.sv$' | tr '\n' ' ')"
verilator --binary --timing --assert -O1 -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module ldm_tb -Mdir "$work/obj" -o bench \
  $sources tb/kit_cells_verilator.sv \
  "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/ldm_tb.sv > "$work/build.log" 2>&1 \
  || { echo "ASSERTIONS FAIL: bench build, see $work/build.log"; exit 1; }
for assertion in copy_select layer_hold; do
  grep -q "$assertion" "$work/obj"/*.cpp || { echo "ASSERTIONS FAIL: the build holds no $assertion assertion"; exit 1; }
done

# RUNS
# The bench's own runs, each passing only with no failed assertion.
status=0
while read -r name plusargs; do
  log=$work/$name.log
  timeout 120 "$work/obj/bench" $plusargs +period_ns=8.695 > "$log" 2>&1
  failed=$(grep -c -i 'assertion failed\|%Error' "$log")
  grep -m 1 'copy_select\|layer_hold' "$log"
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | head -n 1)
  echo "$name: ${verdict:-no verdict}, $failed assertion errors"
  if [ "$failed" != 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL' "$log"; then
    status=1
  fi
  [ -n "$broken" ] && [ "$failed" != 0 ] && break
done <<'RUNS'
workload +case=workload
extreme +case=extreme
reconfig +case=reconfig
capture +case=capture
resets +case=resets +verilator+rand+reset+2 +verilator+seed+11 +seed=11
traffic +case=traffic +seed=3
skid +case=skid
swaps +case=swaps
RUNS
[ "$status" = 0 ] && echo "ASSERTIONS PASS" || echo "ASSERTIONS FAIL: see $work"
exit $status
