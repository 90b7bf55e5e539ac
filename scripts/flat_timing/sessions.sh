fail() {
  echo "$check_name FAIL: $*"
  exit 1
}

# INPUTS
# The final netlist and extraction of each level, in flow variant VARIANT (base unless given). With --dev DIR
# the netlists (and, if both are there, the parasitics) come from DIR instead, for runs before the final layout
# exists.
flat_inputs() {
  local dev_dir=$1
  local run=${RUN:-base}
  local variant=${VARIANT:-base}
  export FLAT_KIT_LIB=$FLOW_HOME/platforms/ihp-sg13g2/lib
  export FLAT_SRAM_LIB=build/flow/kit
  if [ -z "$dev_dir" ]; then
    local partition=build/flow/ldm_channel/$run/results/ihp-sg13g2/ldm_channel/$variant
    local top=build/flow/passaic_ldm/$run/results/ihp-sg13g2/passaic_ldm/$variant
    export FLAT_PARTITION_NETLIST=$partition/6_final.v
    export FLAT_TOP_NETLIST=$top/6_final.v
    export FLAT_PARTITION_SPEF=$partition/6_final.spef
    export FLAT_TOP_SPEF=$top/6_final.spef
    unset FLAT_DEV
  else
    export FLAT_PARTITION_NETLIST=$dev_dir/ldm_channel.v
    export FLAT_TOP_NETLIST=$dev_dir/passaic_ldm.v
    export FLAT_PARTITION_SPEF=
    export FLAT_TOP_SPEF=
    if [ -s "$dev_dir/ldm_channel.spef" ] && [ -s "$dev_dir/passaic_ldm.spef" ]; then
      FLAT_PARTITION_SPEF=$dev_dir/ldm_channel.spef
      FLAT_TOP_SPEF=$dev_dir/passaic_ldm.spef
    fi
    export FLAT_DEV=1
  fi

  local file
  for file in $FLAT_PARTITION_NETLIST $FLAT_TOP_NETLIST $FLAT_PARTITION_SPEF $FLAT_TOP_SPEF; do
    [ -s "$file" ] || fail "$file is missing"
  done

  # The flow leaves the antenna diodes out of the final netlist as physical cells, but the extraction keeps their
  # pins, and the reader then drops the rest of each such net's connections. Each diode pin becomes a node of
  # its net with the pin's 1.12 fF (its larger value, at the slow corner) in a copy of the extraction.
  local level netlist spef
  for level in partition top; do
    netlist=$(eval echo \$FLAT_${level^^}_NETLIST)
    spef=$(eval echo \$FLAT_${level^^}_SPEF)
    if [ -n "$spef" ] && ! grep -q sg13g2_antennanp "$netlist" && grep -q sg13g2_antennanp "$spef"; then
      awk -v capacitance=0.00111883 -f scripts/flat_timing/diodes.awk "$spef" "$spef" > "$FLAT_ROOT/$level.spef" \
        || fail "antenna diodes of $spef"
      export FLAT_${level^^}_SPEF=$FLAT_ROOT/$level.spef
      echo "Antenna diodes of $spef folded into their nets: $(grep -c 'sg13g2_antennanp' "$spef")"
    fi
  done

  for file in $FLAT_KIT_LIB/sg13g2_stdcell_slow_1p08V_125C.lib $FLAT_KIT_LIB/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $FLAT_SRAM_LIB/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $FLAT_SRAM_LIB/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib; do
    [ -s "$file" ] || fail "$file is missing"
  done
  return 0
}

# SESSIONS
# One sta session for each mode and corner, since a session with several corners mixes their clock
# latencies. Each takes about 3 GB and one thread. FLAT_JOBS sessions run at a time.
flat_sessions() {
  export FLAT_SCRIPT=$1
  shift
  for mode in "$@"; do
    for corner in slow fast; do
      echo "$mode $corner"
    done
  done | xargs -P "${FLAT_JOBS:-3}" -L 1 sh -c '
    session=$0_$1
    mkdir -p "$FLAT_ROOT/$session"
    FLAT_MODE=$0 FLAT_CORNER=$1 FLAT_OUT=$FLAT_ROOT/$session \
      sta -no_init -no_splash -threads 1 -exit "$FLAT_SCRIPT" > "$FLAT_ROOT/$session/session.log" 2>&1
    echo $? > "$FLAT_ROOT/$session/status"'
}

# LOG CHECK
# Every line of a session's log must be a result line of the check or one of the warnings that the flat
# netlist brings with the block's SDC:
# - 418, the SDC's stop of the idle source at each partition's clock pin, a hierarchical pin (replaced by
#   the partition's own mux exceptions in load.tcl);
# - 1010, no common period of sys_clk and smp_clk, whose crossings carry max-delay bounds;
# - 1551, the setup cut into each partition's scan_in pins, hierarchical pins here (replaced in load.tcl).
flat_log_check() {
  local log=$1
  local results=$2
  local allowed="^Warning 418: passaic_ldm_(full|partial)\.sdc line [0-9]+, hierarchical pin 'u_chan[0-3]/(sys|smp)_clk' not supported\.$"
  allowed="$allowed|^Warning 1010: No common period was found between clocks (sys|smp|core)_clk and (sys|smp|core)_clk\.$"
  allowed="$allowed|^Warning 1551: constraints/passaic_ldm_(full|partial)\.sdc line [0-9]+, 'u_chan[0-3]/scan_in\[[0-3]\]' is not a valid endpoint\.$"
  allowed="$allowed|^FLAT annotated, [0-9]+ drivers without a net or load$|^FLAT development run without parasitics$"
  allowed="$allowed|^FLAT bad input: .*$"
  [ -s "$log" ] || return 1
  if grep -vE "$allowed|$results" "$log" | head -n 20 | grep .; then
    return 1
  fi
  grep -qx 'FLAT_SESSION DONE' "$log"
}
