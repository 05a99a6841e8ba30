#!/bin/sh
# build the top-level testbench once in Verilator, then run each test
# usage: tb/run.sh [TEST...]   (no test given: every run)
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
tests=${*:-"workload power loop backpressure aiding slip config commit ring core_reset fabric_reset ahb_pipeline"}

mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))")

verilator --binary --timing -j 8 --top-module cpt_tb -Mdir "$out/obj" \
  -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$root/tb/models/sg13g2_slgcp_1.v" \
  $rtl "$root/tb/cpt_model_pkg.sv" "$root/tb/cpt_tb.sv" > "$out/build.log" 2>&1 || {
  grep -E '%Error' "$out/build.log" | head -20
  exit 1
}

status=0
cd "$root"
for test in $tests; do
  start=$(date +%s.%N)
  timeout 120 "$out/obj/Vcpt_tb" +test=$test +period_ns=7.6368 > "$out/$test.log" 2>&1 || true
  last=$(grep -v '^- ' "$out/$test.log" | tail -n 1)
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  printf '%-14s %-50s %6.1f s\n' "$test" "${last:-no result}" "$seconds"
  [ "$last" = "BENCH PASS" ] || status=1
done
exit $status
