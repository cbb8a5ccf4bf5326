First whole sign-off run
========================

Run r08 built the design with ``make finish`` in a fresh build folder (eight
threads), from the flow of commit 16f2984 without that commit's scan-enable
gate, which was found while the run routed; the finish stage then ran with
the files of commit 07e3c82. ``signoff run signoff/lanternfish.toml`` ran
every check on it (eight cores, with ``--record``), and the own checks ran on
the same database. RTL, testbench and constraints were those of commit
d9d3ed4.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 61 s
     - 74,548 cells
   * - floorplan, grid, placement
     - 5 min
     - utilization 50.3% placed, chains 1,140 to 1,193
   * - tree and repair in capture, shift and func
     - 10 min
     - slow setup +0.039 ns, fast hold +0.091 ns (placement parasitics)
   * - routing with antenna rounds
     - 38 min
     - 0 violations, antenna 9 nets, then 0
   * - finish (bond pads, fill, seal ring, GDS)
     - 12 min
     - 56 signal ports drawn past the pad edge

Sign-off
--------

The run took 61 minutes and ended in SIGNOFF FAIL, with 19 checks passed
and ``constrained`` open. By check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, coverage, mutants, placement, macros, antenna, corners, parasitics, exceptions, sdc, routing, drc, lvs, goals
     - pass
   * - slack
     - hold met in every mode at all three corners (worst +0.023 ns, func at fast); setup -0.42 ns at slow on 2 endpoints in func, mbist and capture (``u_combiner.step_reg[2]`` to ``sample_im_reg[10]``); capture recovery -0.77 ns on 452 endpoints (``rst_n`` through the bypass); shift met (+1.59 ns setup, +0.10 ns hold)
   * - electrical
     - 204 pins over the 2.51 ns slew limit in test-mode reset logic; an SRAM output pin at 86.7 fF against 64 fF
   * - clocks
     - port skew of the reset synchronizers (1.66 ns before the mean at slow); three clock pins at 158 ps at typical
   * - gatesim
     - 19 of 20: every run passes on the synthesized netlist and every run but lane_input on the final one, MBIST included
   * - equiv
     - 9,285 registers differ with ``scan_en`` free, from the scan-enable fault
   * - crossings
     - failed on ``spi_cs_n`` as the SPI frame's reset and on ``rst_n`` in capture; with an entry for each (commit e29f512) a rerun passed 17 of 17
   * - grid, ir
     - no feed point on any supply net; with feed points on the supply pads' straps (commit 190aa61) a rerun passed grid 11 of 11, power 8 of 8 and ir 2 of 2: 68.7 mW, 4.44 mV (0.41%) on the worse rail against 1.6%
   * - constrained
     - open: the ``tool:`` rows on the ``spi_cs_n`` crossing
   * - drc
     - pass: the kit's main deck (front end, back end, wells) and its density rules without a marker, after our Activ, GatPoly and metal fill; the extra rules were left out, as a release leaves them out above 10,000 cells; SRAMs, pads and pad fillers are black boxes
   * - lvs
     - pass, 23 of 23 items (extraction took about an hour); the kit's pads, pad fillers and SRAMs are black boxes
   * - rtl
     - 8,929 registers and 24 SRAM inputs differ from the RTL with ``scan_en`` free, from the scan-enable fault; one register's reset differs (``u_core.sample_valid``), not yet explained

The scan-enable fault: every scan flop's SCE came straight from the
``scan_en`` pad, so ``scan_en`` high with ``test_mode`` low shifted the whole
core, which the bench's lane_input run does on purpose:

.. code-block:: text

   BENCH FAIL at 341.01 us: out_data changed while out_valid low

A copy of the final netlist with SCE driven by ``test_mode & scan_en`` passed
that run with the synthesized netlist's figures. The flow now drives SCE from
an and gate on the two pads (commit 16f2984); on that placed netlist every
chain still flushes, and the floorplan check passes. It has not been routed
in a session that reached sign-off.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization (``check_routed``)
     - 51.85%: cells 1,358,516 um2 and SRAMs 1,121,462 um2 over 4,783,145 um2 of core less the monitor corner; 52% would need a core of 2,204.36 um, and the grid's 2,207.52 um is the nearest
   * - hold-buffer share
     - 0.86% (716 cells, 11,681 um2)
   * - shift-mode IR drop at 1.25 times (``ir_shift``)
     - VDD 0.488%, VSS 0.414% (52.1 mW, pad power charged to VDD)
   * - chain flush on the final netlist
     - all eight chains flush, 1,140 to 1,193 flip-flops
   * - four-state reset on the final netlist
     - pass
   * - GDS keep-out
     - pass: no shape below TopMetal1 in the monitor corner

The functional workload (68.7 mW with pads) is the worse of the two, and its
drop at 1.25 times is 0.51%.
