Sign-off with the split net routed again, and release 1.0
=========================================================

Run r16 is ``make signoff THREADS=8 RUN=r16`` on a fresh clone of commit
6a77ebb with an empty HOME. Its build folder held the flow stages of run
r15, which were built from an empty folder by a clean ``make signoff`` of
382d6a5. The stages from synthesis to the ECO have the same inputs in both
commits, so make kept them by their input hashes and ran the finish stage
(with the new reroute of split nets), the signoff command, the views, the
own checks and the hand-off. Every stage ran at 8 threads, and runs repeat
exactly at a fixed thread count.

Build
-----

The finish stage took 14 minutes. Extraction of the ECO's database listed
one split net, ``net17906``, as in run r15. Its wire was removed and routed
again (0 router violations, 0 antenna violations), and extraction of the
final database left 0 of 88,358 nets split.

Sign-off
--------

SIGNOFF PASS with 29 checks passed, in 55 minutes::

  PASS  parasitics   3 of 3 items passed, 373 s
  PASS  slack        78 of 78 items passed, 461 s
  PASS  rtl          7 of 7 items passed, 2440 s
  PASS  lvs          23 of 23 items passed, 3289 s
  SIGNOFF PASS lanternfish: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Its figures went to runs/signoff.csv (committed in 107484f). Every step of
``make signoff`` passed, 19 of 19: the views, the routed database check, the
power source check, shift IR, the chain flush on the final netlist, the six
runs of ``make bench_review``, the SRAM gate on the final netlist, the
four-state reset check on the final netlist and the GDS keep-out check, each
with its failing case where it has one, and the hand-off with its failing
case. The hand-off manifest names commit 6a77ebb "with uncommitted
changes", which is runs/signoff.csv as written by ``--record``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r14
     - Run r16
   * - setup at slow, core clock register to register (func, mbist, capture)
     - +0.183 ns
     - +0.513 ns (``u_correlator.job_step_reg[0]`` to ``step_reference_reg[0]``)
   * - out_data setup at slow (func, mbist)
     - +0.198 ns
     - +0.248 ns (``out_data[6]``)
   * - capture recovery at slow
     - +0.103 ns
     - +0.209 ns (``rst_n`` to ``u_demod_3.phase_term_reg[6]``)
   * - setup at slow, shift
     - +1.250 ns
     - +1.238 ns
   * - hold at fast, every mode
     - +0.133 ns
     - +0.132 ns
   * - port registers of ``clk`` against their mean
     - 0.364 ns
     - 0.381 ns
   * - clock slew
     - 95.0 ps
     - 85.4 ps
   * - functional IR drop at 1x, VDD and VSS
     - 0.367% and 0.365%
     - 0.363% and 0.351% (69.3 mW)
   * - shift IR drop at 1.25x, VDD and VSS
     - 0.385% and 0.358%
     - 0.384% and 0.354%
   * - utilization (cells and SRAMs over the core less the corner)
     - 52.38%
     - 52.39%
   * - hold and delay cells, share of cell area
     - 1.49%
     - 1.54% (21,268 um2)
   * - cells at synthesis (signoff's count)
     - 74,638
     - 74,581
   * - cell area
     - 1,383,892 um2
     - 1,384,407 um2

Setup at slow keeps the flow's aim of +0.3 ns on every register-to-register
path of the core clock. Two port paths stay below it, with the limit met:
``out_data[6]`` at +0.248 ns and the capture-mode recovery from ``rst_n``
at +0.209 ns.

Release run
-----------

Run r16r is ``signoff run signoff/lanternfish.toml --release -j 7`` in a
fresh clone of commit 107484f (commit 6a77ebb with run r16's
runs/signoff.csv), whose build folder is run r16's. It ran beside the last
own steps of run r16 and took 52 minutes::

  PASS  drc          3 of 3 items passed, 2140 s
          note: the kit's extra rules were not run: this is a release of
            over 10,000 cells
  PASS  mutants      2 of 2 items passed, 2892 s
  PASS  lvs          23 of 23 items passed, 3125 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lanternfish: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

Commit 107484f is release 1.0.

At the release only the design's own bench counts, and eight mutants
survive it (limits met, 27 of 30 and 15 of 20 in control logic caught):

* 12, 90 and 98 in the group gate enable and stagger count of
  ``lf_clock_reset``, caught by the stagger run of the extra bench
* 95 and 110 in the combiner's late change and skip, caught by the
  reference timing run of the extra bench
* 18 (a constant bit of the output limiter), 29 (``level_index`` without
  reset) and 108 (``operand_valid`` without reset), argued equivalent in the
  specification by hand and not proved by the tool

The rtl check is not a full proof: 302 of 29,213 compare points (the carrier
loop's multiplier products) rest on 20,000 random cycles.
