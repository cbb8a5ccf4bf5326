#!/usr/bin/env bash
# four-state reset check: Icarus on the synthesized netlist, every control
# output known within 20 cycles of the end of reset
# usage: scripts/reset_x.sh NETLIST [extra plusargs]
set -euo pipefail
netlist=${1:?netlist}
shift
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
work=build/reset_x
mkdir -p "$work"

# Icarus rejects the ifnone conditions on edge-sensitive paths in the kit's
# cell models, so it reads a run-time copy without those lines
sed '/ifnone/d' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

iverilog -g2012 -DFUNCTIONAL -o "$work/reset_x.vvp" \
    tests/reset_x/reset_x_tb.v "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/sg13g2_stdcell.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
vvp -n "$work/reset_x.vvp" "$@" | tee "$work/reset_x.log"
grep -q "^RESET_X PASS" "$work/reset_x.log"
