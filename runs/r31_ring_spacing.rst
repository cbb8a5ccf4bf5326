Run r31: core ring lines 5 um apart on TopMetal2
=================================================

The core ring's two lines are 10 um wide and stood 4 um apart, so its north
and south segments on TopMetal2 broke TM2.bR, the kit's 5 um of space beside
a line wider than 5 um over a parallel run of more than 50 um. Run r31 is the
``make signoff`` of the ring with 5 um between its lines, built from an
empty build folder.

Fault
-----

The ring's TopMetal2 segments run the whole width of the core, 2,241 um, at
4 um. The sign-off drc passed them in every earlier run, because the kit's
deck forms the rule as a separation of TopMetal2 from its own wide part with
shielding on: a wide line's own copy stands on its edge and hides it from a
wide neighbour, and only a narrow line beside a wide one is flagged. A
stream of the pdn stage with the old spacing shows it::

  kit deck, table topmetal2, deep and flat modes: no marker
  case of two lines 100 um long, 4 um apart:
    10 um and 10 um wide: no marker
    10 um and 3 um wide:  TM2.bR (300,14;200,14)/(200,10;300,10)

Fix
---

``ring_spacing`` is 5 um in flow/settings.tcl (2b3f225). The supply pad
straps follow the ring, and the power source points of the configuration,
which scripts/power_sources.tcl writes from the database, came out the same.

signoff/rules/topmetal2_space.drc states the rule with the separation
transparent, and the configuration runs it as an own deck of the sign-off
drc. On the stream of the pdn stage with 4 um, ``signoff run --only drc``
with that deck gave::

  fail own/topmetal2_space/TM2.bR: 2 of 'Min. space beside a line wider
    than 5.0 um, over a run of more than 50.0 um, is 5.0 um' at
    (1474.80, 354.44) in lanternfish, (1474.80, 2593.96) in lanternfish

which are the two ring gaps, and on the stream with 5 um it flags nothing.
``make topmetal2_space_bad`` runs the deck on a generated case in CI and in
``make signoff``: the pair 4 um apart must be flagged in both directions and
the pair 5 um apart must not.

The same runs of the bench gained ``review_carrier_negative`` (6dd6aed), so
that a CAR_FREQ that drops bit 31 of the carrier loop's frequency term
fails. It is not part of the layout change.

Run r31
-------

Run r31 is ``make finish THREADS=12`` in an empty build folder, started with
flow inputs equal to 2b3f225's, followed by ``make signoff THREADS=14
RUN=r31`` on 6dd6aed, which found every stage up to date. Synthesis took
67 s, placement 200 s, the clock tree 1,409 s ahead of its three repair
rounds, routing 2,003 s, the two repair rounds 2,538 s,
the clock slew stage 59 s (``clock slew: 0 drivers resized``) and the
finish 623 s. No net was split in extraction. Synthesis, placement and the
tree came out as in run r30 (63,727 cells, the same chains, the same
capture spread), since the ring lies outside the core.

The sign-off gave SIGNOFF PASS in 5,156 s, most of it in LVS::

  PASS  drc          4 of 4 items passed, 2788 s
  PASS  lvs          23 of 23 items passed, 5144 s
  SIGNOFF PASS lanternfish: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The drc's items are the own deck (one rule ran, no marker), the GDS held to
the database, and the kit's deck. All 21 steps of the script passed, the
packaging set included, and the pad order and bonding list that the
hand-off wrote equal those of the integration notes. The mutants check kept
survivors 18, 29 and 109.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (run r30)
     - Run r31
   * - TopMetal2 ring lines, space (um)
     - 4 (TM2.bR broken, not flagged)
     - 5 (own deck, no marker)
   * - setup at slow: core registers, out_data, capture recovery, shift (ns)
     - +0.522, +0.337, +0.319, +1.354
     - +0.509, +0.331, +0.201, +1.359
   * - setup at slow from scan_en (capture, ns)
     - +0.339
     - +0.339
   * - hold at fast (ns)
     - +0.114
     - +0.108
   * - worst register clock slew at typical (ps)
     - 117.0
     - 118.6
   * - mean clk arrival in capture, slow and fast (ns)
     - 2.91, 1.24
     - 2.90, 1.23
   * - power on the sustained workload (mW)
     - 46.21
     - 46.19
   * - IR drop in func; in shift at 1.25x, VDD and VSS
     - 0.23%; 0.396%, 0.373%
     - 0.23%; 0.396%, 0.370%
   * - utilization; hold and delay cells
     - 52.32%; 4.15%
     - 52.32%; 4.15%

The routing and its repair rounds differ from run r30's, and the capture
recovery from ``rst_n`` to u_deskew_0's read_word registers now keeps
+0.201 ns, under the flow's aim of +0.3 ns, though above zero. The worst
core register path is the correlator's job_step to step_reference
(+0.509 ns) and out_data[6] the worst in func (+0.331 ns).

Release run r31r
----------------

Run r31r is ``signoff run signoff/lanternfish.toml --release -j 9`` in a
clean clone of f69957b, the README of release 2.3, on run r31's build. It
gave SIGNOFF PASS in 4,650 s, and its record check compared the build with
run r31's runs/signoff.csv::

  PASS  drc          4 of 4 items passed, 3018 s
  PASS  lvs          23 of 23 items passed, 4650 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS lanternfish: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The CI of f69957b passed 18 of 18 steps in 937 s at six threads beside it.

What went unchecked
-------------------

The SRAM clock pins' slew was not
read, and ``make timing_modes``, ``make bench_long`` and the kit's extra DRC
rules were not run on this database. The own deck states one rule of the
kit again; no other rule of the kit's deck was compared with its rule
manual.
