Release 1.1: runs r21, r21r and r21x
====================================

These runs sign off release 1.1 at commit dcb02af: the flow, the ECO and
its configuration are those of run r20 (runs/r20_release_1_1.rst), with the
ECO's hand-off fixed (96689a4) and run r18's stale pending rows removed
(eefc758). The commits after 96689a4 up to dcb02af changed only
documents.

Run r21
-------

Run r21 is ``make signoff THREADS=12 RUN=r21`` on a fresh clone of commit
dcb02af with an empty HOME. Its build folder held run r20's flow stages
and ECO, so the stages, the ECO and both sets of views were kept by their
input hashes (the steps build, eco_build, views and eco_views took 1 to
4 s each). The two signoff runs ran side by side at 6
threads each, with the own checks beside them on 2 threads. Nothing else ran
on the machine. It took 1 hour 54 minutes, and the memory in use peaked at
37.6 GB.

Both configurations gave SIGNOFF PASS, and all 30 steps passed::

  PASS  signoff  (5877 s)
  PASS  signoff_eco  (6733 s)
  PASS  handoff  (26 s)
  PASS  handoff_bad  (23 s)
  PASS  eco_handoff  (25 s)
  30 passed, 0 failed

  SIGNOFF PASS lanternfish: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record
  SIGNOFF PASS lanternfish_eco_lock_lost: 30 passed; not applicable:
    rebuilt, levels, faults, record

The ECO's rtl check kept its first read of the RTL this time and proved
9,019 of 9,321 registers. It left 302 of 29,222 compare points (the
carrier loop's multiplier products) to 64 random runs of 20,000 cycles,
which found no difference. It took 5,603 s, about as long as in run r20
(5,524 s), so the check's run time does not tell the two runs apart.
Release 1.0's rtl check left 302 of 29,213 points to the random runs.

Every figure of both configurations is equal to run r20's, and
``--record`` left runs/signoff.csv as it was, so the table of release 1.1
against release 1.0 in runs/r20_release_1_1.rst stands for run r21. The own checks on the ECO's
database gave::

  PASS hold buffer share 1.54% (hold repair and delay cells 21268 um2 of
    1384688 um2), limit below 8%
  VDD: 51.20 mW on the rail (cells 34.02 mW), worst drop 3.36 mV (0.311%),
    at 1.25x 4.20 mV (0.389%), limit 2.0%
  VSS: 51.20 mW on the rail (cells 34.02 mW), worst drop 3.10 mV (0.287%),
    at 1.25x 3.88 mV (0.359%), limit 2.0%
  chain 3: 1162 flip-flops, flushed
  CHAIN_FLUSH PASS: every chain shifts

The ECO's hand-off step made the packaging set from the ECO's database and
run r21's reports::

  pads: 74 (22 west, 22 south, 16 east, 14 north)
  func VDD: worst drop 3.92 mV (0.36%) at eco_lock_lost_129182 (1511.31,
    1659.09), PASS
  func VSS: worst drop 3.79 mV (0.35%) at clkbuf_3_6_0_u_core.clk_group[1]_regs
    (1501.88, 1655.94), PASS
  shift VDD: worst drop 3.36 mV (0.31%) at u_pad_out_clk (2656.28, 1403.00),
    PASS
  shift VSS: worst drop 3.10 mV (0.29%) at u_pad_out_clk (2645.72, 1403.00),
    PASS

Run r21 did not build the ECO again. Its database is the one that the
development build made at 8 threads on 90894f8, and that runs r18, r20 and
r21 kept by its input hashes. Run r21x below built it again.

Release run r21r
----------------

Run r21r is ``signoff run signoff/lanternfish_eco_lock_lost.toml --release
-j 10`` in run r21's clone of dcb02af, on its build folder, with its own
output folder. ``make eco_drc_extra THREADS=4`` ran beside it. It gave
SIGNOFF PASS in 1 hour 23 minutes::

  PASS  frozen       5 of 5 items passed, 672 s
  PASS  mutants      2 of 2 items passed, 3788 s
  PASS  rtl          7 of 7 items passed, 4089 s
  PASS  drc          3 of 3 items passed, 4471 s
        note: the kit's extra rules were not run: this is a release of over
          10,000 cells
  PASS  lvs          23 of 23 items passed, 4970 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lanternfish_eco_lock_lost: 31 passed; not applicable:
    rebuilt, levels, faults

The rtl check again kept its first read, with 302 of 29,222 compare points
left to the random runs. The record check compared the run's figures with
runs/signoff.csv and found all 17 equal.

DRC with the kit's extra rules
------------------------------

``make eco_drc_extra THREADS=4`` ran in run r21's clone beside run r21r, on
the ECO's GDS of run r21 (SHA-256 18ecc0e6..., the same file as run r20's).
The checkout held no pending row. It passed in 2 hours 4 minutes::

  PASS  drc          3 of 3 items passed, 7453 s

  gds/wires  pass  0 shapes of the database are missing from the GDS
  gds/cells  pass  0 cells differ between the GDS and the database
  deck       pass  ran 863 KLayout rules, density

The pads, SRAMs, corner and pad fill cells are the kit's black boxes, as in
the main deck.

Run r21x: the ECO built again
-----------------------------

Run r21x is ``make eco_lock_lost THREADS=8`` on a fresh clone of dcb02af,
whose build folder held only a copy of run r21's release 1.0 stages. It
made the patched copy, synthesized it, ran the ECO (1,767 s) and its finish
(864 s), at the same thread count as the development build. Against run
r21's ECO:

.. list-table::
   :header-rows: 1

   * - File
     - Compared
   * - patched netlist (synth.v), ECO database, final.odb, final.v, final.def
     - byte for byte equal
   * - eco.spef
     - equal but for its DATE line
   * - final.gds, sealring.gds
     - equal but for the dates in their library and structure headers
       (SHA-256 taken with those records set to zero)

So ``make`` rebuilds release 1.1's database exactly from the committed
files. The signoff command was not run on run r21x's build.
