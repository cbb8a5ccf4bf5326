#!/usr/bin/env bash
# shift-mode static IR drop: random-fill shift activity from Icarus on the
# netlist, then the grid analysis of scripts/ir_shift.tcl on the database
# usage: scripts/ir_shift.sh NETLIST DATABASE OUTPUT_DIR
set -euo pipefail
netlist=${1:?netlist}
database=${2:?database}
out=${3:?output folder}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
trap 'echo "FAIL: the shift IR drop check stopped at line $LINENO of $0"' ERR
mkdir -p "$out"

# Flip-flops and latches get 0.1 ns from clock to Q in a run-time copy of the
# cell models, so that zero-delay clock tree buffers cannot race the data
# along a chain. Icarus also rejects the ifnone conditions on edge-sensitive
# paths, so those lines are dropped.
sed -e '/ifnone/d' \
    -e 's/^\(\s*ihp_\(dff\|latch\)\w*\) (int_fwire_IQ,/\1 #0.1 (int_fwire_IQ,/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"

iverilog -g2012 -DFUNCTIONAL -o "$out/ir_shift.vvp" \
    tests/ir_shift/ir_shift_tb.v "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/sg13g2_stdcell.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
vvp -n "$out/ir_shift.vvp" +vcd="$out/shift.vcd" | tee "$out/simulation.log"
if ! grep -q "^IR_SHIFT_SIM PASS" "$out/simulation.log"; then
    echo "FAIL: the shift simulation gave no activity"
    exit 1
fi

if ! DB="$database" VCD="$out/shift.vcd" OUT="$out" \
    openroad -no_init -exit scripts/ir_shift.tcl 2>&1 | tee "$out/ir_shift.log"; then
    grep -q "^FAIL" "$out/ir_shift.log" || echo "FAIL: the grid analysis stopped without a verdict"
    exit 1
fi
if ! grep -q "^PASS" "$out/ir_shift.log"; then
    echo "FAIL: the grid analysis gave no verdict"
    exit 1
fi
