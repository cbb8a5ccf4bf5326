Release 1.1: runs r19, r20, r20r and r20b
=========================================

These runs judge release 1.1's ECO as rebuilt at 90894f8, with the port
nets' wires removed after each route (runs/r18_release_1_1.rst), together
with release 1.0's configuration. The ECO database is the one that the
development build made, kept by its input hashes in every run below.

Run r19, stopped
----------------

Run r19 was ``make signoff THREADS=11 RUN=r19`` of commit 0684ad8, in which
the own checks run beside the two signoff runs. ``make eco_drc_extra
THREADS=2`` ran at the same time in the development folder. 37 minutes
in, the kernel stopped the ECO's signoff run for want of memory::

  Out of memory: Killed process 25799 (python3) total-vm:17595256kB,
    anon-rss:11875444kB

The extra-rules DRC deck held 6.5 GB beside both signoff runs' DRC and LVS
children, on a machine of 47 GB. Both runs were stopped and gave no verdict.
The extra-rules DRC now runs beside one signoff run at most.

Run r20
-------

Run r20 is ``make signoff THREADS=12 RUN=r20`` on a fresh clone of commit
7ff0f9c with an empty HOME, on r19's build folder. The flow stages, the ECO
and the views were kept by their hashes, so it ran the two signoff runs
side by side at 6 threads each, with the own checks beside them on 2
threads, and took 1 hour 52 minutes. The memory in use peaked at 38.6 GB.

Release 1.0's configuration gave SIGNOFF PASS with 29 checks passed, and
every figure that runs/signoff.csv records is equal to run r17's. Every own
check passed on both final databases.

The ECO's configuration gave SIGNOFF FAIL with 27 checks passed::

  FAIL  drc          3 of 4 items passed, 4112 s
        fail pending/rule/M4.b: nothing fails under the pending row
          lanternfish_eco_lock_lost:drc:rule/M4.b: remove the row
  FAIL  routing      5 of 7 items passed, 4701 s
        fail pending/rules/Metal_Spacing/Metal5: nothing fails under ...
        fail pending/rules/Minimum_Cut/Metal5: nothing fails under ...
  FAIL  rtl          5 of 6 items passed, 5524 s
        fail registers: 11 of 9303 registers' next states differ from the
          RTL: u_core.rsp_rdata[14], u_core.sum_im[19], u_core.sum_re[19],
          u_core.u_correlator.held_im[19], ... and 6 more
        note: 12 registers of the RTL have no partner: u_core.peak_lag[6],
          u_core.peak_lag[13], ..., u_core.term_re[19] and 7 more

The drc and routing checks failed only on the three pending rows of run
r18: the faults at the port pins are gone, so the rows were removed
(eefc758).

The rtl check compared the same inputs as in run r18, in which it passed:
the patched RTL copy, its netlist and the ECO's final netlist are byte
for byte the same. In run r18 it proved 9,019 of 9,321 registers and
left the rest to its random runs. In run r20 it read the RTL a second time,
80 minutes in, with an optimising read (``synth -run coarse:fine`` and
``opt -full``, which can merge registers that always hold the same value).
It then matched 9,303 registers and left 12 of the RTL without a partner. The registers named lie
in the correlator, the combiner and the register file, outside the patch.
The check passed on these inputs in run r20r below, and again in run
r20b, ``signoff run signoff/lanternfish_eco_lock_lost.toml --only rtl -j 6``
on run r20's build folder beside a CI run at 8 threads, in 12 minutes. In
both it kept its first read and left 302 of 29,222 compare points to the
random runs, which found no difference. Why the check took the second read
in run r20 alone was not found. The load does not explain it by itself:
run r20 had 14 threads on 15 cores, run r20r 15 and run r20b 14. A make
signoff that fails in rtl alone is therefore run again before anything is
changed.

The ECO's hand-off step failed too::

  FAIL: build/signoff/lanternfish_eco_lock_lost/report.json: the signoff run
    did not read build/eco_lock_lost/final.odb

The IR summary had taken the database's name from release 1.0's
configuration. It now reads the configuration that it is given
(``HANDOFF_CONFIG``, 96689a4). Run again on run r20's reports, the ECO's
hand-off passed.

Release run r20r
----------------

Run r20r is ``signoff run signoff/lanternfish_eco_lock_lost.toml --release
-j 11`` on a fresh clone of commit eefc758 (commit 7ff0f9c with run r20's
runs/signoff.csv and without the pending rows), whose build folder is run
r20's. ``make eco_drc_extra THREADS=4`` ran beside it.

It gave SIGNOFF PASS in 75 minutes::

  PASS  rtl          7 of 7 items passed, 3354 s
  PASS  drc          3 of 3 items passed, 4126 s
        note: the kit's extra rules were not run: this is a release of over
          10,000 cells
  PASS  lvs          23 of 23 items passed, 4494 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lanternfish_eco_lock_lost: 31 passed; not applicable:
    rebuilt, levels, faults

The rtl check kept its first read of the RTL and proved 9,019 of 9,321
registers, with 302 of 29,222 compare points left to 64 random runs of
20,000 cycles that found no difference, as in run r18. Its record check
passed 17 of 17 items against run r20's figures in runs/signoff.csv.

``make handoff`` with the ECO's database, GDS, configuration, shift IR
reports and run r20r's reports (HANDOFF_DIR=build/handoff_eco) passed on
commit 96689a4::

  pads: 74 (22 west, 22 south, 16 east, 14 north)
  bond pads: 74 openings of 65.8 x 65.8 um, each centred on its bonding
    list entry
  func VDD: worst drop 3.92 mV (0.36%) at eco_lock_lost_129182 (1511.31,
    1659.09), PASS
  func VSS: worst drop 3.79 mV (0.35%) at clkbuf_3_6_0_u_core.clk_group[1]_regs
    (1501.88, 1655.94), PASS
  shift VDD: worst drop 3.36 mV (0.31%) at u_pad_out_clk (2656.28, 1403.00),
    PASS
  shift VSS: worst drop 3.10 mV (0.29%) at u_pad_out_clk (2645.72, 1403.00),
    PASS

The views of release 1.1 are run r20's ``eco_views`` step on the same
database.

DRC with the kit's extra rules
------------------------------

``make eco_drc_extra THREADS=4`` ran beside run r20r, in the development
folder, on a GDS whose SHA-256 equals run r20's. Run r19's attempt had been
stopped with run r19. The signoff command ran the kit's deck with its extra
rules in six parts and took 2 hours 6 minutes, most of it in one part of
164 rules in flat mode on one thread::

  FAIL  drc          3 of 4 items passed, 7556 s
        fail pending/rule/M4.b: nothing fails under the pending row
          lanternfish_eco_lock_lost:drc:rule/M4.b: remove the row

  gds/wires  pass  0 shapes of the database are missing from the GDS
  gds/cells  pass  0 cells differ between the GDS and the database
  deck       pass  ran 863 KLayout rules, density

Every rule of the deck passed. The one failed item is run r18's pending
row, which the development checkout still held when the run started and
which eefc758 removed. The check is therefore not a pass as it stands, and
a run without the row, on its own since it needs about 12 GB, is still
owed.

Release 1.1 against release 1.0
-------------------------------

Both columns are from run r20, the signoff command's figures for release
1.0's and the ECO's configuration and the own checks on each final
database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells added, removed, moved; nets rerouted
     -
     - 40, 26, 0; 201
   * - setup at slow: core clock registers, out_data[6], capture recovery, shift
     - +0.513, +0.248, +0.209, +1.238 ns
     - +0.513, +0.245, +0.207, +1.243 ns
   * - hold at fast: func, capture and shift
     - +0.137, +0.132 ns
     - +0.139, +0.131 ns
   * - functional IR drop at 1x, VDD and VSS; power
     - 0.363%, 0.351%; 69.28 mW
     - 0.363%, 0.351%; 69.30 mW
   * - shift IR drop at 1.25x, VDD and VSS
     - 0.384%, 0.354%
     - 0.389%, 0.359%
   * - hold-buffer share
     - 1.54% (21,268 of 1,384,407 um2)
     - 1.54% (21,268 of 1,384,688 um2)
   * - utilization
     - 52.39%
     - 52.40%
   * - chain lengths
     - 1,140 to 1,191 (chain 3 at 1,159)
     - 1,140 to 1,191 (chain 3 at 1,162), all eight flushed
   * - clock slew, port registers against their mean
     - 85.4 ps, 0.381 ns
     - 88.3 ps, 0.379 ns
   * - cells at synthesis
     - 74,581
     - 74,683
   * - mutants by the design's own bench alone
     - 27 of 30, 15 of 20
     - 28 of 30, 19 of 20

The out_data[6] setup figure is back within 3 ps of release 1.0's, where
the first ECO build with its wired port nets had +0.228 ns.
