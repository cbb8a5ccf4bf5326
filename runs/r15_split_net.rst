Whole sign-off of the merged index fix, and a net split in extraction
=====================================================================

Run r15 is ``make signoff THREADS=8 RUN=r15`` on a fresh clone of commit
382d6a5 (RTL of d656bb8) with an empty build folder and an empty HOME. The
build took 113 minutes and the signoff command 68.

Result
------

SIGNOFF FAIL with 28 checks passed and one failed, parasitics. The rtl
check, which failed run r14 on the merged register, passes (7 of 7 items),
as do DRC, LVS, antenna, electrical, slack, clocks, gatesim and mutants::

  FAIL  parasitics   0 of 3 items passed, 706 s
          fail slow_1p08V_125C: 1 of 88358 loaded nets have no or partial
            parasitics (unrouted or open?): net17906
  PASS  lvs          23 of 23 items passed, 4047 s
  SIGNOFF FAIL lanternfish (not signed off): 28 passed; failed: parasitics

Cause
-----

``net17906`` is driven by the placement buffer ``place17906`` and has eight
loads in two rows. In the extracted resistor network, the three loads in
the upper row (``_119330_/B``, ``_119331_/A2`` and ``_119413_/A2``) form a
tree of their own with no resistor to the driver. The routed wire is whole.
Decoded from the database, its Metal2 segments run from the driver's branch
at (2102.40, 1286.88) up to (2102.40, 1291.08) and on to all three pins,
and LVS, which reads the layout, finds the net whole. The wire came from the
routing stage and was not touched by the ECO. The flow's own extraction of
the routed database (the SPEF that the ECO times on) splits the net the same
way, so the repair rounds timed those three loads without their wire.

Fix
---

Commit 6a77ebb adds a step to the finish stage. It extracts the ECO's
database and lists every net whose extracted network leaves a pin apart from
the others (flow/split_nets.py). Those nets lose their wires and are routed
again, and antennas are checked on the result. The final database is then
extracted once more, and the stage stops if a net is still split.

On run r15's ECO database, the list held exactly ``net17906``. The reroute
took 9.5 minutes at 6 threads and ended with 0 router violations and 0
antenna violations, and extraction of the result left 0 of 88,358 nets split.
The script finds no split net in the SPEF of run r14's first repair round
(run r14 passed parasitics), and it fails on an empty SPEF.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Run r14
     - Run r15
   * - synthesis, cells (signoff's count)
     - 74,638
     - 74,581
   * - setup at slow, func and mbist
     - +0.183 ns
     - +0.248 ns
   * - setup at slow, capture
     - +0.183 ns
     - +0.209 ns
   * - setup at slow, shift
     - +1.250 ns
     - +1.237 ns
   * - hold at fast, every mode
     - +0.133 ns
     - +0.132 ns
   * - port registers of ``clk`` against their mean
     - 0.364 ns
     - 0.381 ns
   * - clock slew
     - 95.0 ps
     - 85.4 ps
   * - functional IR drop at 1x
     - 0.367%
     - 0.363% (69.3 mW)
   * - rtl check
     - fail, 66 registers
     - pass
   * - parasitics
     - pass
     - fail, 1 net

The project's own steps of run r15 were stopped after the signoff command,
since run r16 repeats them on the fixed database.
