# Lanternfish-CSC

Lanternfish-CSC is a packaged receiver chip in IHP SG13G2 that combines the
complex soft symbols of four antennas of a deep-space ground array. Each lane
tracks its square-wave subcarrier with a Costas loop and its symbols with a
transition-tracking loop, and stores complex soft symbols in a 2,048-symbol
deskew buffer of two 1024x32 SRAMs. A correlator aligns every lane to the
other lanes in delay and phase, the lanes are rotated, weighted and summed,
and one carrier loop on the sum delivers 8-bit soft symbols at up to
2 Msym/s on a forwarded 100 MHz output port. An SPI slave sets the loops,
delays and weights, and an MBIST controller tests the eight SRAMs. The chip
runs at 100 MHz inside a ring of 74 pads, and its scan chains shift in four
groups on staggered 25 MHz clocks.

![routed design](runs/route.png)

The documents in doc/ are the specification (with its floorplan, clocking
and budgets), the interface manual of ports and registers, the design review
table, the reference model, the integration notes with the pad order and
bonding list, and the ECO record of release 1.1.

## Releases

| Release | Commit | Sign-off run | Release run | How to rebuild |
|---|---|---|---|---|
| 1.0 | 107484f | r17 (`make signoff` of f02618a) | r16r | `make signoff` in a checkout of 107484f |
| 1.1 | dcb02af | r21 (`make signoff` of dcb02af) | r21r | `make signoff` in a checkout of dcb02af |
| 2.0 | aad8ad1 | r27 (`make signoff` of aad8ad1) | r27r | `make signoff` in a checkout of aad8ad1 |
| 2.1 | f4bc8ec | r29 (`make signoff` of 12a724e) | none finished (r29r stopped after 17 passed checks) | `make signoff` in a checkout of f4bc8ec |
| 2.2 | 892c531 | r30 (`make signoff` of 6bdff8c) | r30r | `make signoff` in a checkout of 892c531 |
| 2.3 | f69957b | r31 (`make signoff` of 6dd6aed) | r31r | `make signoff` in a checkout of f69957b |

Run r17 built commit f02618a, which changes only documents, run records and
pictures after 107484f, from an empty build folder. Run r16 had passed
first, on commit 6a77ebb with run r15's stages, and its release run r16r was
made on 107484f, which is 6a77ebb with run r16's runs/signoff.csv. Release
1.1 was built as an ECO on release 1.0's final database, so `make signoff`
of dcb02af builds release 1.0, then the ECO, and signs off both. Release
1.1's change is folded into the RTL, bench and documents of release 2.0,
whose `make signoff` runs one configuration and no ECO. Releases 2.1 and
2.2 are release 2.0 with a fault of the combiner mended in each, laid out
again. Release 2.3 is release 2.2 with the core ring's two lines 5 um apart
on TopMetal2, laid out again from an empty build folder. The build folders
of runs r27, r29 and r30 were not empty: see Status.

## Status

Release 2.3 is signed off. Run r31 built every stage from an empty build
folder with `make finish THREADS=12`, with the flow inputs of 2b3f225, and
`make signoff THREADS=14 RUN=r31` on 6dd6aed found them up to date and gave
SIGNOFF PASS with 29 checks. All 21 steps of the script passed, the
packaging set included (runs/r31_ring_spacing.rst). Release 2.3 is
f69957b, which adds run r31's runs/signoff.csv, picture, record and
integration notes and the README to 6dd6aed, and its packaging set is run
r31's. Its release run r31r (`signoff run --release` in a clean clone of
f69957b on run r31's build) gave SIGNOFF PASS with 30 checks.

Release 2.3 mends the core ring, whose two TopMetal2 lines, each 10 um
wide, stood 4 um apart along the north and south sides of the core in
every earlier release. That breaks the kit's TM2.bR (5 um beside a line
wider than 5 um over a run of more than 50 um), which the kit's deck does
not flag between two wide lines, so the sign-off drc passed it. The lines
are now 5 um apart, and the sign-off configuration runs TM2.bR in the form
that the kit states it as an own deck of its drc (signoff/rules), which
flags the two ring gaps of the old layout and nothing in run r31's GDS
(specification, Power grid and IR drop). The bench also gained the review
run `review_carrier_negative`, which reads CAR_FREQ under a -2 kHz carrier
offset, since no test saw bit 15 of CAR_FREQ. Function, register map, pad
order, outline and pinout are release 2.2's.

Release 2.2 is signed off. Run r30 built every stage again from synthesis
with `make finish THREADS=12`, since the RTL had changed, in a build folder
that held run r29's stages, and `make signoff THREADS=14 RUN=r30` on
6bdff8c, the same RTL, gave SIGNOFF PASS with 29 checks on it. All 20 steps
of the script passed, the packaging set included. Release 2.2 is 892c531,
which adds run r30's runs/signoff.csv, picture, record and integration
notes and this README to 6bdff8c, and its packaging set is run r30's. Its
release run r30r (`signoff run --release` in a clean clone of 892c531 on
run r30's build) gave SIGNOFF PASS with 30 checks. Release 2.1
(f4bc8ec, run r29) and release 2.0 (aad8ad1, runs r27 and r27r) stay as
they were signed off, and are superseded by release 2.2.

Release 2.2 mends a fault of release 2.1's combiner: out of a time with no
lane qualified, a strobe of the lane that was handing the reference role
over could start the first symbol and take k from its own write index, so
that every lane was read at the wrong place in its buffer until the next
such time (specification, Combiner; runs/r30_gap_handover.rst). The review
run `review_gap_handover` fails on release 2.1's RTL and passes on 2.2's.
Release 2.1 mended the late partner of a reset reference
(runs/r28_partner_behind.rst). Everything else that software sees is
release 2.0's, and VERSION stays 0x0202, since the locked bench holds it.

Release 2.0 is a base-layer revision of release 1.1 that cuts functional
power by clock gating and puts spare cells into the base layers. Function,
register map, pad order, outline and pinout are release 1.1's. Releases
2.1 and 2.2 keep all of it. They hold:

- release 1.1's LOCK_LOST change folded into the RTL, bench and documents,
  with the bench equal to release 1.1's;
- clock gates inserted at synthesis: 172 sg13g2_slgcp_1 (runs r24 and
  r28) in front of 6,142 of release 2.0's 9,302 flip-flops (run r24), whose
  test enable the scan stage joins to the scan enable (specification, Clock
  gating);
- a clock balance that treats every clock gate's branch as a root, drives
  every delayed branch from a buf_4 and reports the capture spread;
- 120 sets of spare gates and 10 spare scan flip-flops, 750 cells and
  7,094 um2 (runs/r28_spares.txt);
- release 1.1's outline, a core of 2,207.52 um and a die of 2,950 um, after
  run r23 showed the outline derived from the synthesized area a step too
  small (specification, Core size);
- no RTL enable, since the estimate before layout (about 39 mW) left room
  to the goal of 55 mW (specification, Power);
- run r25's repairs: a lane that strobes in the same cycle as the reference
  is combined at once when a reset of the reference moves the role, the
  functional assertions are off while `test_mode` is high, and capture
  leaves `scan_en` free, so that its change is timed to every scan enable,
  clock gate and the stagger counter (runs/r25_release_2_0_repairs.rst);
- from release 2.1, the same for a late partner whose second strobe has
  passed when the role moves, and the clock slew stage;
- in release 2.2 only, a first symbol after a time with no lane qualified
  that waits for the lane that keeps the role.

The picture above is run r31's routed layout. Figures of release 2.3 below
are run r31's and those of release 2.2 run r30's, from the sign-off command's report and logs (power, slack,
clock slew, IR drop in func, mean arrival by its SDC procedure), from the
flow's logs (clock stage) and from the own checks (utilization,
hold-buffer share, shift IR, scan_en, chains). Release 2.1's are run r29's,
with its clock stage from run r28, and release 2.0's are run r27's, with
its clock tree rows from run r24. Release 1.1's are in the section below.

| Figure | Release 2.0 (run r27) | Release 2.1 (run r29) | Release 2.2 (run r30) | Release 2.3 (run r31) |
|---|---|---|---|---|
| power on the sustained workload, goal at most 55 mW | 45.98 mW | 46.18 mW | 46.21 mW | 46.19 mW |
| power: clock network, sequential, combinational, SRAMs, pads | 15.83, 12.65, 5.26, 1.33, 10.92 mW | 16.05, 12.66, 5.23, 1.33, 10.90 mW | 16.04, 12.67, 5.26, 1.33, 10.91 mW | 16.03, 12.67, 5.26, 1.33, 10.91 mW |
| cells at synthesis (sign-off count) | 63,713 | 63,799 | 63,727 | 63,727 |
| flip-flops behind an inserted clock gate | 6,142 of 9,302, behind 172 gates (run r24) | not counted | not counted | not counted |
| clock tree buffers; balance cells | 2,455; 1,557 (519 buf_4 at the loads; run r24) | not counted | not counted | not counted |
| capture spread of registers about their mean at slow (clock tree stage) | -0.329 to +0.245 ns | -0.371 to +0.232 ns | -0.313 to +0.293 ns | -0.313 to +0.293 ns |
| mean clk arrival at the registers, capture, slow and fast | 2.98 and 1.30 ns | 2.91 and 1.24 ns | 2.91 and 1.24 ns | 2.90 and 1.23 ns |
| setup at slow: core registers, out_data, capture recovery, shift | +0.521, +0.478, +0.155, +1.308 ns | +0.224, +0.471, +0.248, +1.322 ns | +0.522, +0.337, +0.319, +1.354 ns | +0.509, +0.331, +0.201, +1.359 ns |
| setup at slow from scan_en to the scan enables (capture) | +0.248 ns | +0.447 ns | +0.339 ns | +0.339 ns |
| hold at fast, every mode | +0.115 ns | +0.117 ns | +0.114 ns | +0.108 ns |
| IR drop in func (sign-off) | 0.23% | 0.24% | 0.23% | 0.23% |
| IR drop in shift at 1.25x (own check), VDD and VSS | 0.410%, 0.383% | 0.435%, 0.385% | 0.396%, 0.373% | 0.396%, 0.370% |
| utilization (own check); outline | 52.30%; core 2,207.52 um, die 2,950 um | 52.35%; the same | 52.32%; the same | 52.32%; the same |
| hold and delay cells, share of cell area (limit below 8%) | 4.07% | 4.12% | 4.15% | 4.15% |
| worst register clock slew at typical (limit 150 ps) | 96.9 ps | 90.1 ps | 117.0 ps | 118.6 ps |
| spare cells | 750 cells, 7,094 um2 (120 sets, 10 flip-flops) | the same | the same | the same |
| chain lengths, all eight flushed on the final netlist | 1,140 to 1,191 | 1,142 to 1,191 | 1,142 to 1,191 | 1,142 to 1,191 |
| TopMetal2 space between the core ring's lines (TM2.bR asks 5 um) | 4 um | 4 um | 4 um | 5 um |

Every setup path of release 2.2 keeps the flow's aim of +0.3 ns at slow,
which releases 2.0 and 2.1 missed on the capture recovery and, in 2.1, on
the correlator's path from job_step to step_reference. Release 2.3 misses
it again on the capture recovery from `rst_n` to u_deskew_0's read_word
registers (+0.201 ns), with the same placement and tree as release 2.2 and
a new routing.

Still open, and seen in runs r25 to r31:

- The own TopMetal2 deck states TM2.bR again because the kit's form of it
  misses two wide lines. No other rule of the kit's deck was compared with
  the rule manual, so another rule whose form misses a case would pass
  unseen.
- `review_carrier_negative` checks CAR_FREQ at one offset only, near zero,
  against a band of -75 to -56. A wrong scale, a lost low bit, two upper
  bits swapped or a fault near full scale of the frequency term would
  pass, and bits 15:0 of the term are not seen at the ports at all.
- `review_gap_handover` reaches the fault of release 2.1 in one of its 14
  trials (lane 0's restart 8 cycles early), and does not check from the
  outputs that the case was reached. A change of the lane timing loop that
  moves where a fresh lane comes to rest could take its sweep past the
  case without a failure.
- The false path from `scan_en` to `out_data` in capture rests on the
  tester's rule in the integration notes (no read of `out_data` in a period
  in which `scan_en` changes), which no assertion or proof checks. The first
  bit of chains 0 and 1 is not read after `scan_en` rises.
- The tree holds about five times release 1.1's buf_16 count outside the
  balance (1,508 against 308 in run r24); the cause was not traced.
- The kit's extra DRC rules were not run on the GDS of releases 2.0 to 2.3
  (the command leaves them out above 10,000 cells). No release run of
  release 2.1 finished.
- VERSION reads 0x0202 on releases 2.0 to 2.3 alike, so software cannot
  tell them apart.
- No `make signoff` of releases 2.1 or 2.2 has run from an empty build
  folder to SIGNOFF PASS. Run r28 did so for 2.1 and failed on clock slew.
  Run r30 ran every stage of 2.2 again from synthesis, the clock slew stage
  by make included, in a folder that held run r29's stages. Run r31 built
  release 2.3's stages in an empty folder by `make finish`, and its `make
  signoff` then found them up to date.
- The clock slew stage stays in the flow although it changed nothing in
  runs r30 and r31 (worst register clock pin 117.0 and 118.6 ps against
  its 140 ps), because
  it acts only on a clock net that it finds over that figure. It changed
  one buffer in run r28.
- The SRAM clock pins read up to 159.5 ps at typical in run r29 and were
  not read in runs r30 and r31. The clocks check does not count them and the clock
  slew stage leaves them alone; whether that suits the macro's clock input
  was not looked into.
- `make timing_modes` and `make bench_long` were not run on the databases
  of releases 2.1 to 2.3.
- Mutant survivors 18, 29 and 109 (control) are the three that the
  specification argues equivalent by hand.

Open from release 1.1, unchanged:

- The lock detector advances only with combined symbols, so LOCK_LOST
  records no loss while the combined stream stops (MBIST, every lane in
  reset, stopped lane clocks), and LOCK holds its last value (review row
  E3, stated in revision 2 of the interface manual).
- In run r20 release 1.1's rtl check switched to a second, optimising read
  of the RTL and failed, on inputs with which it passed in runs r18, r20r,
  r20b, r21 and r21r. The cause was not found, so a `make signoff` that
  fails in rtl alone is run again before anything is changed.

## Release 1.1 and 1.0

Release 1.1 sets ALERT bit 5 when the carrier loop's lock falls, enables it
onto `status_alert` by ALERT_MASK bit 5 (reset 0), and reads VERSION
0x0202. It was built as a functional ECO on release 1.0's final database
(the release 1.1 ECO record): 40 cells added (37 gates and 3 scan
flip-flops in chain 3), 26 gates of the old cones removed, no cell moved
and 201 nets routed again.

![ECO cells](runs/eco_lock_lost.png)

The picture, made by release 1.1's `make eco_image`, shows the 40 new cells
in red among the register file's cells, with a wide frame so that they
show at this scale.

Run r21 was `make signoff THREADS=12 RUN=r21` on a fresh clone of dcb02af
with an empty HOME, on run r20's flow stages, ECO and views. Both
configurations gave SIGNOFF PASS (29 and 30 checks), every own check passed
on both final databases, and run r21r, the release run of the ECO's
configuration on run r21's build, gave SIGNOFF PASS with 31 checks
(runs/r21_release_1_1.rst). The kit's DRC with its extra rules passed on
release 1.1's GDS (863 rules with density). Run r21x built the ECO again
from release 1.0's stages, byte for byte equal but for GDS header dates.
Run r17, `make signoff` of f02618a from an empty build folder, gave SIGNOFF
PASS for release 1.0 with all 19 steps (runs/r17_clean_signoff.rst).

| Figure (runs r20 and r21, equal) | Release 1.0 | Release 1.1 |
|---|---|---|
| setup at slow: core clock registers, out_data[6], capture recovery, shift | +0.513, +0.248, +0.209, +1.238 ns | +0.513, +0.245, +0.207, +1.243 ns |
| hold at fast: func; capture and shift | +0.137; +0.132 ns | +0.139; +0.131 ns |
| power (clock 22.58, sequential 29.04, combinational 5.41, SRAMs 1.33, pads 10.91 mW in 1.0) | 69.28 mW | 69.30 mW |
| functional IR drop at 1x, VDD and VSS | 0.363%, 0.351% | 0.363%, 0.351% |
| shift IR drop at 1.25x, VDD and VSS | 0.384%, 0.354% | 0.389%, 0.359% |
| hold-buffer share | 1.54% | 1.54% |
| utilization | 52.39% | 52.40% |
| chain lengths | 1,140 to 1,191 | 1,140 to 1,191, all eight flushed |
| registers on port paths within 0.5 ns of their mean | 0.381 ns | as 1.0 |
| clock slew at most 150 ps | 85.4 ps | as 1.0 |
| mutants by the design's own bench alone | 27 of 30, 15 of 20 | 28 of 30, 19 of 20 |
| coverage of lines and branches | 98.8%, 98.6% | as 1.0 |

Every other target of the specification was met by release 1.0 in run r17
and by release 1.1 in run r21: lane, SPI and output port budgets, the loop
latencies, symbol_cycles 49.995 and symbols_lost 0, 74,581 cells at
synthesis, MBIST and every bench run on both netlists, equivalence and the
rtl check (302 to 326 of about 29,200 compare points, the carrier loop's
multiplier products, rest on 64 random runs of 20,000 cycles rather than a
proof), crossings, DRC, LVS, antennas and electrical limits. Setup kept the
flow's aim of +0.3 ns on every core register path but not on `out_data[6]`
(+0.248 ns) and the capture recovery from `rst_n` (+0.209 ns). Mutant
survivors 18, 29 and 108 are argued equivalent in the specification by
hand. The packaging set of release 1.1 (GDS, pad order, bonding list, IR
reports and drop maps) came from run r21's ECO hand-off step, and the drop
map of release 1.0's worst rail is runs/ir_func_vdd.png.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs `signoff run
--only lock,design,bench,mutants,coverage` on the RTL in the background,
and beside it, on a quarter of the threads, the reference model's
self-test and its failing case, the flow through placement (`make place`),
`signoff run --early` on the placed database, the floorplan and scan check
and its failing case, the scan enable timing check and its failing case,
the scan trace through inserted clock gates and its failing case, the
routed-database check's failing case, the own TopMetal2 deck's failing
case, the scan chain flush on the placed netlist, the SRAM gate check at RTL
and the four-state reset check, each with its failing case. The CI of f69957b, on a fresh
clone with an empty HOME at six threads beside the release run r31r,
passed 18 of 18 steps in 937 s (16 minutes). The CI of 892c531, on a fresh
clone with an empty HOME at six threads beside the release run r30r,
passed 17 of 17 steps in 1,182 s (20 minutes), most of it in the mutants.
The CI of 6bdff8c at three threads beside run r30's routing passed 17 of
17 in 2,059 s.
The CI of d0345dd, at six threads on an otherwise idle machine, passed 17
of 17 in 935 s (16 minutes).

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages to placement; each reruns only when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make clock_slew`, `make finish` | clock tree with latency balance and repair in capture, shift and func, routing with antenna rounds, repair rounds in func and then capture on the routed and extracted database, a stronger driver for any clock net whose register clock pins read over 140 ps at typical, nets that the extractor splits routed again and drawn with one segment a track, then the GDS with seal ring, bond pads and fill |
| `make timing_modes` | every mode at slow and fast, a session each, on a database (`TIMING_DB`, `TIMING_SPEF`) |
| `make views` | hand-off views: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC of each mode |
| `make signoff RUN=<run>` | every stage to the GDS, `signoff run` with every check on the sign-off configuration (figures into runs/signoff.csv), the views, the own checks and the hand-off |
| `make check_floorplan` | utilization, keep-out, pad sides and order, tower orientation, SRAM supply vias, chain balance, routing layers |
| `make scan_trace`, `make scan_trace_bad` | the scan stage's group trace through test clock muxes and inserted clock gates on a case netlist, and its failing case |
| `make check_routed` | utilization and hold-buffer share of the final database |
| `make check_scan_enable`, `make check_scan_enable_bad` | scan_en timed to every scan flip-flop's and clock gate's test enable and to the group gate enables in capture, on the placed database, and its failing case with scan_en held |
| `make ir_shift` | static IR drop per rail in shift with random fill, fed at the supply pads |
| `make handoff RUN=<run>`, `make handoff_bad` | the packaging set with its manifest in build/handoff/, and its failing case |
| `make pad_tables RUN=<run>` | pad order and bonding list of doc/ from the final database |
| `make chain_flush`, `make chain_flush_final` | scan shift simulation through every chain, on the placed or the final netlist |
| `make reset_x`, `make bench`, `make model` | four-state reset check, testbench under sign-off, reference model |
| `make bench_long` | the delay search run over noise seeds 3 to 8, which the sign-off runs leave out |
| `make bench_review` | the eleven runs on reference lane changes and rejoins, a reset of the reference with a partner in the same cycle and with one a cycle behind, the restart after a time with no lane qualified, scan with the lanes live, and CAR_FREQ under a negative carrier offset, which the mutant and coverage checks also run as an extra bench |
| `make topmetal2_space_bad` | the own TopMetal2 deck of the sign-off drc (TM2.bR as the kit states it) on a generated case: wide lines 4 um apart are flagged, 5 um apart are not |
| `make sram_gate`, `make sram_gate_final`, `make sram_gate_bad` | SRAM enables held low in capture and shift, at RTL and on the final netlist, and its failing case |
| `make ci` | all of the above that CI runs |

Tools: the `signoff` command installed on the build machine is the project's
sign-off and must be on PATH, with Yosys (read_slang built in), OpenROAD,
Verilator, Icarus Verilog, KLayout and Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. `build/` may be a link to a folder
elsewhere; a clean checkout builds into its own `build/`.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `lanternfish` is the chip top with its pads, `lf_core` the core |
| tb/ | the self-checking chip testbench |
| model/ | the Python reference model |
| constraints/ | SDC for the modes func, mbist, capture and shift over one file of clocks, ports and crossings |
| flow/ | the Tcl flow: synthesis, floorplan, grid, placement with scan, clock tree, routing, ECO, finish, views |
| signoff/ | sign-off configuration, the locked limits and the list of open items |
| scripts/, tests/ | the project's own checks and their cases |
| doc/ | specification, interface manual, review table, model, integration notes |
| runs/ | run table, run records and runs/signoff.csv |
