#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/clk/unit}
typ_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
rm -rf "$out"
mkdir -p "$out"

yosys -q -p "read_liberty -ignore_miss_func $typ_lib; write_verilog -noattr $out/cells.v"
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module ldm_clk_tb -Mdir "$out/obj" -o ldm_clk_tb \
  "$out/cells.v" rtl/ldm_sync.sv rtl/ldm_rst_sync.sv rtl/ldm_clk_gate_clr.sv rtl/ldm_clk_or2.sv \
  rtl/ldm_clk_mux2.sv rtl/ldm_clk_inv.sv rtl/ldm_clk_mux.sv rtl/ldm_clk_seq.sv tests/clk/ldm_clk_tb.sv > "$out/build.log" 2>&1 \
  || { echo "FAIL: bench build, see $out/build.log"; exit 1; }

failed=0
for test in both_ways sys_stopped_low sys_stopped_high reset_in_switch late_nbr; do
  for start in "+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2" \
               "+verilator+rand+reset+2 +verilator+seed+3" "+verilator+rand+reset+1"; do
    log="$out/$test.$(echo "$start" | tr -c 'a-z0-9\n' '_' | sed 's/_*verilator_//g').log"
    "$out/obj/ldm_clk_tb" +test=$test $start > "$log" 2>&1 || true
    if grep -qx "TEST $test PASS" "$log"; then
      echo "PASS $test ($start)"
    else
      echo "FAIL $test ($start), see $log"
      failed=1
    fi
  done
done
exit $failed
