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
| 2.0 | the head, in progress | not signed off | none | `make signoff` on the head |

Run r17 built commit f02618a, which changes only documents, run records and
pictures after 107484f, from an empty build folder. Run r16 had passed
first, on commit 6a77ebb with run r15's stages, and its release run r16r was
made on 107484f, which is 6a77ebb with run r16's runs/signoff.csv. Release
1.1 was built as an ECO on release 1.0's final database, so `make signoff`
of dcb02af builds release 1.0, then the ECO, and signs off both. Release
1.1's change is folded into the RTL, bench and documents of the head, whose
`make signoff` runs one configuration and no ECO.

## Status

Release 1.0 is signed off, and is commit 107484f. Release 1.1 is signed
off, and is commit dcb02af. Run r21, `make signoff` of that commit, gave
SIGNOFF PASS for both configurations with all 30 steps passing, and its
release run r21r on the ECO's configuration gave SIGNOFF PASS
(runs/r21_release_1_1.rst). Commit dcb02af differs from eefc758, which run
r20r had passed, only in the ECO's hand-off step and in documents. `make`
still rebuilds release 1.0 exactly.

Release 1.1 sets ALERT bit 5 when the carrier loop's lock falls, enables it
onto `status_alert` by ALERT_MASK bit 5 (reset 0), and reads VERSION
0x0202. It was built as a functional ECO on release 1.0's final database
(the release 1.1 ECO record): 40 cells added (37 gates and 3 scan
flip-flops in chain 3), 26 gates of the old cones removed, no cell moved
and 201 nets routed again. Its RTL, bench and document changes are folded
into the head, which no longer carries the ECO flow.

![ECO cells](runs/eco_lock_lost.png)

The picture, made by release 1.1's `make eco_image`, shows the 40 new cells
in red among the register file's cells, with a wide frame so that they
show at this scale.

Run r21 is `make signoff THREADS=12 RUN=r21` on a fresh clone of dcb02af
with an empty HOME, on run r20's flow stages, ECO and views, which were
kept by their input hashes. Both configurations gave SIGNOFF PASS (29 and
30 checks), every own check passed on both final databases, and every
figure is equal to run r20's. The ECO's hand-off step made release 1.1's
packaging set from the ECO's database and run r21's reports. Run r21r,
`signoff run signoff/lanternfish_eco_lock_lost.toml --release` on run r21's
build, gave SIGNOFF PASS with 31 checks passed.

The run before it, r20 on 7ff0f9c, had given release 1.0's configuration
SIGNOFF PASS and the ECO's SIGNOFF FAIL, on run r18's stale pending rows
(removed in eefc758), on its hand-off step (fixed in 96689a4) and in the
rtl check, which there had switched to a second, optimising read of the
RTL (runs/r20_release_1_1.rst).

| Figure (runs r20 and r21, equal) | Release 1.0 | Release 1.1 |
|---|---|---|
| cells added, removed, moved; nets rerouted | | 40, 26, 0; 201 |
| setup at slow: core clock registers, out_data[6], capture recovery, shift | +0.513, +0.248, +0.209, +1.238 ns | +0.513, +0.245, +0.207, +1.243 ns |
| hold at fast: func; capture and shift | +0.137; +0.132 ns | +0.139; +0.131 ns |
| functional IR drop at 1x, VDD and VSS; power | 0.363%, 0.351%; 69.28 mW | 0.363%, 0.351%; 69.30 mW |
| shift IR drop at 1.25x, VDD and VSS | 0.384%, 0.354% | 0.389%, 0.359% |
| hold-buffer share | 1.54% | 1.54% |
| utilization | 52.39% | 52.40% |
| chain lengths | 1,140 to 1,191 | 1,140 to 1,191 (chain 3 from 1,159 to 1,162), all eight flushed |
| mutants by the design's own bench alone (release 1.0's as counted in run r17) | 27 of 30, 15 of 20 | 28 of 30, 19 of 20 |

The kit's DRC with its extra rules (`make eco_drc_extra`, run beside run
r21r on run r21's build) passed on release 1.1's GDS: 863 rules with
density, no shape of the database missing from the GDS and no cell
differing, in 2 hours 4 minutes. Run r21x, `make eco_lock_lost THREADS=8`
on a fresh clone of dcb02af with release 1.0's stages, built the ECO again:
its netlists and databases are byte for byte equal to run r21's, and its
GDS differs only in the dates of its headers (runs/r21_release_1_1.rst).

Run r17 is `make signoff THREADS=8 RUN=r17` on a fresh clone of commit
f02618a with an empty build folder and an empty HOME, the first whole
`make signoff` of release 1.0's flow from an empty build folder: SIGNOFF
PASS with 29 checks passed, all 19 steps passed, and every figure that
runs/signoff.csv records equal to run r16's (runs/r17_clean_signoff.rst).
Run r16 had built on run r15's stages, and its release run r16r made
107484f release 1.0 (runs/r16_signoff.rst).

The RTL was frozen at commit b5c3e72 and has since changed only to fix
review faults C1 to C5 and C10 (reference fallback to a qualified lane, a
combiner index that counts on across a change of reference, the search set,
REF_LANE writes, the new reference judged at the old one's wrap) and to
remove a duplicate register that synthesis merged (d656bb8). Release 1.1
changed only the register file.

What stays open:

- In run r20 the ECO's rtl check switched to a second, optimising read of
  the RTL and failed, on inputs with which it passed in runs r18, r20r,
  r20b, r21 and r21r. The cause was not found, so a `make signoff` that
  fails in rtl alone is run again before anything is changed.
- The lock detector advances only with combined symbols, so LOCK_LOST
  records no loss while the combined stream stops (MBIST, every lane in
  reset, stopped lane clocks), and LOCK holds its last value (review row
  E3, stated in revision 2 of the interface manual).

With the limits met:

- Setup at slow keeps the flow's aim of +0.3 ns on every register path of
  the core clock (+0.513 ns), but not on two port paths: `out_data[6]`
  at +0.248 ns and the capture-mode recovery from `rst_n` at +0.209 ns.
- At a release only the design's own bench counts. Release 1.0's catches
  27 of 30 mutants and 15 of 20 in control logic (limits 85% and 70%). Five
  survivors are caught only by the extra bench: the group gate enable and
  stagger count of `lf_clock_reset` (12, 90, 98) by the stagger run, and
  the combiner's late change and skip (95, 110) by the reference timing
  run. Release 1.1's bench catches them in its own runs. Survivors 18, 29
  and 108 are argued equivalent in the specification by hand. The tool did
  not prove them.
- The rtl check rests 302 to 326 of 29,213 compare points (the carrier
  loop's multiplier products) on 64 random runs of 20,000 cycles, not on a
  proof (326 in run r17, 302 in runs r20 and r21), and release 1.1's 302
  of 29,222 (runs r21 and r21r).

The delay search run passes its two noise seeds in the sign-off runs, and
`make bench_long` passed seeds 3 to 8 (6 of 6 runs) on the RTL of 107484f,
outside the sign-off runs.

Figures are release 1.0's, from run r17 (runs/r17_clean_signoff.rst,
runs/signoff.csv), equal to run r16's, unless another run is named.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| 100 MHz, setup at slow with 5% OCV, every mode | core clock paths +0.513 ns in func, mbist and capture; shift +1.238 ns | r17 | met |
| hold at slow, typical and fast, every mode, shift with its stagger | met everywhere, worst +0.132 ns (fast) | r17 | met |
| recovery in capture (rst_n to every flip-flop) | +0.209 ns at slow | r17 | met |
| lane inputs, 4.5 ns max and 1.0 ns min to the lane clock | met | r17 | met |
| output port, 4.0 ns to out_clk into 10 pF | met, +0.248 ns setup at slow | r17 | met |
| SPI, 40% of its period; spi_cs_n bounded at 20 ns into the core | met; constrained check passes in func and mbist | r17 | met |
| registers on port paths within 0.5 ns of their mean | 0.381 ns | r17 | met |
| clock slew at most 150 ps | 85.4 ps | r17 | met |
| carrier loop at most 10 cycles, lane timing loop at most 6 | 10 and 6, asserted in every bench run | r17 (bench) | met |
| symbol_cycles at most 50.1, symbols_lost 0 | 49.995 and 0 | r17 (bench) | met |
| about 75,000 cells at LAGS = 2, at most 150,000 | 74,581 at synthesis | r17 | met |
| die area at most 8,702,500 um2 | 8,702,500 um2 | r17 | met |
| core utilization 52% | 52.39% on the routed database | r17 | met |
| hold buffers under 8% of cell area | 1.54% (hold and delay cells, 21,268 um2) | r17 | met |
| static IR drop at most 2% per rail at 1.25 times the worse workload | functional (69.3 mW, the worse), fed in the supply pads: 0.363% VDD, 0.351% VSS at 1x; shift: 0.384% VDD, 0.354% VSS at 1.25x | r17 | met |
| eight chains within 10%, every chain shifts | 1,140 to 1,191 (4.5%); all eight flush on the final netlist | r17 | met |
| MBIST passes on the final netlist | the bench's mbist run passes at gate level | r17 | met |
| every bench run on both netlists, four lane clock phases; equivalence | 24 of 24 runs pass on both netlists; equivalent | r17 | met |
| final netlist matches the RTL | passes (326 of 29,213 compare points by 20,000 random cycles) | r17 | met |
| SRAM enables low in capture and shift | passes at RTL and on the final netlist; fails on a wrapper without the gate | r17 | met |
| clock-domain crossings | passed | r17 | met |
| mutants, 85% and 70% in control logic | 28 of 30 and 19 of 20 (93.3% and 95%); by the design's own bench alone 27 of 30 and 15 of 20 | r17 | met |
| coverage, 90% of lines and branches | 98.8% and 98.6%, by the design's own bench alone | r17 | met |
| GDS with seal ring, bond pads and fill; DRC | passed; the kit's extra rules are not run, the signoff command's default above 10,000 cells | r17 | met |
| LVS | passed, 23 of 23 items (pads and SRAMs as the kit's black boxes) | r17 | met |
| antenna rules | passed | r17 | met |
| electrical limits | passed | r17 | met |
| reference lane changes and rejoins (review of the changes since the plan) | the six runs of `make bench_review` pass | r17 | met |

The hand-off views (`make views`) and the packaging set (`make handoff`:
GDS, pad order, bonding list, the IR reports of both modes with a drop map
of each rail, and a manifest) of release 1.0 come from run r16's build, and
runs r17 and r20 made them again from their own, which run r21 kept.
Release 1.1's views
were made by run r20 on the ECO's database (`make views VIEWS_DB=...`) and
kept by run r21, and its packaging set by run r21's ECO hand-off step from
the same database and run r21's reports (`make handoff HANDOFF_DB=...
HANDOFF_CONFIG=signoff/lanternfish_eco_lock_lost.toml`). Its worst drops at
1x are 0.36% (functional, VDD) and 0.31% (shift, VDD). The drop
map of the worst rail of release 1.0, VDD in the functional workload, is
runs/ir_func_vdd.png.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs `signoff run
--only lock,design,bench,mutants,coverage` on the RTL, the reference
model's self-test and its failing case, the flow through placement (`make place`),
`signoff run --early` on the placed database, the floorplan and scan check
and its failing case, the routed-database check's failing case, the scan
chain flush on the placed netlist, the SRAM gate check at RTL and the
four-state reset check, each with its failing case. On this machine it took
about 16 minutes at six threads (CI of 6a77ebb), 46 minutes at three
threads beside two sign-off runs (CI of 0806ddd), 32 minutes at eight
threads beside an rtl check and a DRC run (CI of 96689a4, 15 of 15 steps
passed) and 27 minutes at eight threads on its own (CI of 18ed7c7, 15 of
15 steps passed), over the 20 minutes aimed at. The last three of these runs also
included the two steps of release 1.1's patched copy, which CI no longer
runs.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages to placement; each reruns only when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree with latency balance and repair in every mode, routing with antenna rounds, repair rounds in func and then capture on the routed and extracted database, GDS with seal ring, bond pads and fill |
| `make timing_modes` | every mode at slow and fast, a session each, on a database (`TIMING_DB`, `TIMING_SPEF`) |
| `make views` | hand-off views: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC of each mode |
| `make signoff RUN=<run>` | every stage to the GDS, `signoff run` with every check on the sign-off configuration (figures into runs/signoff.csv), the views, the own checks and the hand-off |
| `make check_floorplan` | utilization, keep-out, pad sides and order, tower orientation, SRAM supply vias, chain balance, routing layers |
| `make check_routed` | utilization and hold-buffer share of the final database |
| `make ir_shift` | static IR drop per rail in shift with random fill, fed at the supply pads |
| `make handoff RUN=<run>`, `make handoff_bad` | the packaging set with its manifest in build/handoff/, and its failing case |
| `make pad_tables RUN=<run>` | pad order and bonding list of doc/ from the final database |
| `make chain_flush`, `make chain_flush_final` | scan shift simulation through every chain, on the placed or the final netlist |
| `make reset_x`, `make bench`, `make model` | four-state reset check, testbench under sign-off, reference model |
| `make bench_long` | the delay search run over noise seeds 3 to 8, which the sign-off runs leave out |
| `make bench_review` | the six runs on reference lane changes and rejoins, which the mutant and coverage checks also run as an extra bench |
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
