#!/usr/bin/env bash
# Usage: scripts/stall78/run.sh [--cases FOLDER]
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

out=${OUT:-build/stall78}
cases=
case "${1:-}" in
  "") ;;
  --cases) cases=${2:-}; [ -n "$cases" ] || { echo "STALL-78 FAIL: --cases needs a folder"; exit 1; } ;;
  *) echo "STALL-78 FAIL: unknown option $1"; exit 1 ;;
esac
mkdir -p "$out/logs"
rm -f "$out"/logs/*.log "$out/results.txt"

# CASES
if [ -z "$cases" ]; then
  cases=$out/cases
  rm -rf "$cases"
  python3 scripts/stall78/cases.py --out "$cases" > "$out/cases.log" 2>&1 \
    || { echo "STALL-78 FAIL: case generation, see $out/cases.log"; exit 1; }
fi
[ -s "$cases/runs.txt" ] || { echo "STALL-78 FAIL: no run list in $cases"; exit 1; }
cases=$(cd "$cases" && pwd)

# BUILD
depths="12 4"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources="rtl/ldm_pkg.sv $(ls rtl/*.sv | grep -v '/ldm_pkg.sv$' | tr '\n' ' ')"
for depth in $depths; do
  mkdir -p "$out/skid$depth"
  verilator --binary --timing --assert -O1 -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-UNOPTFLAT -Wno-ZERODLY -DFUNCTIONAL -DLDM_SKID_DEPTH=$depth --x-initial unique --x-assign unique \
    --top-module ldm_tb -Mdir "$out/skid$depth/obj" -o bench \
    $sources tb/kit_cells_verilator.sv \
    "$sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/ldm_tb.sv > "$out/skid$depth/build.log" 2>&1 \
    || { echo "STALL-78 FAIL: bench build at skid depth $depth, see $out/skid$depth/build.log"; exit 1; }
done

# RUNS
# Each case runs at both depths side by side. The bench reads tests/cases below its working folder.
symbol_carriers=4992
status=0
for name in $(cut -d ' ' -f 1 "$cases/runs.txt" | uniq); do
  pids=()
  for depth in $depths; do
    (cd "$cases" && timeout 300 "$root/$out/skid$depth/obj/bench" +case=$name +period_ns=8.695) \
      > "$out/logs/${name}_skid$depth.log" 2>&1 &
    pids+=($!)
  done
  index=0
  for depth in $depths; do
    wait "${pids[$index]}"
    code=$?
    index=$((index + 1))
    log=$out/logs/${name}_skid$depth.log
    reason=
    if [ "$code" = 124 ]; then
      reason="timed out"
    elif [ "$code" != 0 ]; then
      reason="exit code $code"
    elif grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log" || ! grep -q '^BENCH PASS$' "$log"; then
      reason="no BENCH PASS"
    fi
    if [ -n "$reason" ]; then
      echo "STALL-78 FAIL: $name at skid depth $depth, $reason, see $log"
      status=1
      continue
    fi

    # The measured symbol's cycles from its first carrier taken to its last, less its carriers, are the
    # cycles in which chC_in_ready was low.
    while read -r run channel label; do
      [ "$run" = "$name" ] || continue
      cycles=$(sed -n "s/^ch$channel: middle symbol entered in \([0-9]\+\) cycles$/\1/p" "$log")
      if [ -z "$cycles" ] || [ "$cycles" -lt "$symbol_carriers" ]; then
        echo "STALL-78 FAIL: $name at skid depth $depth, no symbol figure for channel $channel, see $log"
        status=1
        continue
      fi
      printf '%s\t%s\t%s\n' "$depth" "$((cycles - symbol_carriers))" "$label" >> "$out/results.txt"
    done < "$cases/runs.txt"
  done
done

# SETS
touch "$out/results.txt"
while read -r run channel label; do
  line=$(printf '%-22s' "$label")
  for depth in $depths; do
    figure=$(awk -F '\t' -v depth="$depth" -v label="$label" '$1 == depth && $3 == label { print $2 }' "$out/results.txt")
    line="$line  skid $depth: $(printf '%4s' "${figure:-FAIL}")"
  done
  echo "$line"
done < "$cases/runs.txt"

# SUMMARY
for depth in $depths; do
  awk -F '\t' -v depth="$depth" '
    $1 != depth { next }
    { cycles = $2; label = $3 }
    label == "A 0, B 1-12" { two = cycles }
    label == "A 0, B 1-6, C 7-12" { three = cycles }
    { count++; stalled += cycles > 0 }
    count == 1 || cycles < low { low = cycles; low_label = label }
    count == 1 || cycles > high { high = cycles; high_label = label; worst = 0 }
    cycles == high { worst++ }
    END {
      printf "skid %s: A 0, B 1-12 %s cycles; A 0, B 1-6, C 7-12 %s cycles; %d splits measured, %d stall, " \
        "%d (%s) to %d cycles, the most on %d splits (first %s)\n",
        depth, two, three, count, stalled, low, low_label, high, worst, high_label
    }' "$out/results.txt"
done
measured=$(grep -c . "$out/results.txt")
expected=$(( $(grep -c . "$cases/runs.txt") * $(echo $depths | wc -w) ))
if [ "$measured" != "$expected" ]; then
  echo "STALL-78 FAIL: $measured of $expected set figures measured"
  exit 1
fi
exit $status
