#!/bin/sh
# Builds and runs the front-end unit testbenches from the repository root.
set -e
out=build/front/tests
mkdir -p $out

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ldm_front_tb -Mdir $out/front \
  rtl/ldm_pkg.sv rtl/ldm_sorter.sv rtl/ldm_demapper.sv tests/front/ldm_front_tb.sv > $out/front.log
for seed in 1 2 3 4; do
  $out/front/Vldm_front_tb +seed=$seed | grep -E "FAIL|PASS|received"
done
$out/front/Vldm_front_tb +seed=5 +full_rate | grep -E "FAIL|PASS|full rate"

for depth in 4 8 12; do
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -DLDM_SKID_DEPTH=$depth \
    --top-module ldm_alloc_tb -Mdir $out/alloc_$depth \
    rtl/ldm_pkg.sv rtl/ldm_skid_fifo.sv rtl/ldm_allocator.sv tests/front/ldm_alloc_tb.sv > $out/alloc_$depth.log
  echo "SKID_DEPTH $depth"
  $out/alloc_$depth/Vldm_alloc_tb +test=full_rate | grep -E "FAIL|PASS|full rate|latency"
  for seed in 1 2 3; do
    $out/alloc_$depth/Vldm_alloc_tb +seed=$seed | grep -E "FAIL|PASS|launched"
  done
done
