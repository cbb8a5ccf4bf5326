Clean sign-off of release 1.0's sources
=======================================

Run r17 is ``make signoff THREADS=8 RUN=r17`` on a fresh clone of commit
f02618a, with an empty build folder and an empty HOME. It is the first whole
``make signoff`` of 6a77ebb's flow (commit f02618a changes only documents,
run records and pictures since) from an empty build folder. Runs r15 and r16
had come from the same sources in two parts. Its final database is the start
of the release 1.1 ECO.

Build
-----

The flow took 3 hours 6 minutes, on a machine shared with other runs for
most of it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - synthesis to placement
     - 7 minutes
     - 74,607 cells at synthesis, abc's buffers counted apart
   * - clock tree and repair in capture, shift and func
     - 5 minutes
     - after func: setup +0.047 ns at slow, hold +0.150 ns at fast
   * - routing with antenna rounds
     - 65 minutes
     -
   * - ECO rounds in func and capture
     - 69 minutes
     - 1,073 and 169 nets routed again, 39 and 6 antenna nets mended
   * - finish
     - 31 minutes
     - one net split in extraction (``net17906``, as in runs r15 and r16),
       routed again; none left

The chain report is the same as run r16's: chains of 1,140 to 1,191
flip-flops.

Sign-off
--------

SIGNOFF PASS with 29 checks passed, in 105 minutes at 8 threads on a loaded
machine::

  PASS  gatesim      24 of 24 items passed, 4471 s
  PASS  mutants      2 of 2 items passed, 4983 s
  PASS  rtl          7 of 7 items passed, 5018 s
  PASS  lvs          23 of 23 items passed, 6270 s
  SIGNOFF PASS lanternfish: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Every figure that ``--record`` writes to runs/signoff.csv came out equal to
run r16's, so the file did not change. The flow repeats exactly at a fixed
thread count, from an empty build folder as from run r15's stages.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r16
     - Run r17
   * - setup at slow, func and mbist (out_data binds)
     - +0.248 ns
     - +0.248 ns
   * - setup at slow, capture (recovery from rst_n)
     - +0.209 ns
     - +0.209 ns
   * - setup at slow, shift
     - +1.238 ns
     - +1.238 ns
   * - hold at fast, every mode
     - +0.132 ns
     - +0.132 ns
   * - port registers against their mean, clock slew
     - 0.381 ns, 85.4 ps
     - 0.381 ns, 85.4 ps
   * - functional IR drop at 1x (VDD), power
     - 0.363%, 69.3 mW
     - 0.363%, 69.3 mW
   * - cells at synthesis, cell area
     - 74,581, 1,384,407 um2
     - 74,581, 1,384,407 um2
   * - rtl check: compare points on random cycles
     - 302 of 29,213
     - 326 of 29,213

Only the rtl check's random share moved, since it draws its own stimulus.

Every step of ``make signoff`` passed, 19 of 19, in 5 hours 35 minutes in
all: the views, the routed database check (utilization and hold-buffer
share 1.54%), the power source check, shift IR (0.384% on VDD and 0.354% on
VSS at 1.25 times), the chain flush on the final netlist, the six runs of
``make bench_review``, the SRAM gate and the four-state reset check on the
final netlist, the GDS keep-out check, each with its failing case, and the
hand-off with its failing case. These figures equal run r16's.

This run closes the one open point of release 1.0's record, that no whole
``make signoff`` from an empty build folder had finished. Its final
database is the start of release 1.1's ECO (runs/r18_release_1_1.rst).
