Runs r28 and r29: the late partner of a reset reference, release 2.1
======================================================================

Release 2.0 lost one symbol when a reset of the reference lane took effect
in one particular cycle between a partner lane's strobes. Run r28 is the
``make signoff`` of the mended RTL from an empty build folder, and run r29
the same after a clock slew ECO stage on its routed database.

Fault
-----

Reference lane 0 and lane 1 strobe every 64 cycles, lane 1 one cycle after
lane 0: T and T + 1, T + 64 and T + 65. At lane 0's symbol wrap (T - 3)
lane 1 has not yet wrapped, so its bit 31 is high and it reads late. Its
strobe at T + 1 belongs with symbol n and the one at T + 65 gives n + 1.
When lane 0's soft reset kept it from writing at T + 64, the role moved to
lane 1 at T + 66, after lane 1's strobe of T + 65. That strobe found
``lane_written`` already set by the one of T + 1 and recorded nothing. With
written and late both set, neither ``catch_up`` nor ``late_change`` held,
and n + 1 waited for lane 1's strobe of T + 129::

  BENCH FAIL at 1735.65 us: lane 0 reset at T+64: out_valid of n+1 comes
  129 cycles after that of n, outside 28 to 96 (at T+33 and T+162)

The index stayed continuous, so the stream gained a one-symbol hole and kept
one more symbol of latency. A reset one cycle earlier moves the role in the
cycle of lane 1's strobe of T + 65, which then counts as usual, and a reset
one cycle later lets lane 0 write at T + 64 first, so only this cycle
failed. The same-cycle repair of run r25 did not cover it, because a lane
that strobes in the reference's cycle is never late.

Fix
---

lf_combiner keeps a second bit per lane, ``lane_again``, set by a strobe of
a lane whose ``lane_written`` is already set and cleared with it at the
reference's strobe or a catch-up. On a change of reference, ``catch_up``
reads ``lane_again`` for a late lane and ``lane_written`` for any other, so
the strobe that gives n + 1 is caught up whichever of the two it is
(7e70392). The specification's Combiner section says so for the bit 31 high
case.

The review run ``review_partner_behind`` (344c24f) repeats the same-cycle
reset run with lane 1's clock and signal one lane clock later. It proves the
lag from the outputs with REF_LANE moved to lane 1 (exactly one cycle later
than the reference trial) and sweeps lane 0's reset over T + 58 to T + 68,
one trial from ``rst_n`` each:

.. list-table::
   :header-rows: 1

   * - Reset reaches lane 0
     - Before the fix (3dee496)
     - After (7e70392)
   * - T + 58 to T + 63, T + 65 to T + 68
     - spacing 64 to 65 cycles, pass
     - 64 to 65 cycles, pass
   * - T + 64
     - n + 1 129 cycles after n, fail
     - n + 1 66 cycles after n, n + 2 63 after n + 1, pass

With the fix all nine review runs pass, and the design's bench, mutants and
coverage at RTL passed (``signoff run --only
lock,design,bench,mutants,coverage``): symbol_cycles 49.995, symbols_lost
0, lines 98.8% and branches 98.6%, the three survivors that the
specification argues equivalent (18, 29 and 109, control). The CI of
a18e2af passed 17 of 17 steps in 1,893 s at three threads beside the run.

Run r28
-------

Run r28 is ``make signoff THREADS=12 RUN=r28`` in the working tree from an
empty build folder. It started on 3dee496 with the RTL change of 7e70392
in the tree, and the review run, specification and configuration changes
of 344c24f to a18e2af landed while it ran, before its sign-off step read
them. The build took 10,031 s (synthesis 73 s, placement 228 s, clock tree
and its three repair rounds about 45 minutes, routing 2,961 s, the two
repair rounds 3,465 s, finish 930 s). No net was split in extraction, so
the finish routed nothing again. The four new flip-flops and their logic
gave 63,799 cells at synthesis (run r25: 63,713).

The sign-off command passed 28 checks and failed one, clock slew at
typical in every mode::

  FAIL  clocks       55 of 59 items passed, 1106 s
        fail slew/func/typ_1p20V_25C: 152.74 ps (at most 150),
          u_core.u_demod_1.dump_reg/CLK; 2 of 9321 pins over
  SIGNOFF FAIL lanternfish (not signed off): 28 passed; failed: clocks

DRC, LVS, parasitics, gatesim, equivalence, the rtl check, mutants and
every timing item passed. 19 of the 20 steps of the script passed, the
packaging set included; the signoff step failed.

Both pins hang on clock_delay_net22304, whose driver is clock_delay22305,
a buf_4 of the latency balance. It drives the two flip-flops beside it at
(1010, 1157) um and, 620 um away at (1641, 1225) um, the buf_8 that the
func repair round puts beside a clock sink more than 500 um from its
driver. That buffer helps the far flip-flop but leaves the wire on the
buf_4, whose output read 153.5 ps on sign-off's typical extraction.

Fix: clock slew stage
---------------------

A new stage, ``make clock_slew`` (12a724e), runs between the repair rounds
and the finish. On the last round's database and its nominal extraction,
with the typical libraries, it finds every clock net with a register clock
pin over 140 ps, raises the driving buffer one size, legalizes it with
every other cell locked, and routes its nets again. It stops on a driver
that is not a buffer or is already a buf_16. The register pins are the
ones that sign-off judges. Two SRAM clock pins read 160 ps on the same
extraction and are left alone, as sign-off left them.

On run r28's database it raised clock_delay22305 from buf_4 to buf_8,
which moved 2.4 um, and routed its two nets with no violation and no
antenna violation. No register clock pin read more than 130 ps afterwards
on the finish's extraction of the stage's database. The stage ran by hand
at four threads (39 minutes) with the script that was then committed, on
run r28's database and the finish's extraction of it. Its input hash was
written by make, so run r29 kept it and ran the finish again.

Run r29
-------

Run r29 is ``make signoff THREADS=14 RUN=r29`` on 12a724e. make kept run
r28's stages up to the repair rounds and the clock slew stage, and ran the
finish (1,251 s, no net split), the views and every check again. It gave
SIGNOFF PASS in 66 minutes of sign-off::

  PASS  clocks       59 of 59 items passed, 1875 s
  PASS  lvs          23 of 23 items passed, 3733 s
  PASS  drc          3 of 3 items passed, 3935 s
  SIGNOFF PASS lanternfish: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

All 20 steps of the script passed, the packaging set included, and
``--record`` wrote runs/signoff.csv with run r29's figures. The mutants
check kept the three survivors that the specification argues equivalent
by hand, and the rtl check left 302 compare points, the carrier loop's
multiplier products, to random cycles rather than a proof, as in every
earlier run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run r27)
     - Run r28
     - Run r29
   * - setup at slow: core registers, out_data, capture recovery, shift (ns)
     - +0.521, +0.478, +0.155, +1.308
     - +0.224, +0.471, +0.248, +1.322
     - +0.224, +0.471, +0.248, +1.322
   * - setup at slow from scan_en (capture, ns)
     - +0.248
     - +0.447
     - +0.447
   * - hold at fast (ns)
     - +0.115
     - +0.117
     - +0.117
   * - worst register clock slew at typical (ps)
     - 96.9
     - 152.7
     - 90.1
   * - power on the sustained workload (mW)
     - 45.98
     - 46.18
     - 46.18
   * - IR drop in func; in shift at 1.25x, VDD and VSS
     - 0.23%; 0.410%, 0.383%
     - 0.24%; 0.435%, 0.385%
     - 0.24%; 0.435%, 0.385%
   * - cells at synthesis (sign-off count); utilization; hold and delay cells
     - 63,713; 52.30%; 4.07%
     - 63,799; 52.35%; 4.12%
     - 63,799; 52.35%; 4.12%

The worst setup path moved from the capture recovery to the correlator's
path from job_step_reg[0] to step_reference_reg[1], +0.224 ns at slow in
func and capture, which meets the limit but misses the flow's aim of
+0.3 ns; the flow's own timing read +0.273 ns on the same database. The
capture recovery from ``rst_n`` now ends at the correlator's rotation
registers (+0.248 ns). The paths from ``scan_en`` gained 0.2 ns and keep the
aim. Both ends of the correlator's path lie in the correlator, and the RTL
change touches only the combiner, so the new layout moved it.

What went unchecked
-------------------

The SRAM clock pins read up to 159.5 ps at typical (u_core.u_deskew_1's
second macro). The clocks check did not count them in runs r28 and r29,
and the clock slew stage, which judges register clock pins as that check
does, leaves them alone. Whether 159.5 ps suits the SRAM's clock input was
not looked into. ``make timing_modes`` and ``make
bench_long`` were not run on this database, nor were the kit's extra DRC
rules. The clock slew stage ran by hand at four threads and was not run by
make; a clean rebuild runs it at make's thread count.
