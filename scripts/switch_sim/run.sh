#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: $0 [--block [--no-fall]]"
  exit 2
}

mode=clock
no_fall=0
for argument in "$@"; do
  case $argument in
    --block) mode=block ;;
    --no-fall) no_fall=1 ;;
    *) usage ;;
  esac
done
[ $no_fall = 0 ] || [ $mode = block ] || usage

run=${RUN:-base}
out=${OUT:-build/switch_sim$([ $mode = block ] && echo _block || true)$([ $no_fall = 1 ] && echo _no_fall || true)}
switches=${SWITCHES:-200}
seed=${SEED:-1}
mux_rtl=${MUX_RTL:-rtl/ldm_clk_mux.sv}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
lib_dir=$kit/sg13g2_stdcell/lib
slow_lib=$lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
typ_lib=$lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog

rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "SWITCH_SIM FAIL: $*"
  exit 1
}

# CLOCK LOGIC NETLIST
# A given NETLIST must define ldm_clk_mux and ldm_clk_seq. Without one, both
# are synthesized here from the RTL, with MUX_RTL in place of the mux if set.
if [ $mode = clock ]; then
  rtl="rtl/ldm_sync.sv rtl/ldm_rst_sync.sv rtl/ldm_clk_gate_clr.sv rtl/ldm_clk_or2.sv rtl/ldm_clk_mux2.sv rtl/ldm_clk_inv.sv $mux_rtl rtl/ldm_clk_seq.sv"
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
  models=
  defines=
fi

# BLOCK NETLIST
# The top's final netlist with the partition's for the four u_chanN. Each mux output is read at the X pin of
# its test mux cell.
if [ $mode = block ]; then
  top_netlist=${TOP_NETLIST:-build/flow/passaic_ldm/$run/results/ihp-sg13g2/passaic_ldm/base/6_final.v}
  channel_netlist=${CHANNEL_NETLIST:-build/flow/ldm_channel/$run/results/ihp-sg13g2/ldm_channel/base/6_final.v}
  for file in "$top_netlist" "$channel_netlist"; do
    [ -s "$file" ] || fail "netlist $file is missing"
    grep -qF ' \u_clk_mux.u_test_mux.u_mux2 ' "$file" || fail "no mux output cell u_clk_mux.u_test_mux.u_mux2 in $file"
  done
  grep -qw "module passaic_ldm" "$top_netlist" || fail "no module passaic_ldm in $top_netlist"
  grep -qw "module ldm_channel" "$channel_netlist" || fail "no module ldm_channel in $channel_netlist"
  [ "$(grep -c '^ *ldm_channel u_chan[0-3] ' "$top_netlist")" = 4 ] || fail "$top_netlist does not hold u_chan0 to u_chan3"
  netlists="$top_netlist $channel_netlist"

  # The bad input: in copies of both netlists, the gate state flops of every mux pass their D straight to Q,
  # so each side learns that the other gate is closed before its last high phase has ended. Layouts up to
  # run r15 have them as negative-edge flops.
  if [ $no_fall = 1 ]; then
    netlists=
    for file in "$top_netlist" "$channel_netlist"; do
      copy=$out/no_fall_$(grep -ow -m1 'module [a-z_]*' "$file" | cut -d' ' -f2).v
      sed -E 's/^( *)sg13g2_sdfrbpq_[0-9]+( \\u_clk_mux\.(sys|smp)_open\$_DFF_[PN]N0_ )/\1ldm_fault_open_bypass\2/' "$file" > "$copy"
      [ "$(grep -c '^ *ldm_fault_open_bypass ' "$copy")" = 2 ] || fail "no gate state flops of u_clk_mux found in $file"
      netlists="$netlists $copy"
    done
  fi

  # Clock gates have a statetable in Liberty, so their models are our own. The banks take the kit's model.
  models="scripts/scan_shift/clock_gates.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  [ $no_fall = 1 ] && models="$models scripts/switch_sim/fault_open_bypass.v"
  defines="+define+BLOCK +define+FUNCTIONAL"
fi

# CELL MODELS
# Every cell with an output that the netlist uses must have a function in
# Liberty or a model of our own, since a cell without one comes out as an
# empty module.
yosys -q -p "read_liberty -ignore_miss_func $typ_lib; write_verilog -noattr $out/cells.v" \
  || fail "cell models from $typ_lib"
used=$(grep -ho '^\s*sg13g2_[a-z0-9_]*' $netlists | sort -u)
for cell in $used; do
  awk -v cell="$cell" '$1 == "module" && (index($2, cell "(") == 1 || $2 == cell) { inside = 1; known = 1 }
                       inside && /^ *output/ { outputs = 1 }
                       inside && /assign|always/ { modelled = 1 }
                       inside && /^endmodule/ { inside = 0 }
                       END { exit !(known && (modelled || !outputs)) }' "$out/cells.v" $models \
    || fail "cell $cell has no model"
done

# BENCH
threads=${THREADS:-2}
verilator --binary --timing -j "$threads" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  $defines --top-module switch_tb -Mdir "$out/obj" -o switch_tb \
  "$out/cells.v" $models $netlists scripts/switch_sim/switch_tb.sv > "$out/build.log" 2>&1 \
  || fail "bench build, see $out/build.log"
"$out/obj/switch_tb" +switches="$switches" +verilator+seed+"$seed" +verilator+rand+reset+2 \
  > "$out/switch_sim.log" 2>&1 || true
grep '^SWITCH_SIM' "$out/switch_sim.log" || true
tail -n 20 "$out/switch_sim.log" | grep -qx 'SWITCH_SIM PASS' || fail "see $out/switch_sim.log"
