Whole sign-off with the spi_cs_n bound, pad straps and clock layers
===================================================================

Run r13 is ``make signoff THREADS=8 RUN=r13`` on a fresh clone of commit
3dfc52c with an empty build folder and an empty HOME. It is the first clean
run with the changes that run r12 called for:

* the locked limits with a cell ceiling of 150,000, a 20 ns bound on
  ``set_max_delay`` and the die area as a goal
* ``spi_cs_n`` bounded at 20 ns from ``spi_sclk`` into its core synchronizer
  (with hold cut), in place of the false path that cut it, and both
  synchronizer stages placed at the ``spi_cs_n`` pad
* a strap from each core supply pad to its ring, the sign-off drop analysis
  fed where those straps land in the pads
* clock nets routed on Metal3 to Metal5, and a leaf for every 200 um of the
  symbol port registers (five leaves) in place of two leaves of 650 um
* the symbol port branch set 0.25 ns before the other registers (0.35 ns
  before)
* the stitching and SRAM input fixes that followed run r12
* four lane clock phases in every bench run, the stagger run and the SRAM
  gate testbench

The first attempt, on commit 3c02ec8, stopped in routing::

  [INFO GRT-0012] Found 127 antenna violations.
  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net core_clk

With the clock nets held above Metal2, the pad clock net, which the tree
stage keeps with dont_touch, needed a diode. The antenna repair now lifts
dont_touch while diodes go in (commit 3dfc52c), and the run was started
again from a fresh clone. The signoff step of that second run refused its
folder (``build/signoff/lanternfish holds files that signoff did not
write``), because the stopped attempt's signoff process had written two
files into the new checkout. The same ``signoff run signoff/lanternfish.toml
-j 8 --record --out build/signoff/lanternfish`` was then run in the same
checkout after the folder was emptied, and ``make handoff RUN=r13`` and
``make handoff_bad`` were run again once its report existed.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Result
   * - synthesis
     - 69 s
     - 74,536 cells
   * - floorplan, grid, placement
     - 6.1 min
     - ten supply pad straps; chains 1,136 to 1,191
   * - tree and repair in capture, shift and func
     - 13.5 min
     - five symbol port leaves; slow setup +0.019 ns, fast hold +0.148 ns
       (placement parasitics)
   * - routing with antenna rounds
     - 52 min
     - global route -1.18 ns setup at slow, no overflow; 0 violations
   * - repair rounds on the routed database
     - 47 min
     - func: 117 SRAM inputs and 8 read-data nets buffered, 405 nets routed
       again; capture: 58 nets; 0 router violations, 0 antenna nets
   * - finish
     - 11 min
     -

The build took 131 minutes and the signoff command 61.

Sign-off
--------

SIGNOFF FAIL with 25 checks passed; drc, slack, clocks and electrical
failed. Every check that failed in run r12 now passes: crossings, antenna,
and the constrained check with ``spi_cs_n`` bounded in func and mbist. LVS
passed (290,581 instances, 88,598 nets), as did rtl, gatesim (every design
run on both netlists with four lane clock phases), equiv, grid, ir, power,
mutants and coverage.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r12
     - Run r13
   * - setup at slow (func, mbist, capture)
     - +0.416 ns
     - +0.391 ns (``u_correlator.level_reg[33]``)
   * - setup at slow, shift
     - +0.802 ns
     - +0.895 ns
   * - capture recovery at slow
     - +1.235 ns
     - -0.333 ns on 35 endpoints
   * - hold at fast
     - +0.125 ns
     - +0.120 ns (func), +0.130 ns (capture and shift)
   * - out_data setup at slow
     - +0.739 ns
     - +0.406 ns
   * - port registers of ``clk`` against their mean
     - 0.443 ns
     - 0.354 ns
   * - clock slew at typical
     - 145.2 ps
     - 154.6 ps
   * - electrical
     - 2 SRAM slew misses at slow
     - 21 slew misses at slow, 1 load miss; no SRAM pin
   * - antenna
     - 1 net
     - passed
   * - crossings and constrained
     - 1 synchronizer; 4 'tool:' rows
     - passed
   * - DRC
     - passed
     - TV2.a 46, TV2.b 169
   * - functional IR at 1x, VDD and VSS
     - 0.43% (fed at ring straps)
     - 0.36% and 0.34% (fed in the supply pads)

The four misses, with the tool's lines::

  rule/TV2.a: 46 of '5.24. TV2.a : Min. and max. TopVia2 width: 0.9 um'
    at (2583.60, 2559.82) ...
  rule/TV2.b: 169 of '5.24. TV2.b : Min. TopVia2 space: 1.06 um' ...
  recovery/capture/slow_1p08V_125C: -0.33303 ns (at least 0), rst_n to
    u_core.u_deskew_2.read_word_reg[36]/RESET_B; 35 of 9290 endpoints miss
  slew/func/slow_1p08V_125C: 21 pins over; worst fanout24343/A 2.635 ns
    (at most 2.507)
  capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout27772/X
    396.3 fF (at most 300)
  slew/func/typ_1p20V_25C: 154.57 ps (at most 150),
    u_core.u_regfile.iq_slip_reg[3]/CLK; 1 of 9295 pins over

The DRC markers lie only at the three VSS pads on the east and west sides
(u_pad_vss_east_0, u_pad_vss_east_1, u_pad_vss_west). pdngen's own straps
already reached those pads, and the new strap beside each one put its
TopVia2 array over pdngen's. The grid stage now leaves a pad that the grid
already reaches, which at the current floorplan means exactly these three;
the feed points of the drop analysis do not change.

The recovery, slew and load misses share one cause. The capture reset tree
and a few select nets run through buf_1 buffers on nets of 600 to 1,000 um,
largely on Metal2 (net27778 with 728 um on Metal2, net27771 with 614 um).
The antenna rounds that follow each routed repair put up to 11 diodes on such
a net, after the repair had judged it, so its load and slew grew past the
limits, and the reset path through six buf_1 stages missed recovery. The
routed repair now splits nets over 600 um before the antenna rounds.

The clock slew miss is one flip-flop (``u_regfile.iq_slip_reg[3]``) that
the tree left on an upper tree net, 772 um from its buf_8 driver; it read
145.2 ps in run r12 and 154.6 ps with the clock held above Metal2. The routed
repair now puts a buf_8 beside any flip-flop clock pin more than 500 um from
its driver, which on this database is this pin only.

The longest Metal2 runs on the final database are now signal nets (a 9-pin
select net with 1,019 um, then 835, 728 and 707 um); no clock net is among
the 25 longest, where run r12 had five (the pad clock net with 988 um, a
symbol trunk with 755 um and the symbol leaf with 733 um). None breaks an
antenna rule.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run r12
     - Run r13
   * - utilization (cells and SRAMs over the core less the corner)
     - 52.26%
     - 52.27% (cells 1,378,512 um2)
   * - hold and delay cells, share of cell area
     - 1.62%
     - 1.65%
   * - shift IR at 1.25 times, VDD and VSS
     - 0.495% and 0.398%
     - 0.381% and 0.348%
   * - chains flushed on the final netlist
     - 8 (1,136 to 1,191)
     - 8 (1,136 to 1,191)

Every own step passed except ``bench_review``, whose five runs fail on the
frozen RTL as listed in signoff/pending: the views, the routed database
check, the power source check, shift IR, the chain flush, the SRAM gate on
the final netlist (521 s in Icarus), the four-state reset check and the GDS
keep-out check, each with its failing case, and the hand-off with its
failing case (after the signoff report existed).

The mutant check passed, 28 of 30 and 18 of 20 in control logic, with four
survivors: the output limiter compare, ``level_index`` and ``operand_valid``
never reset (each taken as equivalent, with its reason in the
specification), and the correlator's read address match, which a bench run
added after this run now catches.

Not run in r13: the bench runs added after commit 3dfc52c (search at its
operating point with two seeds, read priority, the lane input clock stops)
at gate level, and the kit's extra DRC rules, which a release of this size
leaves out.
