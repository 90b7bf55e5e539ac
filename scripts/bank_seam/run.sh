#!/usr/bin/env bash
# Metal2 spacing across the seam between banks 0 and 1, by the kit's DRC deck on the partition's GDS with the
# banks' GDS merged. With --abut, bank 1 is first moved up against bank 0, which must fail.
#
#   SEAM_GDS=6_final.gds, or SEAM_ODB=... SEAM_LYT=klayout.lyt SEAM_GDS_FILES="..." to stream one first
#   SEAM_OUT=folder SRAM=cell [SEAM_THREADS=4] scripts/bank_seam/run.sh [--abut]
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
abut=0
[ "${1:-}" = --abut ] && abut=1
: "${SEAM_OUT:?}" "${SRAM:?}" "${PDK_ROOT:?}" "${PYTHON_EXE:?}"
mkdir -p "$SEAM_OUT"
out=$(cd "$SEAM_OUT" && pwd)

# STREAM
# The flow's KLayout technology finds the LEFs from the DEF's folder, so the DEF is written beside the database.
if [ -z "${SEAM_GDS:-}" ]; then
  : "${SEAM_ODB:?}" "${SEAM_LYT:?}" "${SEAM_GDS_FILES:?}"
  def=$(dirname "$SEAM_ODB")/seam_$(basename "$SEAM_ODB" .odb)_$abut.def
  SEAM_DEF=$def SEAM_ABUT=$abut openroad -exit -no_init -no_splash "$here/def.tcl" > "$out/def.log" 2>&1 \
    || { cat "$out/def.log"; echo "BANK_SEAM FAIL: the DEF was not written"; exit 1; }
  grep '^BANK_SEAM' "$out/def.log" || true
  SEAM_GDS=$out/ldm_channel.gds
  # The SRAM's LEF carries bit-cell abstracts that have no GDS of their own, as the platform lists them.
  GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
  klayout -zz -rd design_name=ldm_channel -rd in_def="$def" -rd in_files="$SEAM_GDS_FILES" -rd seal_file="" \
    -rd out_file="$SEAM_GDS" -rd tech_file="$SEAM_LYT" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" \
    > "$out/stream.log" 2>&1 || { tail -20 "$out/stream.log"; echo "BANK_SEAM FAIL: the GDS was not streamed"; exit 1; }
fi
[ -s "$SEAM_GDS" ] || { echo "BANK_SEAM FAIL: no GDS at $SEAM_GDS"; exit 1; }

# DRC
# The kit's Metal2 to Metal5 table alone, hierarchically. The runner exits 1 on any violation, which the count
# below then judges.
rm -rf "$out/drc"
"$PYTHON_EXE" "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py" --path="$SEAM_GDS" --topcell=ldm_channel \
  --table=metaln --run_mode=deep --mp="${SEAM_THREADS:-4}" --run_dir="$out/drc" > "$out/drc.log" 2>&1 \
  || grep -q 'Violations were detected' "$out/drc.log" \
  || { tail -20 "$out/drc.log"; echo "BANK_SEAM FAIL: the DRC run failed"; exit 1; }
report=$(ls "$out"/drc/*metaln*.lyrdb 2>/dev/null | head -1)
[ -n "$report" ] || { echo "BANK_SEAM FAIL: no report in $out/drc"; exit 1; }
"$PYTHON_EXE" "$here/count.py" "$SEAM_GDS" "$report" M2.b "$SRAM" | tee "$out/seam.txt"
