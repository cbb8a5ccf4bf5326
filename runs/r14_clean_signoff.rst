Whole sign-off of the review fixes, and the merged index register
=================================================================

Run r14 is ``make signoff THREADS=8 RUN=r14`` on a fresh clone of commit
89ec3d7 with an empty build folder and an empty HOME. It is the first clean
run with the changes that followed run r13:

* the RTL fixes of review faults C1 to C5 and C10 (reference fallback to a
  qualified lane, the combiner index counting on across a change of
  reference, the search set, REF_LANE writes, the reference judged at its
  wrap)
* the grid stage leaving out a second strap at a pad that pdngen's straps
  already reach
* the routed repair splitting nets over 600 um, raising its split buffers to
  buf_4 and buffering a flip-flop clock pin far from its driver
* the six reference change runs in the extra bench

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 45 s
     - 74,638 cells (signoff's count)
   * - floorplan, grid, placement
     - 2.8 min
     - chains 1,140 to 1,191
   * - tree and repair in capture, shift and func
     - 10 min
     -
   * - routing with antenna rounds
     - 41 min
     - no overflow; 0 violations
   * - repair rounds on the routed database
     - 54 min
     - func: 106 SRAM inputs buffered, 478 split buffers raised to buf_4,
       1,247 nets routed again, antenna rounds 67 and 1 nets; capture:
       6 SRAM inputs, 45 split buffers, 159 nets, antenna rounds 5 and 0
   * - finish
     - 11 min
     -

The build took 120 minutes and the signoff command 69.

Sign-off
--------

SIGNOFF FAIL with 28 checks passed; only rtl failed. DRC (591 rules and
density), LVS (290,834 instances, 88,920 nets), antenna, electrical, slack,
clocks, crossings, constrained, gatesim (24 of 24), equiv, grid, ir, power,
mutants and coverage passed. Every miss of run r13 is gone.

::

  FAIL  rtl          5 of 6 items passed, 2931 s
          fail registers: 66 of 9300 registers' next states differ from the
            RTL: u_core.c_addr[0], u_core.c_addr[10], u_core.c_addr[11],
            u_core.c_addr[12], u_core.c_addr[13] and 61 more
          note: 23 registers of the RTL have no partner: u_core.peak_lag[6],
            u_core.peak_lag[13], u_core.peak_lag[20], u_core.peak_lag[27],
            u_core.u_combiner.symbol_index[10] and 18 more

The registers without a partner are the eleven bits of the combiner's
``symbol_index`` and the top bits of ``peak_lag``, ``term_re`` and
``term_im``, which equal the bit below them. Synthesis merges each with an
equal register. The top bits come from RTL and synthesis scripts that are
unchanged since run r13, where the check passed. ``symbol_index`` is new: the C3 fix added ``last_index``,
which has the same reset and loads the same start index at every start, so
synthesis kept one register for both, and the 66 registers that differ
(``c_addr``, ``sum_index`` and the sums and correlator inputs fed by the
merged top bits) all read it or those bits.

Commit d656bb8 removes the duplicate: ``symbol_index`` carries the count
across a change of reference, and ``last_index`` is gone. It was judged
three ways before the release run:

* ``signoff run --only rtl`` of d656bb8's RTL against run r14's final
  netlist: PASS, 7 of 7 items (579 s), with 302 of 29,213 compare points
  resting on 20,000 random cycles (the carrier loop's multiplier products)
* ``make place`` on a fresh clone of d656bb8 and ``signoff run --only rtl -D
  stage=place``: PASS, 7 of 7 items (537 s); synthesis gives 74,607 cells
* CI of d656bb8: bench (20 of 20), coverage (98.8% lines, 98.6% branches)
  and mutants (28 of 30, 19 of 20, the same survivors) pass

A rebuild from d656bb8 gives an equal netlist, not the same one (ABC maps
57 fewer cells), so run r14's database is what commit 89ec3d7 builds, and
d656bb8's RTL is proved to match it.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r13
     - Run r14
   * - setup at slow (func, mbist, capture)
     - +0.391 ns
     - +0.183 ns (``u_correlator.level_lane_reg[1]`` to ``peak_im_reg[163]``)
   * - out_data setup at slow
     - +0.406 ns
     - +0.198 ns (``out_data[6]``)
   * - capture recovery at slow
     - -0.333 ns on 35 endpoints
     - +0.103 ns (``rst_n`` to ``u_cordic.rotation_im_reg[7]``)
   * - setup at slow, shift
     - +0.895 ns
     - +1.250 ns
   * - hold at fast, every mode
     - +0.120 ns
     - +0.133 ns (``u_lane_port_2.sample_q_reg[2]`` to ``u_demod_2.x_re_reg[7]``)
   * - ``spi_cs_n`` bound into the SPI reset (recovery at slow)
     - met
     - +0.826 ns
   * - port registers of ``clk`` against their mean
     - 0.354 ns
     - 0.364 ns
   * - clock slew at typical
     - 154.6 ps
     - 95.0 ps
   * - electrical
     - 21 slew misses, 1 load miss at slow
     - passed
   * - DRC
     - TV2.a 46, TV2.b 169
     - passed
   * - functional IR at 1x, VDD and VSS
     - 0.36% and 0.34%
     - 0.367% and 0.365% (69.4 mW)
   * - cell area
     - 1,378,512 um2
     - 1,383,892 um2

The setup margin at slow fell to +0.183 ns, below the flow's own aim of
+0.3 ns in every mode. The worst paths are the correlator's peak compare
and the symbol port's ``out_data[6]``. The limit (0 ns with the
specification's 0.3 ns uncertainty and 5% OCV) is met, and no repair has
been aimed at the margin.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run r13
     - Run r14
   * - utilization (cells and SRAMs over the core less the corner)
     - 52.27%
     - 52.38%
   * - hold and delay cells, share of cell area
     - 1.65%
     - 1.49% (20,595 um2)
   * - shift IR at 1.25 times, VDD and VSS
     - 0.381% and 0.348%
     - 0.385% and 0.358%
   * - chains flushed on the final netlist
     - 8 (1,136 to 1,191)
     - 8 (1,140 to 1,191)

Every own step passed, 18 of 18: the views, the routed database check, the
power source check, shift IR, the chain flush on the final netlist, the six
runs of ``make bench_review`` at RTL, the SRAM gate on the final netlist
(661 s in Icarus), the four-state reset check on the final netlist and the
GDS keep-out check, each with its failing case, and the hand-off with its
failing case. The hand-off manifest names commit 89ec3d7 "with uncommitted
changes". The one change is runs/signoff.csv, which the signoff step's
``--record`` writes.

Release run
-----------

Run r14r is ``signoff run signoff/lanternfish.toml --release -j 8`` in a
checkout of d656bb8 whose build folder is run r14's. It passed 29 checks
(lock, design, size, structure, equiv, antenna, bench, placement,
crossings, grid, coverage, macros, parasitics, electrical, slack, corners,
power, ir, routing, exceptions, constrained, clocks, sdc, gatesim, rtl,
mutants, drc, lvs, goals) and failed one::

  FAIL  record       16 of 17 items passed, 0 s
          fail setup_slack_ns: 0.10256, recorded as -0.33303 (within 0.2)
  SIGNOFF FAIL lanternfish (not signed off): 29 passed; failed: record

The checkout held run r13's runs/signoff.csv, since run r14's figures,
written by its ``--record``, had not yet been committed. Commit 4b4de93
commits them, and the same release run in a checkout of 4b4de93 on run
r14's build gave::

  PASS  record       17 of 17 items passed
  SIGNOFF PASS lanternfish

with every check of the first attempt passing again (LVS 4,364 s, the
whole run 73 minutes at 9 threads, beside CI).

At the release the extra bench does not count, and the design's own bench
alone caught 27 of 30 mutants and 15 of 20 in control logic (limits 85% and
70%). Five mutants that survive it are caught only by the extra bench: the
group gate enable and the stagger count of ``lf_clock_reset`` (12, 90 and
98, caught by the stagger run) and the combiner's late change and skip (95
and 110, caught by the reference timing run).
