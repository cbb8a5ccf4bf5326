#!/usr/bin/env bash
# the whole sign-off: every stage from the RTL to the GDS and the hand-off
# views, the signoff command with every check, the project's own checks,
# then the packaging set of the run named by RUN; the same for the release
# 1.1 ECO on the 1.0 final database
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

# The 1.0 flow to the finished GDS. Its signoff run then shares the threads
# with the ECO, which starts from its final database. The own checks run
# beside the two signoff runs on the cores that those leave free.
half=$((threads / 2))
own=${OWN_THREADS:-2}
step build make finish THREADS="$threads"
background signoff signoff run signoff/lanternfish.toml -j "$half" --record --out build/signoff/lanternfish
step eco_build make eco_lock_lost THREADS="$((threads - half))"
background signoff_eco signoff run signoff/lanternfish_eco_lock_lost.toml -j "$((threads - half))" --record \
    --out build/signoff/lanternfish_eco_lock_lost

export THREADS="$own"

# hand-off views
step views make views THREADS="$own"

# own checks on the final database and netlist, each with its failing case
step check_routed make check_routed
step power_sources bash -c 'diff <(DB=build/lanternfish/final.odb openroad -no_init -exit scripts/power_sources.tcl | grep "^sources\.") <(grep "^sources\." signoff/lanternfish.toml)'
step check_routed_bad make check_routed_bad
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

# the same checks on the ECO's final database and netlist
eco=build/eco_lock_lost
step eco_views make views THREADS="$own" VIEWS_DB=$eco/final.odb VIEWS_GDS=$eco/final.gds VIEWS_DIR=$eco/views
step eco_check_routed make check_routed ROUTED_DB=$eco/final.odb
step eco_power_sources bash -c "diff <(DB=$eco/final.odb openroad -no_init -exit scripts/power_sources.tcl | grep '^sources\.') <(grep '^sources\.' signoff/lanternfish_eco_lock_lost.toml)"
step eco_ir_shift make ir_shift IR_SHIFT_DB=$eco/final.odb IR_SHIFT_NETLIST=$eco/final.v IR_SHIFT_DIR=$eco/ir_shift
step eco_chain_flush_final scripts/chain_flush.sh $eco/final.v $eco/chains.txt
step eco_sram_gate_final scripts/sram_gate.sh $eco/final.v
step eco_reset_x_final scripts/reset_x.sh $eco/final.v
step eco_check_gds_keepout python3 scripts/check_gds_keepout.py $eco/final.gds $eco/final.def

finish signoff
finish signoff_eco

# packaging set, after the reports that it collects
step handoff make handoff RUN="${RUN:-}"
step handoff_bad make handoff_bad
step eco_handoff make handoff RUN="${RUN:-}" HANDOFF_DB=$eco/final.odb HANDOFF_GDS=$eco/final.gds \
    HANDOFF_SIGNOFF=build/signoff/lanternfish_eco_lock_lost HANDOFF_CONFIG=signoff/lanternfish_eco_lock_lost.toml \
    HANDOFF_SHIFT=$eco/ir_shift HANDOFF_DIR=build/handoff_eco

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
