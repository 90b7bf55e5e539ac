#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
check_name=FLAT_TIMING
source scripts/flat_timing/sessions.sh

usage() {
  echo "usage: $0 [--dev DIR]"
  exit 2
}

dev_dir=
while [ $# -gt 0 ]; do
  case $1 in
    --dev) dev_dir=${2:-}; [ -n "$dev_dir" ] || usage; shift 2 ;;
    *) usage ;;
  esac
done

out=${OUT:-build/flat_timing}
modes=${FLAT_MODES:-full partial shift}

rm -rf "$out"
mkdir -p "$out"
export FLAT_ROOT=$out
flat_inputs "$dev_dir"
if [ -n "${FLAT_EXTRA:-}" ]; then
  [ -s "$FLAT_EXTRA" ] || fail "$FLAT_EXTRA is missing"
  export FLAT_EXTRA
fi

# SESSIONS
flat_sessions scripts/flat_timing/timing.tcl $modes || true

# RESULTS
results='^SLACK (setup|hold) -?[0-9.]+ -?[0-9.]+$|^CROSSING_POINTS u_chan[0-3] [0-9]+$'
results="$results|^CROSSING (setup|hold) -?[0-9.]+ u_chan[0-3] [^ ]+ [^ ]+\$|^FLAT_SESSION DONE\$"
misses=0
summary=$out/summary.txt
{
  printf '%-8s %-6s %10s %10s %10s %10s %14s %14s\n' mode corner setup_wns setup_tns hold_wns hold_tns \
    cross_setup cross_hold
} > "$summary"
for mode in $modes; do
  for corner in slow fast; do
    session=$out/${mode}_$corner
    log=$session/session.log
    [ "$(cat "$session/status" 2>/dev/null)" = 0 ] || fail "$mode $corner: session stopped, see $log"
    flat_log_check "$log" "$results" || fail "$mode $corner: unexpected lines or no end in $log"
    setup=$(awk '$1 == "SLACK" && $2 == "setup" { print $3, $4 }' "$log")
    hold=$(awk '$1 == "SLACK" && $2 == "hold" { print $3, $4 }' "$log")
    cross_setup=$(awk '$1 == "CROSSING" && $2 == "setup" { print $3; exit }' "$log")
    cross_hold=$(awk '$1 == "CROSSING" && $2 == "hold" { print $3; exit }' "$log")
    [ -n "$setup" ] && [ -n "$hold" ] || fail "$mode $corner: no slack lines in $log"
    [ -n "$cross_setup" ] && [ -n "$cross_hold" ] || fail "$mode $corner: no crossing paths in $log"
    [ "$(grep -c '^CROSSING_POINTS ' "$log")" = 4 ] || fail "$mode $corner: crossing points of fewer than four partitions"
    printf '%-8s %-6s %10s %10s %10s %10s %14s %14s\n' "$mode" "$corner" $setup $hold "$cross_setup" "$cross_hold" \
      >> "$summary"
    for slack in ${setup%% *} ${hold%% *}; do
      awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }' && misses=$((misses + 1))
    done
  done
done

# WORST CROSSING PATHS
{
  echo
  printf '%-8s %-6s %-5s %8s %-7s %s\n' mode corner check slack side 'start -> end'
  for mode in $modes; do
    for corner in slow fast; do
      awk -v mode="$mode" -v corner="$corner" '$1 == "CROSSING" {
        printf "%-8s %-6s %-5s %8s %-7s %s -> %s\n", mode, corner, $2, $3, $4, $5, $6 }' "$out/${mode}_$corner/session.log"
    done
  done
} >> "$summary"

cat "$summary"
[ -n "$dev_dir" ] && echo "Development inputs from $dev_dir$([ -z "$FLAT_TOP_SPEF" ] && echo ', no parasitics')"
[ $misses = 0 ] || fail "$misses negative slacks (setup or hold WNS) over modes and corners"
echo "FLAT_TIMING PASS"
