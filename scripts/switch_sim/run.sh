#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/switch_sim}
switches=${SWITCHES:-200}
seed=${SEED:-1}
mux_rtl=${MUX_RTL:-rtl/ldm_clk_mux.sv}
lib_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
slow_lib=$lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
typ_lib=$lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib

rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "SWITCH_SIM FAIL: $*"
  exit 1
}

# NETLIST
# A given NETLIST must define ldm_clk_mux and ldm_clk_seq. Without one, both
# are synthesized here from the RTL, with MUX_RTL in place of the mux if set.
rtl="rtl/ldm_sync.sv rtl/ldm_rst_sync.sv rtl/ldm_clk_gate_clr.sv rtl/ldm_clk_or2.sv rtl/ldm_clk_mux2.sv $mux_rtl rtl/ldm_clk_seq.sv"
if [ -n "${NETLIST:-}" ]; then
  netlists=$NETLIST
else
  netlists=
  for top in ldm_clk_mux ldm_clk_seq; do
    yosys -q -l "$out/synth_$top.log" -p "
      read_liberty -lib $slow_lib
      read_slang $rtl --top $top
      hierarchy -check -top $top
      synth -flatten -top $top
      dfflibmap -liberty $slow_lib
      abc -liberty $slow_lib
      opt_clean -purge
      hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
      stat -liberty $slow_lib
      write_verilog -noattr $out/$top.v" || fail "synthesis of $top, see $out/synth_$top.log"
    netlists="$netlists $out/$top.v"
  done
fi
for file in $netlists; do
  [ -s "$file" ] || fail "netlist $file is missing"
done
grep -qw "module ldm_clk_mux" $netlists || fail "no module ldm_clk_mux in $netlists"
grep -qw "module ldm_clk_seq" $netlists || fail "no module ldm_clk_seq in $netlists"

# CELL MODELS
# Every cell with an output that the netlist uses must have a function in
# Liberty, since a cell without one comes out as an empty module.
yosys -q -p "read_liberty -ignore_miss_func $typ_lib; write_verilog -noattr $out/cells.v" \
  || fail "cell models from $typ_lib"
used=$(grep -ho '^\s*sg13g2_[a-z0-9_]*' $netlists | sort -u)
for cell in $used; do
  awk -v cell="$cell" '$1 == "module" && index($2, cell "(") == 1 { inside = 1; known = 1 }
                       inside && /^ *output/ { outputs = 1 }
                       inside && /assign|always/ { modelled = 1 }
                       inside && /^endmodule/ { inside = 0 }
                       END { exit !(known && (modelled || !outputs)) }' "$out/cells.v" \
    || fail "cell $cell has no model from Liberty"
done

# BENCH
verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module switch_tb -Mdir "$out/obj" -o switch_tb \
  "$out/cells.v" $netlists scripts/switch_sim/switch_tb.sv > "$out/build.log" 2>&1 \
  || fail "bench build, see $out/build.log"
"$out/obj/switch_tb" +switches="$switches" +verilator+seed+"$seed" +verilator+rand+reset+2 \
  > "$out/switch_sim.log" 2>&1 || true
grep '^SWITCH_SIM' "$out/switch_sim.log" || true
tail -n 20 "$out/switch_sim.log" | grep -qx 'SWITCH_SIM PASS' || fail "see $out/switch_sim.log"
