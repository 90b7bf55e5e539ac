#!/bin/bash
# Usage: scripts/fourstate/fourstate.sh [NETLIST.v ... | --broken-reset]
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/fourstate
out=$(readlink -m "${FOURSTATE_OUT:-$root/build/fourstate}")
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

mode=rtl
netlist=()
case "${1:-}" in
  "") ;;
  --broken-reset) mode=broken ;;
  -*) fail "unknown option $1" ;;
  *)
    mode=netlist
    for file in "$@"; do
      [ -f "$file" ] || fail "netlist $file not found"
      netlist+=("$(readlink -f "$file")")
    done
    ;;
esac

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
mkdir -p "$out"
cd "$root"

# DESIGN
if [ "$mode" = netlist ]; then
  design=("${netlist[@]}")
else
  command -v yosys > /dev/null || fail "yosys not found"
  source_dir=$root/rtl
  if [ "$mode" = broken ]; then
    # Deliberate test bug: the reset synchronizer loses its reset, so no
    # register behind it is ever cleared. The check must fail on this copy.
    source_dir=$out/rtl_broken
    rm -rf "$source_dir"
    cp -r "$root/rtl" "$source_dir"
    sed -i -e 's/always_ff @(posedge clk or negedge rst_n)/always_ff @(posedge clk)/' \
           -e 's/if (!rst_n) begin/if (1'"'"'b0) begin/' "$source_dir/ldm_rst_sync.sv"
    cmp -s "$root/rtl/ldm_rst_sync.sv" "$source_dir/ldm_rst_sync.sv" && fail "could not remove the reset in the copy"
  fi
  # Icarus cannot read the RTL's SystemVerilog, so the elaborated RTL is
  # written back as plain Verilog, with the kit cells and macro kept as instances.
  sources="$source_dir/ldm_pkg.sv $(ls "$source_dir"/*.sv | grep -v '/ldm_pkg.sv$' | tr '\n' ' ')"
  design=("$out/passaic_ldm_$mode.v")
  yosys -q -l "$out/yosys_$mode.log" -p "read_slang --top passaic_ldm $here/kit_blackboxes.v $sources; \
    hierarchy -top passaic_ldm; proc; bmuxmap; demuxmap; bwmuxmap; opt_clean; write_verilog -noattr ${design[0]}" > /dev/null \
    || fail "yosys could not elaborate the RTL (see $out/yosys_$mode.log)"
fi

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate_$mode.vvp" \
  "$here/fourstate_tb.v" "${design[@]}" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/iverilog_$mode.log" 2>&1 || fail "iverilog could not build the simulation (see $out/iverilog_$mode.log)"
timeout 900 vvp -n "$out/fourstate_$mode.vvp" > "$out/fourstate_$mode.log" 2>&1 || fail "$mode: vvp stopped with an error or timed out (see $out/fourstate_$mode.log)"
grep "^FOURSTATE\|^carriers" "$out/fourstate_$mode.log"
grep -q "^FOURSTATE PASS" "$out/fourstate_$mode.log" || fail "$mode: see $out/fourstate_$mode.log"
