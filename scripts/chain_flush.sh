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
# cell models, so it reads a run-time copy without those lines. In that copy
# every register output also takes 0.1 ns: the models' sequential primitives
# change Q in the same time step as the clock edge, so a flop whose clock
# passes more tree cells saw its neighbour's new bit, and chains 0 to 3 of
# run r23's final netlist, with delay cells at some leaves, lost 13 to 17
# bits.
sed -e '/ifnone/d' -e 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"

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
