Run r24: release 2.0 from an empty build folder
===============================================

Run r24 is ``make signoff THREADS=14 RUN=r24`` in this machine's checkout,
with ``build/`` linked to an empty folder. It started on commit 4f6ae97,
stopped in the clock tree stage, and was started again on 99352ab with the
same stages up to placement (their inputs had not changed, so they were
not run again). It takes three changes from run r23:

- release 1.1's outline again, a core of 2,207.52 um and a die of
  2,950 um, since run r23 filled 53.64% of the smaller core;
- a buf_4 at the loads of every delayed clock branch, with the delay cells
  ahead of it, since delay cells that drove flip-flops themselves broke
  the clock slew limit at 972 pins;
- in the repair rounds on the routed database, a buf_4 beside a drive-1
  cell that is more than 250 um from a load of a new wire buffer's net,
  since such a net broke the slew limit in run r23.

First start
-----------

The clock tree stage stopped at the first inserted gate to delay::

  [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'clock_delay20801/A'

The new buf_4 was set dont_touch as soon as it went in, and a dont_touch
load takes no buffer ahead of it. The branch's cells are now held once
they are all in. The sign-off script carried on after the failed build
and started its own checks, which were stopped with it.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - synthesis to placement
     - about 6 minutes
     - 63,758 cells; 120 spare sets and 10 spare flip-flops, 750 cells,
       7,094 um2 (runs/r24_spares.txt)
   * - clock tree and its repairs in capture, shift, func
     - 31 minutes and 15 minutes
     - target 3.382 ns (ninth decile of 176 branches from 2.750 to 3.667
       ns), 136 inserted gates and 380 leaves of free registers delayed;
       capture spread -0.360 to +0.319 ns about 3.393 ns; func after:
       +0.175 ns setup at slow, +0.150 ns hold at fast
   * - routing with antenna rounds
     - 53 minutes
     - no overflow at global route (-0.881 ns setup there); 0 violations
       after detailed routing
   * - repair rounds in func and capture
     - 71 minutes
     - func routed before repair: +0.394 ns setup at slow, -0.031 ns hold
       at fast; 29 far clock sinks, 92 SRAM inputs and 170 weak drivers
       buffered, 458 wire buffers raised to buf_4
   * - finish
     - 17 minutes
     - no split nets left after the final extraction

The balance put 1,557 cells on the delayed branches (519 buf_4 at the
loads, 778 buf_2, 252 dlygate4sd1_1 and 8 dlygate4sd3_1, 18,380 um2),
against 1,010 cells and 11,585 um2 in run r23, and the hold repair fell
from 3,347 to 3,178 cells (51,895 um2). The repair rounds found 153 weak
drivers of long split nets in func and 17 in capture.

Own checks on the final database
--------------------------------

``make signoff`` ran every own check beside the sign-off command, each with
its failing case, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run r23 (2,177.28 um core)
     - Run r24 (2,207.52 um core)
   * - utilization, target 52% +/- 1
     - 53.64% (fail)
     - 52.29%
   * - hold and delay cells, share of cell area, below 8%
     - 4.42% (60,748 um2)
     - 4.04% (55,717 um2)
   * - shift IR drop at 1.25x, VDD and VSS, at most 2%
     - 0.409%, 0.372%
     - 0.451%, 0.387%
   * - chain flush on the final netlist
     - eight chains, after the model fix
     - eight chains
   * - four-state reset, SRAM gate, keep-out, supply feed points
     - pass
     - pass

Seen and not examined
---------------------

The final database holds 1,508 buf_16 and 941 buf_8 in the clock tree
outside the balance, against 308 and 1,404 in release 1.1's. The tree
builder gives each gated clock net a tree of its own, but the cause of the
fivefold count of buf_16 was not traced, and it is the first place to look
for more clock power. The scan lockup latches arrive up to 0.70 ns after
the capture mean at slow; they close on the falling edge and are no port
registers, so the 0.5 ns window does not hold them.

Sign-off
--------

The sign-off command on the final database gave SIGNOFF PASS with 29
checks. Its figures are in runs/signoff.csv under ``lanternfish`` as they
stood at commit 813cd65: setup +0.357 ns (out_data at slow), hold
+0.109 ns (fast), 46.03 mW on the sustained workload against the goal of
55 mW, and 63,732 cells at synthesis. Its release run (``signoff run
--release``) was started in the same output folder, emptied the sign-off
report and was stopped unfinished, so release 2.0 was not recorded as a
release from this run. The faults found after it in the combiner and in the
scan enable timing led to run r25.
