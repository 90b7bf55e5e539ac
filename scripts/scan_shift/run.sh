#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [ldm_channel | passaic_ldm] [--broken]"
  exit 2
}

level=ldm_channel
broken=0
for argument in "$@"; do
  case $argument in
    ldm_channel | passaic_ldm) level=$argument ;;
    --broken) broken=1 ;;
    *) usage ;;
  esac
done

results=build/flow/$level/base/results/ihp-sg13g2/$level/base
reports=build/flow/$level/base/reports/ihp-sg13g2/$level/base
odb=${ODB:-$results/3_place.odb}
chain_report=${SCAN_CHAINS:-$reports/scan_chains.txt}
out=${OUT:-build/scan/$level$([ $broken = 1 ] && echo _broken || true)}
seed=${SEED:-1}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

# EXPECTED DEPTHS
# The shift depth of a chain is its count of rising-edge registers. A falling-edge register shifts as a
# shadow of the register before it and a lockup latch adds no depth.
[ -s "$odb" ] || fail "placed database $odb is missing"
[ -s "$chain_report" ] || fail "chain report $chain_report is missing"
awk '$2 == "rise" { depth[$1]++ } $2 == "fall" || $2 == "lockup" { depth[$1] += 0 }
     END { for (chain in depth) print chain, depth[chain] }' "$chain_report" | LC_ALL=C sort > "$out/expected.txt"
[ -s "$out/expected.txt" ] || fail "no chain in $chain_report"
first_chain=$(sort -n "$out/expected.txt" | head -n 1 | cut -d' ' -f1)
chains=$(wc -l < "$out/expected.txt")
last_chain=$(sort -n "$out/expected.txt" | tail -n 1 | cut -d' ' -f1)
[ $((last_chain - first_chain + 1)) = "$chains" ] || fail "chains in $chain_report are not numbered in one run"
longest=$(sort -k2 -n "$out/expected.txt" | tail -n 1 | cut -d' ' -f2)
cycles=$((longest + 256))

# BROKEN NETLIST
# --broken takes one register out of the middle of the second chain in the netlist's copy, which must then
# be one bit short.
cut=
if [ $broken = 1 ]; then
  cut=$(awk -v chain=$((first_chain + 1)) '$1 == chain { name[n] = $3; edge[n++] = $2 }
        END { for (i = int(n / 2); i < n - 1; i++) if (edge[i] == "rise" && edge[i + 1] == "rise") {
                print name[i], name[i + 1]; exit } }' "$chain_report")
  [ -n "$cut" ] || fail "no register to cut in chain $((first_chain + 1))"
fi

# NETLIST
SCAN_ODB=$odb SCAN_NETLIST=$out/$level.v SCAN_BLACKBOXES=$out/blackboxes.v SCAN_CUT=$cut \
  openroad -no_init -no_splash -exit scripts/scan_shift/netlist.tcl > "$out/netlist.log" 2>&1 \
  || fail "netlist from $odb, see $out/netlist.log"
[ -s "$out/$level.v" ] || fail "netlist $out/$level.v is missing"
grep -qw "module $level" "$out/$level.v" || fail "no module $level in $out/$level.v"

# CELL MODELS
# Yosys writes a model of every cell with a function in Liberty. Q of every flop gets 1 ps of delay, so that
# a register behind a deeper branch of a clock tree never samples its neighbour's new Q in the same time step.
# The placed netlists have no tree yet and also pass without the delay. The clock gates have a statetable in
# Liberty, so their models are our own.
yosys -q -p "read_liberty -ignore_miss_func $lib; write_verilog -noattr $out/cells_raw.v" \
  || fail "cell models from $lib"
awk '$1 == "module" { flop = 0 }
     /always @\(posedge CLK/ { flop = 1 }
     flop && /^ *assign Q(_N)? = / { sub(/assign /, "assign #1 ") }
     { print }' "$out/cells_raw.v" > "$out/cells.v"
grep -q 'assign #1 Q = ' "$out/cells.v" || fail "no flop model took the delay"
models="$out/cells.v scripts/scan_shift/clock_gates.v $out/blackboxes.v"
used=$(grep -ho '^ *[A-Za-z][A-Za-z0-9_]* ' "$out/$level.v" | sort -u | grep -vxE ' *(module|input|output|inout|wire|assign) ')
for cell in $used; do
  grep -q "^module $cell " "$out/blackboxes.v" && continue
  awk -v cell="$cell" '$1 == "module" && (index($2, cell "(") == 1 || $2 == cell) { inside = 1; known = 1 }
                       inside && /^ *output/ { outputs = 1 }
                       inside && /assign|always/ { modelled = 1 }
                       inside && /^endmodule/ { inside = 0 }
                       END { exit !(known && (modelled || !outputs)) }' "$out/cells.v" scripts/scan_shift/clock_gates.v \
    || fail "cell $cell has no model"
done

# BENCH
if [ $level = ldm_channel ]; then
  defines="+define+PARTITION +define+SCAN_WIDTH=4"
else
  defines="+define+SCAN_WIDTH=18"
fi
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT $defines \
  --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_tb \
  $models "$out/$level.v" scripts/scan_shift/scan_shift_tb.sv > "$out/build.log" 2>&1 \
  || fail "bench build, see $out/build.log"
"$out/obj/scan_shift_tb" +first_chain=$first_chain +chains=$chains +cycles=$cycles +seed=$seed \
  +verilator+seed+"$seed" +verilator+rand+reset+2 > "$out/scan_shift.log" 2>&1 \
  || fail "bench run, see $out/scan_shift.log"
grep -qx 'SCAN_BENCH DONE' "$out/scan_shift.log" || fail "bench errors, see $out/scan_shift.log"

# DEPTHS
grep '^SCAN_DEPTH ' "$out/scan_shift.log" | cut -d' ' -f2- | LC_ALL=C sort > "$out/measured.txt"
LC_ALL=C join -a 1 -e none -o 0,1.2,2.2 "$out/expected.txt" "$out/measured.txt" > "$out/depths.txt"
printf '%-6s %9s %9s\n' chain expected measured
misses=0
while read -r chain expected measured; do
  verdict=ok
  if [ "$measured" != "$expected" ]; then
    verdict=MISS
    misses=$((misses + 1))
  fi
  printf '%-6s %9s %9s  %s\n' "$chain" "$expected" "$measured" "$verdict"
done < "$out/depths.txt"
[ $misses = 0 ] || fail "$misses of $chains chains off their depth"
echo "SCAN_SHIFT PASS"
