#!/usr/bin/env bash
# the checks of every landing; prints one verdict line per step and a summary
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-6}
passed=0
failed=0
mkdir -p build/ci

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - start)) s)"
        tail -n 25 "build/ci/$name.log" | sed 's/^/      /'
    fi
}

# a step in the background, whose verdict is printed when it is waited for
background() {
    local name=$1
    shift
    eval "${name}_start=$SECONDS"
    "$@" > "build/ci/$name.log" 2>&1 &
    eval "${name}_pid=$!"
}

finish() {
    local name=$1
    local pid_name=${name}_pid
    local start_name=${name}_start
    if wait "${!pid_name}"; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - ${!start_name})) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - ${!start_name})) s)"
        tail -n 25 "build/ci/$name.log" | sed 's/^/      /'
    fi
}

# sign-off: lock, design, bench, mutants and coverage on the RTL, beside the
# flow, which takes a quarter of the threads
flow_threads=$(( threads / 4 > 1 ? threads / 4 : 1 ))
background signoff_rtl signoff run signoff/lanternfish.toml --only lock,design,bench,mutants,coverage \
    -j "$(( threads - flow_threads ))" --out build/signoff/ci_rtl

# reference model, and its failure with the reset gains, which suit a
# stronger input than the scenario's
step model python3 model/lanternfish_model.py selftest
step model_bad bash -c '! python3 model/lanternfish_model.py selftest --sub-gain 0x040D --sym-gain 0x050E'

# flow through global placement, with its own stops on unconstrained
# endpoints, unmatched constraints, illegal macros and floating supplies
step place make place THREADS="$flow_threads"

# constraints and taps on the placed database
step signoff_early signoff run signoff/lanternfish.toml --early build/lanternfish/place.odb -j "$flow_threads" \
    --out build/signoff/ci_early

# floorplan and scan targets, and the check's bad case
step check_floorplan make check_floorplan
step check_floorplan_bad make check_floorplan_bad

# scan_en timed to every test enable, and the check's bad case
step check_scan_enable make check_scan_enable THREADS="$flow_threads"
step check_scan_enable_bad make check_scan_enable_bad THREADS="$flow_threads"

# scan groups traced through inserted clock gates, and a flop outside them
step scan_trace make scan_trace
step scan_trace_bad make scan_trace_bad

# the routed database's utilization and hold-buffer check, on its bad case
step check_routed_bad make check_routed_bad

# the own TopMetal2 rule of the sign-off drc, on its bad case
step topmetal2_space_bad make topmetal2_space_bad

# every chain flushed on the placed netlist with the staggered group clocks
step chain_flush make chain_flush

# SRAM enables low in test mode at RTL, and the check's bad case
step sram_gate make sram_gate
step sram_gate_bad make sram_gate_bad

# four-state reset on the synthesized netlist, and its bad case
step reset_x scripts/reset_x.sh build/lanternfish/synth.v
step reset_x_bad bash -c '! scripts/reset_x.sh tests/cases/reset_x_bad_netlist.v'

finish signoff_rtl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
