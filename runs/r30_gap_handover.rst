Run r30: the first output after a time with no lane qualified, release 2.2
==========================================================================

Release 2.1 could start the first combined symbol after a time with no lane
qualified on the strobe of the lane that was handing the role over, and then
counted k in that lane's write index. Run r30 is the ``make signoff`` of the
mended RTL.

Fault
-----

Lane 0 is the configured reference and lane 1 strobes one cycle after it.
Lane 0 is reset, so the role passes to lane 1, and lane 1's WEIGHT is then
written 0, so no lane is qualified and lane 1 keeps the role while it goes
on writing. Lane 0 is released with its clock stopped, loads lane 1's write
index, and starts again some symbol periods later, so its index trails lane
1's. Its write at cycle T qualifies it. The qualified mask shows lane 0 at
T + 1, while ``ref_lane`` still names lane 1, which is not qualified, and
``ref_lane`` moves to lane 0 only at T + 2. Lane 1's strobe at T + 1
started the first symbol with ``last_valid`` low, so k was lane 1's write
index, and from then on every lane was read at k - D(g) in an index that is
not its own. The output's latency moved by the difference of the two
indices until the next time with no lane qualified. The same holds when
every lane is reset and the lane that held the role is released first but
qualifies later.

Fix
---

In lf_combiner a start with ``last_valid`` low now also needs
``ref_lane_next`` equal to ``ref_lane``, so that neither a strobe nor a
queued strobe of a lane that is about to hand the role over starts the
count (6bdff8c). The first symbol then comes on a strobe of the lane that
keeps the role, or at once by the catch-up of a change of reference, and k
is that lane's index, the symbol that qualified it or the next one. The
lane named by REF_LANE keeps the role out of reset whether qualified or not,
so ``ref_lane_next`` equals ``ref_lane`` for it and its case is unchanged.
The specification's Combiner section says which lane times and indexes the
first symbol.

The review run ``review_gap_handover`` (dcb1938) builds the case with the
two-lane set-up of ``review_partner_behind``. Each trial measures the
latency over 32 outputs before lane 0's reset, makes the gap as above with
an 18-symbol stop, and checks that the first 32 outputs after lane 0
qualifies match the source at the same latency within 0.25 symbol, with
spacing within 60 to 68 cycles. Where a freshly reset timing loop comes to
rest is not known ahead, so lane 0's restart is swept over -22 to +2 cycles
in steps of two, with one more trial at a 5-symbol stop::

  before the fix (988a5c0, release 2.1's RTL):
  [1668.74 us] lane 0 stopped 18 symbols, restart shifted -8 cycles:
    latency 41.554 symbols before the reset, 22.690 after the gap
  BENCH FAIL at 1668.74 us: lane 0 stopped 18 symbols, restart shifted
    -8 cycles: latency moved by -18.864 symbols over the time with no lane
    qualified

  after the fix (6bdff8c):
  [1668.74 us] lane 0 stopped 18 symbols, restart shifted -8 cycles:
    latency 41.554 symbols before the reset, 41.688 after the gap
  BENCH PASS

Only the trial at -8 cycles reaches the fault on release 2.1's RTL; the
other 13 read 41.54 to 41.76 symbols after the gap with or without the fix.
The run does not check from the outputs that lane 1 strobed in the cycle
after lane 0's qualifying write, so a change of the lane timing loop that
moves where lane 0 comes to rest could take the sweep past the case without
a failure. With the fix all ten review runs and the locked bench pass.

Run r30
-------

Run r30 is ``make finish THREADS=12`` with the fix in the tree, started on
988a5c0 in the build folder of run r29, followed by ``make signoff
THREADS=14 RUN=r30`` on 6bdff8c. The RTL's hash changed, so every stage ran
again from synthesis: synthesis 90 s, placement 234 s, clock tree and its
three repair rounds 1,329 s, routing 3,657 s, the two repair rounds
4,999 s, the clock slew stage 78 s and the finish 936 s. The clock slew
stage found no register clock pin over 140 ps and changed nothing
(``clock slew: 0 drivers resized``), and no net was split in extraction.
The chains came out as in run r29, 1,142 to 1,191 flip-flops.

The sign-off gave SIGNOFF PASS in 3,744 s::

  PASS  clocks       59 of 59 items passed, 2231 s
  PASS  mutants      2 of 2 items passed, 3218 s
  PASS  lvs          23 of 23 items passed, 3386 s
  PASS  drc          3 of 3 items passed, 3731 s
  SIGNOFF PASS lanternfish: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

All 20 steps of the script passed, the packaging set included, and
``--record`` wrote runs/signoff.csv with run r30's figures. The mutants
check kept survivors 18, 29 and 109, which the specification argues
equivalent by hand, and the bench gave symbol_cycles 49.995 and
symbols_lost 0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run r29)
     - Release 2.2 (run r30)
   * - setup at slow: core registers, out_data, capture recovery, shift (ns)
     - +0.224, +0.471, +0.248, +1.322
     - +0.522, +0.337, +0.319, +1.354
   * - setup at slow from scan_en (capture, ns)
     - +0.447
     - +0.339
   * - hold at fast (ns)
     - +0.117
     - +0.114
   * - worst register clock slew at typical (ps)
     - 90.1
     - 117.0
   * - capture spread about the mean at slow (clock tree stage, ns)
     - -0.371 to +0.232
     - -0.313 to +0.293
   * - mean clk arrival in capture, slow and fast (ns)
     - 2.91, 1.24
     - 2.91, 1.24
   * - power on the sustained workload (mW)
     - 46.18
     - 46.21
   * - IR drop in func; in shift at 1.25x, VDD and VSS
     - 0.24%; 0.435%, 0.385%
     - 0.23%; 0.396%, 0.373%
   * - cells at synthesis; utilization; hold and delay cells
     - 63,799; 52.35%; 4.12%
     - 63,727; 52.32%; 4.15%

Every setup path now keeps the flow's aim of +0.3 ns at slow. The worst
core register path is again the correlator's job_step to step_reference
(+0.522 ns), the worst capture path is the recovery from ``rst_n`` to
u_deskew_3's read_word registers (+0.319 ns), and out_data[6] is the worst
in func (+0.337 ns). The RTL change touches only the combiner's start, so
these moves come from the new placement. The worst register clock slew,
117.0 ps on u_carrier_loop's stage_valid_reg[1], stays below the clock
slew stage's 140 ps, so that stage had nothing to do.

Release run r30r
----------------

Run r30r is ``signoff run signoff/lanternfish.toml --release -j 9`` in a
clean clone of 892c531, the README of release 2.2, on run r30's build. It
gave SIGNOFF PASS in 3,960 s, and its record check compared the build with
run r30's runs/signoff.csv::

  PASS  drc          3 of 3 items passed, 3960 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lanternfish: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The CI of 892c531 passed 17 of 17 steps in 1,182 s at six threads beside
it.

What went unchecked
-------------------

The SRAM clock pins' slew was not read. ``make timing_modes``, ``make bench_long``
and the kit's extra DRC rules were not run on this database. The build
folder held run r29's stages, but every stage ran again because its input
hash changed, so this is not a run from an empty folder.
