Release 1.1: the LOCK_LOST ECO
==============================

Release 1.1 adds ALERT bit 5, LOCK_LOST, as an ECO on release 1.0's final
database (doc/eco_lock_lost.rst). This record covers the ECO's first build
and run r18, the ``make signoff`` that judges both configurations.

ECO build
---------

``make eco_lock_lost THREADS=6`` ran in a development build folder on the
flow stages of run r17, whose final database it starts from, with the ECO
scripts of commit 2db6188 (unchanged in 0806ddd). It took 43 minutes to the
repaired database and 19 more for the finish.

The netlist comparison found the seven registers of the plan. The patch
session copied 37 gates and 3 registers, removed 26 gates of the old cones,
and routed 132 nets again::

  eco: 26 cells of the old cones removed: _128989_ _128863_ ...
  eco: chain 3 holds 1159 registers before the ECO
  eco: u_core.u_regfile.alert_mask_reg\[5\] in chain 3 between
    u_core.u_regfile.rsp_rdata_reg\[6\] and u_core.u_regfile.weight_reg\[7\]
  eco: u_core.u_regfile.alert_reg\[5\] in chain 3 between
    u_core.u_regfile.rsp_rdata_reg\[10\] and u_core.u_regfile.rsp_rdata_reg\[7\]
  eco: u_core.u_regfile.carrier_lock_seen_reg in chain 3 between
    u_core.u_regfile.lock_thresh_reg\[11\] and
    u_core.u_regfile.sub_freq_staged_reg\[15\]
  eco: chain 3 holds 1162 registers
  eco: 0 start cells moved

The new registers' clock pins went on three leaves of group 1's tree, each
below 8 loads before. On the extracted patched database the repair round
read the patch's own pins and found nothing to do::

  func, patched, slow: worst setup 0.436 ns, worst hold 0.343 ns
  func, patched, fast: worst setup 3.110 ns, worst hold 0.110 ns
  eco repair: worst setup on the patch's 184 pins 1.967 ns
  eco repair: worst hold on the patch's pins 0.150 ns
  eco repair: 0 cells added
  eco repair antenna round 1: 2 nets
  eco repair antenna round 2: 0 nets

The worst figures of the whole design above are the flow's nominal view;
the signoff command's extraction reads setup worse and is what counts. Two
diodes mended the two antenna nets. Extraction of the ECO's database split
no net, and the final database split none.

A first version of the repair round ran repair over the whole die, with
the start cells under dont_touch, on a trial ECO from run r17's routed
database. It stopped at a 1.0 net above the old round's wire length limit::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_127063_/A1' is dont_touch.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net net16468

Repair was therefore limited to the patch's pins, and runs only when they
need it. The same trial showed that each detailed route of the whole die
takes about 20 minutes, so the diodes wait for the repair round and only
the func round is run, with the chain links timed in it.

A partial run of the ECO's configuration (``--only frozen,goals``, 214 s)
on this build::

  PASS  frozen       5 of 5 items passed
        pass placement: 0 changes
        note: placement: frozen.except allows 26 changes
        pass cells_moved: 0 (at most 0)
        pass cells_added: 40 (at most 120)
        pass nets_rerouted: 239 (at most 300)
  figures: cells_added=40 cells_removed=26 cells_resized=0 cells_moved=0
    nets_rerouted=239

The goals of the locked limits were not measured by that partial run and
failed there for want of their figures.

Run r18
-------

Run r18 is ``make signoff THREADS=12 RUN=r18`` on a fresh clone of commit
0806ddd with an empty HOME. Its build folder held run r17's flow stages and
the ECO build above, which make kept by their input hashes, so it ran the
two signoff runs side by side at 6 threads each, then the views, the own
checks and the hand-off of both databases.

The 1.0 configuration gave SIGNOFF PASS with 29 checks passed in 113
minutes at 6 threads, every figure equal to run r17's, so the release 1.0
sources keep their verdict under the new ``make signoff``.

The ECO's configuration failed two checks, both on the pad ring::

  FAIL  drc          3 of 4 items passed, 4482 s
        fail rule/M4.b: 2 of '5.17. M4.b: Min. Metal4 space or notch:
          0.21 um.' at (1912.95, 137.56) in lanternfish
  FAIL  routing      4 of 6 items passed, 5244 s
        fail rules/Metal_Spacing/Metal5: 2 ...: spi_cs_n at 864.280
          2813.030 um, test_mode at 1694.283 2813.030 um
        fail rules/Minimum_Cut/Metal5: 2 ...: lane2_data[4] at 871.200
          137.007 um, lane2_data[7] at 1182.720 137.007 um

Every other check of the ECO that had reported passed, among them frozen,
equiv and rtl (the patched database against the patched RTL), bench and
gatesim (24 of 24, the patched bench on the ECO's netlists, the stagger
check on the chains included), crossings, slack, electrical, parasitics,
ir and mutants (by the design's own bench alone 95% in control logic).

The ECO's figures against release 1.0's, both from run r18 (the ECO's
from the first build, with the port wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO, first build
   * - cells added, removed, moved; nets rerouted
     -
     - 40, 26, 0; 239
   * - setup at slow: func (out_data binds), capture, shift
     - +0.248, +0.209, +1.238 ns
     - +0.228, +0.204, +1.243 ns
   * - hold at fast, every mode
     - +0.132 ns
     - +0.131 ns
   * - functional IR drop at 1x (worst rail), power
     - 0.363%, 69.28 mW
     - 0.363%, 69.30 mW
   * - clock slew, port registers against their mean
     - 85.4 ps, 0.381 ns
     - 88.3 ps, 0.379 ns
   * - cells at synthesis, cell area
     - 74,581, 1,384,407 um2
     - 74,683, 1,384,688 um2
   * - chain lengths
     - 1,140 to 1,191
     - 1,140 to 1,191 (chain 3 from 1,159 to 1,162)
   * - mutants (design's own bench alone), coverage
     - 90.0% and 75.0%; 98.8% and 98.6%
     - 93.3% and 95.0%; 98.8% and 98.6%

The func setup figure binds at ``out_data``, whose port nets are among the
38 that the first build wired, so it is expected to move back with them.
Shift IR and the hold-buffer share of the ECO's database come from the own
checks of run r18, which had not reached them when this was written.

All four routing faults lie on port nets, at the pins that the 1.0 finish
draws past each pad toward its bond pad, and the M4.b faults lie at the pin
of ``lane3_data[2]``. The port nets have no wires in the 1.0 final
database, and 38 of them have wires in the ECO's: the ECO's detailed route
of the whole die wired every port net that still held a global routing
guide to its pad. The 1.0 flow never routes after the finish has drawn the
ports.

Two fixes failed before the third was started. Taking the pins out of the
routing session stopped global routing (``GRT-0042: Pin clk does not have
geometries in a valid routing layer``). Holding the port nets as special
nets stopped the detailed router on their old guides (``DRT-0218: Guide is
not connected to design for net test_mode``). The ECO now removes whatever
wires a routing session gives the port nets, after each route (90894f8).
``make eco_lock_lost THREADS=8`` of 90894f8 rebuilt the ECO in the
development folder in 39 minutes and its finish in 18. It removed the wires
of 38 port nets after the patch's route and of 37 after the repair round's,
and found the same patch as before (no repair cells, two antenna nets). Its
final database has no port net with a wire, as in release 1.0, and
extraction split no net. A partial run (``--only frozen``, 210 s) passed
frozen on it with 40 cells added, 26 removed, 0 moved and 201 nets rerouted,
the 38 port nets fewer. No full sign-off of it has run yet, so the misses stand
in signoff/pending, and release 1.1 is not signed off.

The DRC with the kit's extra rules (``make eco_drc_extra``) was started on
the GDS of this first ECO build, which has the port wires above, and had
not finished either. The release run on the ECO's configuration was not
started.
