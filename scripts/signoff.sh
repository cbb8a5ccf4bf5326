#!/usr/bin/env bash
# the whole sign-off: every stage from the RTL to the GDS and the hand-off
# views, the signoff command with every check, the project's own checks,
# then the packaging set of the run named by RUN
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
mkdir -p build/signoff_own

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/signoff_own/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name  ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  ($((SECONDS - start)) s)"
        tail -n 25 "build/signoff_own/$name.log" | sed 's/^/      /'
    fi
}

# a step in the background, whose verdict is printed when it is waited for
background() {
    local name=$1
    shift
    eval "${name}_start=$SECONDS"
    "$@" > "build/signoff_own/$name.log" 2>&1 &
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
        tail -n 25 "build/signoff_own/$name.log" | sed 's/^/      /'
    fi
}

# The flow to the finished GDS, then the signoff run, with the own checks
# beside it on the cores that it leaves free.
own=${OWN_THREADS:-2}
step build make finish THREADS="$threads"
# nothing below means anything without a finished build
if [ "$failed" -ne 0 ]; then
    echo "$passed passed, $failed failed"
    exit 1
fi
background signoff signoff run signoff/lanternfish.toml -j "$((threads - own))" --record --out build/signoff/lanternfish

export THREADS="$own"

# hand-off views
step views make views THREADS="$own"

# own checks on the final database and netlist, each with its failing case
step check_routed make check_routed
step power_sources bash -c 'diff <(DB=build/lanternfish/final.odb openroad -no_init -exit scripts/power_sources.tcl | grep "^sources\.") <(grep "^sources\." signoff/lanternfish.toml)'
step check_routed_bad make check_routed_bad
step check_scan_enable_final bash -c 'DB=build/lanternfish/final.odb openroad -no_init -exit scripts/check_scan_enable.tcl'
step ir_shift make ir_shift
step ir_shift_bad make ir_shift_bad
step chain_flush_final make chain_flush_final
step chain_flush_bad make chain_flush_bad
step bench_review make bench_review THREADS="$own"
step sram_gate_final make sram_gate_final
step sram_gate_bad make sram_gate_bad
step reset_x_final scripts/reset_x.sh build/lanternfish/final.v
step reset_x_bad bash -c '! scripts/reset_x.sh tests/cases/reset_x_bad_netlist.v'
step check_gds_keepout make check_gds_keepout
step check_gds_keepout_bad make check_gds_keepout_bad
step topmetal2_space_bad make topmetal2_space_bad

finish signoff

# packaging set, after the reports that it collects
step handoff make handoff RUN="${RUN:-}"
step handoff_bad make handoff_bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
