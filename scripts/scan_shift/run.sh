#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [ldm_channel | passaic_ldm | block] [--broken]"
  exit 2
}

level=ldm_channel
broken=0
for argument in "$@"; do
  case $argument in
    ldm_channel | passaic_ldm | block) level=$argument ;;
    --broken) broken=1 ;;
    *) usage ;;
  esac
done

run=${RUN:-base}
out=${OUT:-build/scan/$level$([ $broken = 1 ] && echo _broken || true)}
seed=${SEED:-1}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

# EXPECTED DEPTHS
# The shift depth of a chain is its count of rising-edge registers. A falling-edge register shifts as a
# shadow of the register before it and a lockup latch adds no depth.
depths() {
  awk '$2 == "rise" { depth[$1]++ } $2 == "fall" || $2 == "lockup" { depth[$1] += 0 }
       END { for (chain in depth) print chain, depth[chain] }' "$1"
}

if [ $level = block ]; then
  # Chains 0 to 15 are the partition's four, chain 4c + k being chain k of u_chanC, and chains 16 and 17 the
  # top's own.
  top_netlist=${TOP_NETLIST:-build/flow/passaic_ldm/$run/results/ihp-sg13g2/passaic_ldm/base/6_final.v}
  channel_netlist=${CHANNEL_NETLIST:-build/flow/ldm_channel/$run/results/ihp-sg13g2/ldm_channel/base/6_final.v}
  top_chains=${TOP_CHAINS:-build/flow/passaic_ldm/$run/reports/ihp-sg13g2/passaic_ldm/base/scan_chains.txt}
  channel_chains=${CHANNEL_CHAINS:-build/flow/ldm_channel/$run/reports/ihp-sg13g2/ldm_channel/base/scan_chains.txt}
  for file in "$top_netlist" "$channel_netlist" "$top_chains" "$channel_chains"; do
    [ -s "$file" ] || fail "$file is missing"
  done
  [ "$(depths "$channel_chains" | cut -d' ' -f1 | sort -n | xargs)" = "0 1 2 3" ] \
    || fail "$channel_chains does not hold exactly chains 0 to 3"
  [ "$(depths "$top_chains" | cut -d' ' -f1 | sort -n | xargs)" = "16 17" ] \
    || fail "$top_chains does not hold exactly chains 16 and 17"
  { depths "$channel_chains" | awk '{ for (c = 0; c < 4; c++) print 4 * c + $1, $2 }'
    depths "$top_chains"; } | LC_ALL=C sort > "$out/expected.txt"
else
  results=build/flow/$level/$run/results/ihp-sg13g2/$level/base
  reports=build/flow/$level/$run/reports/ihp-sg13g2/$level/base
  odb=${ODB:-$results/3_place.odb}
  chain_report=${SCAN_CHAINS:-$reports/scan_chains.txt}
  [ -s "$odb" ] || fail "placed database $odb is missing"
  [ -s "$chain_report" ] || fail "chain report $chain_report is missing"
  depths "$chain_report" | LC_ALL=C sort > "$out/expected.txt"
fi
[ -s "$out/expected.txt" ] || fail "no chain in the chain reports"
first_chain=$(sort -n "$out/expected.txt" | head -n 1 | cut -d' ' -f1)
chains=$(wc -l < "$out/expected.txt")
last_chain=$(sort -n "$out/expected.txt" | tail -n 1 | cut -d' ' -f1)
[ $((last_chain - first_chain + 1)) = "$chains" ] || fail "the chains are not numbered in one run"
longest=$(sort -k2 -n "$out/expected.txt" | tail -n 1 | cut -d' ' -f2)
cycles=$((longest + 256))

# BROKEN NETLIST
# --broken takes one register out of the middle of the second chain in the netlist's copy, which must then
# be one bit short. In the block this is chain 1 of the partition, so chains 1, 5, 9 and 13.
if [ $level != block ]; then
  cut=
  if [ $broken = 1 ]; then
    cut=$(awk -v chain=$((first_chain + 1)) '$1 == chain { name[n] = $3; edge[n++] = $2 }
          END { for (i = int(n / 2); i < n - 1; i++) if (edge[i] == "rise" && edge[i + 1] == "rise") {
                  print name[i], name[i + 1]; exit } }' "$chain_report")
    [ -n "$cut" ] || fail "no register to cut in chain $((first_chain + 1))"
  fi

  SCAN_ODB=$odb SCAN_NETLIST=$out/$level.v SCAN_BLACKBOXES=$out/blackboxes.v SCAN_CUT=$cut \
    openroad -no_init -no_splash -exit scripts/scan_shift/netlist.tcl > "$out/netlist.log" 2>&1 \
    || fail "netlist from $odb, see $out/netlist.log"
  [ -s "$out/$level.v" ] || fail "netlist $out/$level.v is missing"
  grep -qw "module $level" "$out/$level.v" || fail "no module $level in $out/$level.v"
  netlists=$out/$level.v
  macros=$out/blackboxes.v
else
  grep -qw "module passaic_ldm" "$top_netlist" || fail "no module passaic_ldm in $top_netlist"
  grep -qw "module ldm_channel" "$channel_netlist" || fail "no module ldm_channel in $channel_netlist"
  [ "$(grep -c '^ *ldm_channel u_chan[0-3] ' "$top_netlist")" = 4 ] || fail "$top_netlist does not hold u_chan0 to u_chan3"

  # Every scan flop of each netlist with its Q and SCD nets. The chain reports must name them all.
  for part in top channel; do
    netlist_file=${part}_netlist
    chain_file=${part}_chains
    awk '/^ *sg13g2_sdf[a-z0-9_]* / { inside = 1; name = $2; sub(/^\\/, "", name); q = ""; scd = "" }
         inside && match($0, /\.Q\([^)]*\)/) { q = substr($0, RSTART + 3, RLENGTH - 4) }
         inside && match($0, /\.SCD\([^)]*\)/) { scd = substr($0, RSTART + 5, RLENGTH - 6) }
         inside && /\);/ { inside = 0; print name "\t" q "\t" scd }' "${!netlist_file}" > "$out/${part}_flops.tsv"
    [ -s "$out/${part}_flops.tsv" ] || fail "no scan flop in ${!netlist_file}"
    awk '$2 == "rise" || $2 == "fall" { name = $3; gsub(/\\/, "", name); print name }' "${!chain_file}" \
      | LC_ALL=C sort > "$out/${part}_listed.txt"
    cut -f1 "$out/${part}_flops.tsv" | LC_ALL=C sort > "$out/${part}_found.txt"
    LC_ALL=C comm -3 "$out/${part}_listed.txt" "$out/${part}_found.txt" > "$out/${part}_unmatched.txt"
    [ -s "$out/${part}_unmatched.txt" ] && fail "$(wc -l < "$out/${part}_unmatched.txt") flops differ between \
${!chain_file} and ${!netlist_file}, see $out/${part}_unmatched.txt"
    echo "$part: $(wc -l < "$out/${part}_found.txt") scan flops, all on the chains of ${!chain_file}"
  done

  netlists="$top_netlist $channel_netlist"
  if [ $broken = 1 ]; then
    # The register after the cut one must take its SCD straight from the cut one's Q.
    cut=$(awk -F'\t' 'FNR == NR { q[$1] = $2; scd[$1] = $3; next }
          $1 == 1 && ($2 == "rise" || $2 == "fall") { name[n] = $3; gsub(/\\/, "", name[n]); edge[n++] = $2 }
          END { for (i = int(n / 2); i < n - 1; i++)
                  if (edge[i] == "rise" && edge[i + 1] == "rise" && scd[name[i + 1]] == q[name[i]]) {
                    print name[i] "\t" name[i + 1] "\t" scd[name[i]]; exit } }' \
          "$out/channel_flops.tsv" FS=' ' "$channel_chains")
    [ -n "$cut" ] || fail "no register to cut in chain 1 of $channel_chains"
    IFS=$'\t' read -r skipped next feed <<< "$cut"
    awk -v next_name="$next" -v feed="$feed" '
      /^ *sg13g2_sdf[a-z0-9_]* / { name = $2; sub(/^\\/, "", name); inside = name == next_name }
      inside && sub(/\.SCD\([^)]*\)/, ".SCD(" feed ")") { done = 1 }
      inside && /\);/ { inside = 0 }
      { print }
      END { exit !done }' "$channel_netlist" > "$out/broken_ldm_channel.v" || fail "could not cut $skipped out of chain 1"
    echo "Scan shift: $skipped cut out of chain 1 of the partition"
    netlists="$top_netlist $out/broken_ldm_channel.v"
  fi
  macros="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
fi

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
models="$out/cells.v scripts/scan_shift/clock_gates.v $macros"
used=$(grep -ho '^ *[A-Za-z][A-Za-z0-9_]* ' $netlists | sort -u | grep -vxE ' *(module|input|output|inout|wire|assign|ldm_channel) ')
for cell in $used; do
  [ $level != block ] && grep -q "^module $cell " "$out/blackboxes.v" && continue
  awk -v cell="$cell" '$1 == "module" && (index($2, cell "(") == 1 || $2 == cell) { inside = 1; known = 1 }
                       inside && /^ *output/ { outputs = 1 }
                       inside && /assign|always|SRAM_1P_behavioral/ { modelled = 1 }
                       inside && /^endmodule/ { inside = 0 }
                       END { exit !(known && (modelled || !outputs)) }' "$out/cells.v" scripts/scan_shift/clock_gates.v $macros \
    || fail "cell $cell has no model"
done

# BENCH
if [ $level = ldm_channel ]; then
  defines="+define+PARTITION +define+SCAN_WIDTH=4"
else
  defines="+define+SCAN_WIDTH=18 +define+FUNCTIONAL"
fi
verilator --binary --timing -j "${THREADS:-2}" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT $defines \
  --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_tb \
  $models $netlists scripts/scan_shift/scan_shift_tb.sv > "$out/build.log" 2>&1 \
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
done < <(sort -n "$out/depths.txt")
[ $misses = 0 ] || fail "$misses of $chains chains off their depth"
echo "SCAN_SHIFT PASS"
