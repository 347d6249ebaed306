#!/usr/bin/env bash
# Builds the testbench with Verilator and runs it once per line of tb/runs.txt,
# or once with the plusargs given as arguments.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb/verilator}
period_ns=${PERIOD_NS:-8.695}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# RTL as design.json lists it, or from another folder in the same order
rtl_dir=${RTL_DIR:-$root/rtl}
mapfile -t rtl < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
rtl=("${rtl[@]/#rtl/$rtl_dir}")

# The SRAM macros are the kit's behavioral cores inside the bench's own
# models, which add fault injection and the BIST_EN rule check
models=(
  "$root/tb/hib_sram_fault_pkg.sv"
  "$root/tb/models/sg13g2_slgcp_1.v"
  "$root/tb/models/sg13g2_mux2_2.v"
  "$root/tb/models/hib_sram_fault.sv"
  "$root/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$root/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

mkdir -p "$build"
if [[ ${SKIP_BUILD:-0} != 1 ]]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -DFUNCTIONAL -j 2 --top-module hib_tb -Mdir "$build" \
    "${rtl[@]}" "${models[@]}" "$root/tb/hib_reference_pkg.sv" "$root/tb/hib_tb.sv" \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
fi

if [[ $# -gt 0 ]]; then
  runs=("$*")
else
  mapfile -t runs < <(grep -v '^[[:space:]]*$' "$root/tb/runs.txt")
fi

cd "$root"
status=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/Vhib_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  printf '%-60s %6.2f s  %s\n' "$name" "$seconds" "${last:-no verdict}"
  grep -E '^(FIGURE|ERROR)' "$log" | head -12 || true
  [[ $last == "BENCH PASS" ]] || status=1
done
printf 'total run time %.2f s\n' "$total"
exit $status
