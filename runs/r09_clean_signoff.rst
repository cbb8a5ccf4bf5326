Whole sign-off from a clean checkout
====================================

Run r09 is ``make signoff THREADS=8`` on a fresh clone of commit 59e3d40,
with an empty build folder. It rebuilt every stage from the RTL, ran
``signoff run signoff/lanternfish.toml`` with every check and ``--record``,
wrote the hand-off views and ran the own checks. It is the first run whose
database carries the scan-enable gate of commit 16f2984.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 73 s
     - 74,548 cells
   * - floorplan, grid, placement
     - 4.4 min
     - chains 1,140 to 1,193
   * - tree and repair in capture, shift and func
     - 9 min
     - slow setup -0.04 ns, fast hold +0.099 ns (placement parasitics)
   * - routing with antenna rounds
     - 39 min
     - global route -1.14 ns setup at slow; 0 violations; antennas 13 nets, then 0
   * - finish
     - 11 min
     -

The whole build took 65 minutes and the signoff command 69 (LVS 69 minutes
and DRC 57 of it, in parallel with the rest).

Sign-off
--------

SIGNOFF FAIL with 22 checks passed, among them lock, bench, coverage,
mutants, placement, routing, antenna, grid, ir, crossings of every listed
entry, DRC and LVS (23 of 23). By check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim, equiv
     - every bench run passes on the final netlist and equivalence with the synthesized netlist holds; both checks fail only because their open rows no longer match a miss, so the scan-enable fix is confirmed
   * - rtl
     - 737 of 9,266 registers differ: 51 RTL registers have no partner, from state machines that Yosys recoded one-hot (correlator job state, CORDIC, MBIST sequencer and the four collars) and from registers that synthesis merged with equal ones; every difference comes through them
   * - slack
     - setup -0.198 ns at slow on ``u_demod_3.v_im_reg[14]`` and ``[15]`` (func, mbist, capture); ``out_data`` -0.530 ns at slow and -0.023 ns at typical; capture recovery -0.126 ns on 24 endpoints; hold -0.007 ns at fast on ``spi_cs_n`` into its core synchronizer; shift met (+1.49 ns setup, +0.115 ns hold)
   * - clocks
     - port skew: reset synchronizers 1.67 ns before the mean at slow, and in capture 2,194 of 9,314 registers over 0.5 ns; clock slew 208 ps at typical on ``u_out_port.data_q_reg[0]/CLK``
   * - electrical
     - 207 slew misses at slow (worst 4.02 ns against 2.51), 14 load misses (``u_mbist.bist_bg_reg/Q`` 343 fF, SRAM ``A_DOUT[12]`` 88.9 fF against 64), 32 slew misses at fast on SRAM mode pins (0.443 ns against 0.38)
   * - constrained
     - the ``spi_cs_n`` crossing has no bound from ``spi_sclk`` (listed with a 'tool:' reason)

Cause
-----

The tree builder gives each group gate its own tree and does not balance
them. The clock arrivals of the routed database at slow, capture mode,
grouped by the gate or pad at the head of each tree::

  u_pad_clk                                4 mean 1.193
  u_core.u_clock_reset.u_gate_0.u_cell  2386 mean 2.248
  u_core.u_clock_reset.u_gate_1.u_cell  2160 mean 3.080
  u_core.u_clock_reset.u_gate_2.u_cell  2082 mean 3.114
  u_core.u_clock_reset.u_gate_3.u_cell  1957 mean 2.799

The early reset synchronizers fail the port window, and in func their early
launch made hold repair put two delay cells (1.87 ns) on the shared reset
tree, which capture's recovery then had to carry. Each slgcp_1 gate drove
0.2 pF of wire to its tree roots, with 1.1 ns of slew. The symbol port's
registers sat at 3.37 ns, while ``out_clk`` has only the pad and the delay
chain as insertion.

Fix
---

Commit adcf7cb puts a buf_16 beside each gate, delays each early tree at its
root to the latest group's mean, delays the ungated registers at their
clock pins, and gives the symbol port registers a branch of their own set
0.35 ns before the mean (run r10). The setup misses on long routed nets
and the slew and load misses are taken up by margins in the tree stage's
repair and by the repair round on the routed database (run r11). The
rtl check's recoded and merged registers are listed under ``[[retimed]]``.

Own checks
----------

Every own check passed, each with its failing case (12 of 12).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization (``check_routed``)
     - 51.85%: cells 1,358,708 um2 and SRAMs 1,121,462 um2 over 4,783,145 um2 of core less the monitor corner
   * - hold-buffer share
     - 0.96% (799 cells, 13,033 um2)
   * - shift-mode IR drop at 1.25 times (``ir_shift``)
     - VDD 0.485%, VSS 0.426% (50.9 mW on each rail)
   * - chain flush on the final netlist
     - all eight chains flush
   * - four-state reset on the final netlist, GDS keep-out
     - pass

The functional workload (68.2 mW) is the worse of the two; sign-off's ir
check read 0.42% at 1x. The hand-off views were written in 10 minutes.
