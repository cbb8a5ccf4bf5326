#!/usr/bin/env bash
# SRAM enables in test mode: A_MEN, A_BIST_MEN and A_BIST_EN of every macro
# stay low in capture and shift, with lane traffic and then after a March run
# usage: scripts/sram_gate.sh rtl [WRAPPER]  or  scripts/sram_gate.sh NETLIST
set -euo pipefail
design=${1:?rtl or a netlist}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
threads=${THREADS:-4}
memories=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

if [ "$design" = rtl ]; then
    wrapper=${2:-rtl/lf_sram_1024x32.sv}
    work=build/sram_gate/$(basename "$wrapper" .sv)
    mkdir -p "$work"
    rtl=(rtl/lf_pkg.sv)
    for file in rtl/*.sv; do
        case $file in
            rtl/lf_pkg.sv | rtl/lf_sram_1024x32.sv) ;;
            *) rtl+=("$file") ;;
        esac
    done
    verilator --binary --timing -j "$threads" --build-jobs "$threads" \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
        --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        +define+FUNCTIONAL --top-module sram_gate_tb --Mdir "$work/obj" -o sram_gate_tb \
        "${rtl[@]}" "$wrapper" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$kit/sg13g2_io/verilog/sg13g2_io.v" "${memories[@]}" \
        tests/sram_gate/sram_gate_tb.v > "$work/build.log" 2>&1 || { tail -n 30 "$work/build.log"; exit 1; }
    "$work/obj/sram_gate_tb" +verilator+seed+1 | tee "$work/sram_gate.log"
else
    work=build/sram_gate/$(basename "$design" .v)
    mkdir -p "$work"

    # Icarus rejects the ifnone conditions on edge-sensitive paths in the kit's
    # cell models, so it reads a run-time copy without those lines
    sed '/ifnone/d' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
    iverilog -g2012 -DFUNCTIONAL -DNETLIST -o "$work/sram_gate.vvp" \
        tests/sram_gate/sram_gate_tb.v "$design" \
        "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/sg13g2_stdcell.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
        "${memories[@]}"
    vvp -n "$work/sram_gate.vvp" | tee "$work/sram_gate.log"
fi
grep -q "^SRAM_GATE PASS" "$work/sram_gate.log"
