Runs r26 and r27: the split spare tie net, and release 2.0 signed off
=====================================================================

Run r25 left release 2.0 one check short of sign-off: the extractor gave
spare_tie_48_net, the tie-low net of spare set 48, partial parasitics at
every corner (runs/r25_release_2_0_repairs.rst). Run r26 changed the finish
stage alone and ran ``make signoff`` on run r25's earlier stages. Run r27
signed off the same build with the pending row removed, and run r27r is the
release run of that build.

Cause
-----

OpenRCX, in the flow and in the sign-off command alike, puts a net's wire
paths in order before it builds resistors. The router writes every segment
and via as a path of its own. On spare_tie_48_net, three Metal2 segments,
a Via1 to the NAND2 and a Via2 to the Metal3 trunk meet at
(1896.48, 1412.04) um, and the ordered net left the tie cell's stub up to
its L_LO via without a resistor to that point::

  *RES
  1 *151002:L_LO *64303:6 21.1968
  2 *151013:S *64303:14 40
  ...

Node 6 joins nothing else. The same wire, encoded again in the order of
the routed database, split the same way. Variants of it, each extracted on
run r25's final database (26 s an extraction), gave:

.. list-table::
   :header-rows: 1

   * - Wire of spare_tie_48_net
     - Nets split (48 and 49)
   * - as routed, or encoded again in the same order
     - 1 of 2
   * - without the Metal2 patch at the junction (inside the wire)
     - 1 of 2
   * - without the Metal2 segment to the NAND2's second pin
     - 1 of 2
   * - without the Via1 to the NAND2 at the junction
     - 0 of 2
   * - the stub's path first
     - 0 of 2
   * - the two collinear Metal2 segments joined into one
     - 0 of 2

Only the last variant keeps every shape and needs no rule about order, so
it became the fix.

Fix
---

After the finish routes the split nets again, it writes a DEF, and
flow/merge_wires.py lists each of those nets' items with the segments of
one layer and track joined where they overlap or touch. It stops on a
width, an extension, a taper or a mask that it does not expect. The finish
encodes each net again from that listing, so the shapes are the same, and
the make recipe still extracts the final database and stops on any net left
split (572ae17). From the finish log of run r26::

  split_nets: 1 of 80478 nets split
  finish: 1 nets split in extraction: spare_tie_48_net
  merge_wires: spare_tie_48_net 13 segments into 9
  split_nets: 0 of 80478 nets split

Runs
----

Run r26 is ``make signoff THREADS=14 RUN=r26`` on 572ae17. The stages up to
the repair rounds were run r25's, kept by their input hashes, and the finish
(26 minutes) and the views ran again. The parasitics check passed at every
corner and failed only on the pending row, which now had nothing under it::

  FAIL  parasitics   3 of 4 items passed, 465 s
          fail pending/*: nothing fails under the pending row lanternfish:parasitics:*: remove the row

The run was stopped in DRC and LVS once 21 checks had passed, and the 17
own steps before the hand-off had all passed. The row was removed (aad8ad1).

Run r27 is ``make signoff THREADS=14 RUN=r27`` on aad8ad1, on run r26's
build folder, in which nothing was built again. It gave SIGNOFF PASS in
73 minutes, and all 20 steps of the script passed::

  PASS  parasitics   3 of 3 items passed, 615 s
  PASS  lvs          23 of 23 items passed, 3874 s
  PASS  drc          3 of 3 items passed, 4376 s
  SIGNOFF PASS lanternfish: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote runs/signoff.csv again with the same content as run
r25's, and the report's figures equal run r25's: setup +0.155 ns at slow
(capture recovery from ``rst_n``), hold +0.115 ns at fast, 45.98 mW,
functional IR drop 0.23% and 0.22%, 63,713 cells at synthesis. The paths
from ``scan_en`` in capture keep +0.248 ns at slow. The own checks read
52.30% utilization, 4.07% hold and delay cells, 0.410% and 0.383% shift IR
drop at 1.25x and chains of 1,140 to 1,191 flip-flops, all eight flushed.

Release run r27r
----------------

Run r27r is ``signoff run signoff/lanternfish.toml --release -j 11`` in a
fresh clone of aad8ad1 whose build folder is run r27's, with its own output
folder. It gave SIGNOFF PASS in 72 minutes, beside the CI of aad8ad1 on
three threads::

  PASS  lvs          23 of 23 items passed, 3160 s
  PASS  drc          3 of 3 items passed, 3508 s
        note: the kit's extra rules were not run: this is a release of over
          10,000 cells
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lanternfish: 30 passed; not applicable: frozen, rebuilt, levels, faults

The mutants check kept the three survivors that the specification argues
equivalent by hand (its section on verification), and the rtl check left
302 of 29,222 compare points, the carrier loop's multiplier products, to
random cycles rather than a proof, as in every earlier run.

What went unchecked
-------------------

The layout of runs r26 and r27 is run r25's but for the wire of one net,
whose shapes are the same, so the timing and power figures were compared
with run r25's and not read again path by path. The clock tree rows of the
README stay run r24's. The capture recovery from ``rst_n`` (+0.155 ns) and
the ``scan_en`` paths (+0.248 ns) meet the limits but miss the flow's aim
of +0.3 ns. The make targets outside ``make signoff`` (``make
timing_modes``, ``make bench_long``) were not run on this database, nor
were the kit's extra DRC rules. No run built release 2.0 from an empty
build folder with the new finish.
