#!/usr/bin/env bash
# usage: scripts/run_bench.sh [run ...], each run a test name with its plusargs ("search +noise_seed=3")
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# the sign-off runs of design.json unless runs are given
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry.replace("+test=", "", 1))')
fi

build=build/tb
threads=${THREADS:-6}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

rtl=(rtl/lf_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/lf_pkg.sv ] || rtl+=("$file")
done
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bench=(tb/lanternfish_tb_pkg.sv tb/lane_source.sv tb/spi_master.sv tb/lanternfish_tb.sv)

# build
# the kit's pad models declare pad as inout, which Verilator reports as ASSIGNIN on an input port
mkdir -p "$build"
start=$EPOCHREALTIME
if ! verilator --binary --timing -j "$threads" --build-jobs "$threads" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
    --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    +define+FUNCTIONAL -Itb --top-module lanternfish_tb --Mdir "$build/obj" -o lanternfish_tb \
    "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -n 40 "$build/build.log"
  echo "bench build failed"
  exit 1
fi
awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "build %.1f s\n", b - a }'

# runs
failed=0
total=0
for run in "${runs[@]}"; do
  read -r -a words <<< "$run"
  name=$(printf '%s' "$run" | tr -s ' +=' '_')
  log="$build/test_$name.log"
  start=$EPOCHREALTIME
  "$build/obj/lanternfish_tb" +verilator+seed+1 "+test=${words[0]}" "${words[@]:1}" +period_ns=10 > "$log" 2>&1 || true
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { print a + b }')
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %s %6s s  %s\n' "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
printf 'total %s s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
