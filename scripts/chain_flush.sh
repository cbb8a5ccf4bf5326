#!/usr/bin/env bash
# scan shift simulation: Icarus on a netlist with stitched chains, every chain
# flushed with a random pattern on the staggered group clocks
# usage: scripts/chain_flush.sh NETLIST CHAINS_REPORT
set -euo pipefail
netlist=${1:?netlist}
report=${2:?chain report}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
work=build/chain_flush
mkdir -p "$work"

# Icarus rejects the ifnone conditions on edge-sensitive paths in the kit's
# cell models, so it reads a run-time copy without those lines
sed '/ifnone/d' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

lengths=()
while read -r chain group length rest; do
    [[ $chain =~ ^[0-9]+$ ]] && lengths+=("+length$chain=$length")
done < "$report"

iverilog -g2012 -DFUNCTIONAL -o "$work/chain_flush.vvp" \
    tests/chain_flush/chain_flush_tb.v "$netlist" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$work/sg13g2_stdcell.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
vvp -n "$work/chain_flush.vvp" "${lengths[@]}" | tee "$work/chain_flush.log"
grep -q "^CHAIN_FLUSH PASS" "$work/chain_flush.log"
