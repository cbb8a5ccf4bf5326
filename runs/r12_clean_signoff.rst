Whole sign-off from a clean checkout after the repair fixes
===========================================================

Run r12 is ``make signoff THREADS=8`` on a fresh clone of commit 0e9e3df
with an empty build folder and an empty HOME. It rebuilt every stage from the
RTL, ran ``signoff run signoff/lanternfish.toml`` with every check and
``--record``, wrote the hand-off views and ran the own checks. It is the first
clean run with the changes that run r11 called for:

* synthesis without Yosys's fsm pass, so that state registers keep their
  RTL encoding and names
* one tie cell per load at placement (538 tiehi, 4 tielo), since one tie
  cell had driven an SRAM pair's 64 write-mask pins
* a buffer at every SRAM read-data pin whose net exceeds 48 fF on the flow's
  extraction, and slew and load margins of 25% in the routed repair
* a second repair round on the routed database, in capture, after the one
  in func, each on its own extraction
* distinct names for the tree stage's cells and nets, and their supply pins
  tied in the tree stage

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 76 s
     - 74,536 cells
   * - floorplan, grid, placement
     - 4.1 min
     - chains 1,136 to 1,191
   * - tree and repair in capture, shift and func
     - 12 min
     - slow setup +0.019 ns, fast hold +0.149 ns (placement parasitics)
   * - routing with antenna rounds
     - 48 min
     - global route -1.20 ns setup at slow, no overflow; 0 violations
   * - repair rounds on the routed database
     - 64 min
     - func: +0.030 ns routed, 13 read-data pins buffered, 289 nets routed again; capture: +0.101 ns routed, 35 nets routed again; 0 router violations
   * - finish
     - 11.5 min
     -

The build took 142 minutes and the signoff command 72 (LVS 72 minutes and
DRC 50 of it, in parallel with the rest).

Sign-off
--------

SIGNOFF FAIL with 25 checks passed. Every timing check passed in every mode
and corner, as did rtl, gatesim, equiv, structure, DRC, LVS (23 of 23), grid,
ir, power, placement, routing, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r11
     - Run r12
   * - setup at slow (func, mbist, capture)
     - +0.144 ns
     - +0.416 ns (``u_correlator.level_reg[43]``)
   * - capture recovery at slow
     - -0.209 ns on 21 endpoints
     - +1.235 ns
   * - hold at fast
     - +0.134 ns
     - +0.125 ns (func), +0.129 ns (capture and shift)
   * - port registers of ``clk`` against their mean
     - 0.436 ns
     - 0.443 ns
   * - clock slew at typical
     - 142.6 ps
     - 145.2 ps
   * - rtl (final netlist against the RTL)
     - 737 registers differ
     - passed
   * - electrical
     - 3 slew misses at slow, 32 SRAM slew misses at fast, 2 SRAM loads over
     - 2 slew misses at slow, no load miss
   * - antenna
     - passed
     - 1 net
   * - crossings
     - passed
     - 1 synchronizer

The three checks that failed:

::

  synchroniser/u_core.u_lane_port_*.overflow_toggle_reg  fail
    u_core.u_lane_port_2.slip_toggle_reg to u_core.u_lane_port_2.u_slip_sync.stage_q_reg[0]:
    stage 1 of 2 (...) must feed one flip-flop of its own clock and nothing else,
    and feeds scan_lockup_4_0, u_core.u_lane_port_2.u_slip_sync.stage_q_reg[1]
  nets  fail
    1 nets break an antenna rule: clock_symbol_leaf_0_net on Metal2 at
    u_core.u_out_port.data_q_reg[3]/CLK (ratio 237.20, at most 200.00)
  slew/func/slow_1p08V_125C  fail
    2 pins over; worst u_core.u_deskew_2.u_sram_1.u_macro/A_MEN 0.673 ns (at most 0.5952),
    u_core.u_deskew_0.u_sram_1.u_macro/A_MEN 0.5988 ns (at most 0.5952)

The crossing came from the scan stitching. The clock-muxed flops of a group
lead its first chain, a segment per clock domain, and a lock-up latch
follows each segment. Lane 2's slip synchronizer's first stage happened to
end its segment, so it fed the latch as well as its second stage. The
stitching already kept a synchronizer's first stage off the end of a chain,
but not off the end of a head segment. It now swaps such a flop with its
neighbour in every segment. A probe of the placed database found this one
case in run r12's placement and none in the placement of the fixed
stitching; the fix has not yet been through ``make signoff``.

The slew misses are two SRAM enables driven by nor2b_1 gates. Repair judges
the macro's pins against the standard cells' limits, so the SRAM's own
0.5952 ns at slow is not held. The routed repair now buffers every SRAM
input whose slew exceeds 0.45 ns on the flow's extraction, beside the pin.
Tried in the func round on run r12's routed database, it buffered 112 inputs,
routed again with no violation, and the flow's own timing at slow showed no
SRAM pin over its limit (setup +0.181 ns, fast hold +0.111 ns, nominal
extraction). It has not yet been through ``make signoff``.

The antenna miss is on the clock leaf that serves the upper half of the
symbol port registers, which runs 726 um along the east edge. The repair put
three diodes within 11 um of the pin, and the flow's own check still
reports the same ratio after both repair rounds, so the diodes do not reach
the Metal2 piece that carries the charge. No fix was tried in this session.

The ``constrained`` check stays open on its two 'tool:' rows for the
``spi_cs_n`` crossing, unchanged from earlier runs. With the three misses
listed in signoff/pending, ``signoff run --only crossings,antenna,electrical``
on run r12's build reads each of them as open.

Own checks
----------

Every own step after the signoff command passed: the views, the routed
database check, shift IR, the chain flush on the final netlist (all eight
chains flushed, 1,136 to 1,191 flip-flops), the four-state reset check on
the final netlist and the GDS keep-out check, each with its failing case.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r11
     - Run r12
   * - utilization (cells and SRAMs over the core less the corner)
     - 52.06%
     - 52.26% (cells 1,378,392 um2)
   * - hold and delay cells, share of cell area
     - 1.36%
     - 1.62%
   * - shift IR at 1.25 times, VDD and VSS
     - 0.503% and 0.558%
     - 0.495% and 0.398%
   * - functional IR at 1x, VDD (signoff)
     - 0.42%
     - 0.43%

The mutant check passed (26 of 30 and 16 of 20 in control logic) with eight
survivors, none of which has a better test yet: a constant bit in the
demodulator's saturation and in the output limiter, ``level_index`` and
``operand_valid`` in the correlator never reset, the correlator's
``JOB_ADDRESS`` match stuck at 1, and three in the stagger logic of
``lf_clock_reset`` (gate 0's enable stuck at 1, the stagger compare inverted,
a counter bit stuck at 1), which only shift mode can show.
