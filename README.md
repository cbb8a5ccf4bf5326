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
table, the reference model and the integration notes with the pad order and
bonding list.

## Status

Not signed off. The RTL was frozen at commit b5c3e72 for runs r12 and r13.
It has since changed only to fix the five faults C1 to C5 of the review of
the changes since the plan (reference fallback to a qualified lane, a
combiner index that counts on across a change of reference, the search set,
REF_LANE writes), and to fix C10, a fault of the C3 fix that a latency
check of the testbench found (a change of reference could combine a symbol
early when the two lanes' strobes lay one or two cycles apart). The six runs
of `make bench_review` pass with it, and the mutant and coverage checks run
them as an extra bench. The
outline is a core of 2,207.52 um and a die of 2,950 um (the die area is a
goal of the limits), which give 52.27% on run r13's routed database.

Run r13 is `make signoff RUN=r13` from a clean checkout of commit 3dfc52c:
it rebuilt everything and reached SIGNOFF FAIL with 25 checks passed. Four
checks failed:

* drc: 215 TopVia2 markers at three VSS pads, where a new pad strap doubled
  one of pdngen's
* slack: capture recovery -0.333 ns on 35 reset endpoints at slow
* electrical: 21 slew and 1 load miss on long buf_1 nets that took diodes
  after the routed repair
* clocks: 154.6 ps of clock slew at one flip-flop against 150 ps

The fixes came after the run: the grid stage leaves a pad that the grid
already reaches, and the routed repair splits nets over 600 um, raises the
split buffers to buf_4 and buffers a flip-flop clock pin far from its
driver. Run r13e repeated the routed repair and the finish on r13's routed
database with the first two (the doubled straps removed by a script, as the
fixed grid stage would leave them out), and there DRC, slack, electrical,
clocks and antenna pass, at the cost of setup margin (+0.131 ns at slow,
from +0.391 ns) and fast hold (+0.058 ns); see runs/r13e_routed_repair.rst.
The split buffers of buf_1 and buf_2 cost that margin, hence the buf_4 rule.
None of these fixes, nor the RTL change, has been through a whole
`make signoff` yet. Their rows are taken out of signoff/pending ahead of the
run that is to confirm them, and their figures stay in this section and in
runs/. Figures are in runs/signoff.csv and the record
runs/r13_clean_signoff.rst.

Figures come from run r13 unless another run is named.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| 100 MHz, setup at slow with 5% OCV, every mode | func, mbist and capture +0.391 ns; shift +0.895 ns | r13 | met |
| hold at slow, typical and fast, every mode, shift with its stagger | met everywhere, worst +0.120 ns (fast) | r13 | met |
| recovery in capture (rst_n to every flip-flop) | -0.333 ns at slow, 35 endpoints | r13 | open (listed) |
| lane inputs, 4.5 ns max and 1.0 ns min to the lane clock | met | r13 | met |
| output port, 4.0 ns to out_clk into 10 pF | met, +0.406 ns setup at slow | r13 | met |
| SPI, 40% of its period; spi_cs_n bounded at 20 ns into the core | met; constrained check passes in func and mbist | r13 | met |
| registers on port paths within 0.5 ns of their mean | 0.354 ns | r13 | met |
| clock slew at most 150 ps | 154.6 ps at one flip-flop (typical) | r13 | open (listed) |
| carrier loop at most 10 cycles, lane timing loop at most 6 | 10 and 6, asserted in every bench run | r13 (bench) | met |
| symbol_cycles at most 50.1, symbols_lost 0 | 49.995 and 0 | r13 (bench) | met |
| about 75,000 cells at LAGS = 2, at most 150,000 | 74,536 at synthesis | r13 | met |
| die area at most 8,702,500 um2 | 8,702,500 um2 | r13 | met |
| core utilization 52% | 52.27% on the routed database | r13 | met |
| hold buffers under 8% of cell area | 1.65% (hold and delay cells, 22,724 um2) | r13 | met |
| static IR drop at most 2% per rail at 1.25 times the worse workload | functional (68.5 mW, the worse), fed in the supply pads: 0.36% VDD, 0.34% VSS at 1x; shift: 0.38% VDD, 0.35% VSS at 1.25x | r13 | met |
| eight chains within 10%, every chain shifts | 1,136 to 1,191 (4.8%); all eight flush on the final netlist | r13 | met |
| MBIST passes on the final netlist | the bench's mbist run passes at gate level | r13 | met |
| every bench run on both netlists, four lane clock phases; equivalence | every run passes, the runs added after r13's commit too (gatesim on r13's netlists, 24 of 24); equivalent; every register matches the RTL | r13 | met |
| SRAM enables low in capture and shift | passes at RTL and on the final netlist; fails on a wrapper without the gate | r13 | met |
| clock-domain crossings | passed | r13 | met |
| mutants, 85% and 70% in control logic | 28 of 30 and 18 of 20 (93.3% and 90%) | r13 | met, in CI |
| coverage, 90% of lines and branches | 98.9% and 98.7% | r13 | met, in CI |
| GDS with seal ring, bond pads and fill; DRC | 46 TV2.a and 169 TV2.b markers at three VSS pads (extra rules left out, as at a release) | r13 | open (listed) |
| LVS | passed, 23 of 23 items (pads and SRAMs as the kit's black boxes) | r13 | met |
| antenna rules | passed | r13 | met |
| electrical limits | 21 slew misses (worst 2.635 ns against 2.507 ns) and 1 load miss (396 fF against 300 fF) at slow | r13 | open (listed) |
| reference lane changes and rejoins (review of the changes since the plan) | the six runs of `make bench_review` pass at RTL on the fixed combiner; not yet through `make signoff` | RTL only | met at RTL |

The hand-off views (`make views`) and the packaging set (`make handoff`:
GDS, pad order, bonding list, the IR reports of both modes with a drop map
of each rail, and a manifest) come from run r13's build. The drop map of the
worst rail, VDD in the functional workload, is runs/ir_func_vdd.png. No
release has been made, since no run has reached SIGNOFF PASS.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs `signoff run
--only lock,design,bench,mutants,coverage` on the RTL, the reference model's
self-test and its failing case, the flow through placement (`make place`),
`signoff run --early` on the placed database, the floorplan and scan check
and its failing case, the routed-database check's failing case, the scan
chain flush on the placed netlist, the SRAM gate check at RTL and the
four-state reset check, each with its failing case. On this machine it takes
about 23 minutes at six threads.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages to placement; each reruns only when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree with latency balance and repair in every mode, routing with antenna rounds, repair rounds in func and then capture on the routed and extracted database, GDS with seal ring, bond pads and fill |
| `make timing_modes` | every mode at slow and fast, a session each, on a database (`TIMING_DB`, `TIMING_SPEF`) |
| `make views` | hand-off views: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC of each mode |
| `make signoff RUN=<run>` | every stage to the GDS, `signoff run` with every check (figures into runs/signoff.csv), the views, the own checks and the hand-off |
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
