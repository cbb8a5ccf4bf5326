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

Not signed off by a whole `make signoff` of the current RTL. Run r14 is
`make signoff RUN=r14` from a clean checkout of commit 89ec3d7: it rebuilt
everything and reached SIGNOFF FAIL with 28 checks passed and one failed,
rtl. Every own check passed. Timing, DRC, LVS, antenna, electrical, clocks,
crossings, IR and the bench on both netlists all pass on its database.

The rtl check failed because synthesis merged two equal registers of the
combiner, `symbol_index` and `last_index` (the second came with the fix of
review fault C3), and the check left 66 registers that read them unmatched.
Commit d656bb8 removes the duplicate from the RTL. The rtl check of
d656bb8's RTL against run r14's final netlist passes, as does the same check
at placement on a fresh build of d656bb8, and CI passes on it.

The release run r14r (`signoff run --release` in a checkout of commit
4b4de93, whose RTL is d656bb8's, on run r14's build) gives SIGNOFF PASS
with 30 checks passed, rtl, DRC, LVS and mutants by the design's own bench
among them. Release 1.0 is not declared on it, because its database was
built from 89ec3d7 and a rebuild from the current commit gives an equal but
not identical netlist. It is declared on the release run of a clean
`make signoff` of the current commit, which has not run yet. A first
release run on a checkout of d656bb8 failed only record, because that
checkout still held run r13's runs/signoff.csv.

The RTL was frozen at commit b5c3e72 and has since changed only to fix
review faults C1 to C5 and C10 (reference fallback to a qualified lane, a
combiner index that counts on across a change of reference, the search set,
REF_LANE writes, the new reference judged at the old one's wrap) and to
remove the duplicate register. A rebuild from d656bb8 gives an equal but
not identical netlist (ABC maps 57 fewer cells), and no whole
`make signoff` of d656bb8 has run yet. Setup at slow is +0.183 ns, met but
below the flow's own aim of +0.3 ns in every mode. At a release the extra
bench does not count, and five mutants survive the design's own bench
(group gate enable and stagger count, caught by the stagger run; the
combiner's late change and skip, caught by the reference timing run); the
limits are still met. The design's bench takes 41 s, over the 40 s that
the signoff command advises for gatesim and mutants.

Figures come from run r14 (runs/r14_clean_signoff.rst, runs/signoff.csv)
unless another run is named.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| 100 MHz, setup at slow with 5% OCV, every mode | func, mbist and capture +0.183 ns; shift +1.250 ns | r14 | met |
| hold at slow, typical and fast, every mode, shift with its stagger | met everywhere, worst +0.133 ns (fast) | r14 | met |
| recovery in capture (rst_n to every flip-flop) | +0.103 ns at slow | r14 | met |
| lane inputs, 4.5 ns max and 1.0 ns min to the lane clock | met | r14 | met |
| output port, 4.0 ns to out_clk into 10 pF | met, +0.198 ns setup at slow | r14 | met |
| SPI, 40% of its period; spi_cs_n bounded at 20 ns into the core | met; constrained check passes in func and mbist | r14 | met |
| registers on port paths within 0.5 ns of their mean | 0.364 ns | r14 | met |
| clock slew at most 150 ps | 95.0 ps (typical) | r14 | met |
| carrier loop at most 10 cycles, lane timing loop at most 6 | 10 and 6, asserted in every bench run | r14 (bench) | met |
| symbol_cycles at most 50.1, symbols_lost 0 | 49.995 and 0 | r14 (bench) | met |
| about 75,000 cells at LAGS = 2, at most 150,000 | 74,638 at synthesis | r14 | met |
| die area at most 8,702,500 um2 | 8,702,500 um2 | r14 | met |
| core utilization 52% | 52.38% on the routed database | r14 | met |
| hold buffers under 8% of cell area | 1.49% (hold and delay cells, 20,595 um2) | r14 | met |
| static IR drop at most 2% per rail at 1.25 times the worse workload | functional (69.4 mW, the worse), fed in the supply pads: 0.367% VDD, 0.365% VSS at 1x; shift: 0.385% VDD, 0.358% VSS at 1.25x | r14 | met |
| eight chains within 10%, every chain shifts | 1,140 to 1,191 (4.5%); all eight flush on the final netlist | r14 | met |
| MBIST passes on the final netlist | the bench's mbist run passes at gate level | r14 | met |
| every bench run on both netlists, four lane clock phases; equivalence | 24 of 24 runs pass on both netlists; equivalent | r14 | met |
| final netlist matches the RTL | fails against 89ec3d7's RTL (66 registers, the merged duplicate); passes against d656bb8's RTL | r14, r14r | met for d656bb8 |
| SRAM enables low in capture and shift | passes at RTL and on the final netlist; fails on a wrapper without the gate | r14 | met |
| clock-domain crossings | passed | r14 | met |
| mutants, 85% and 70% in control logic | 28 of 30 and 19 of 20 (93.3% and 95%); by the design's own bench alone 27 of 30 and 15 of 20 | r14, CI of d656bb8 | met |
| coverage, 90% of lines and branches | 98.8% and 98.6% | r14, CI of d656bb8 | met |
| GDS with seal ring, bond pads and fill; DRC | passed (591 rules and density; extra rules left out, as at a release) | r14 | met |
| LVS | passed, 23 of 23 items (pads and SRAMs as the kit's black boxes) | r14 | met |
| antenna rules | passed | r14 | met |
| electrical limits | passed | r14 | met |
| reference lane changes and rejoins (review of the changes since the plan) | the six runs of `make bench_review` pass | r14 | met |

The hand-off views (`make views`) and the packaging set (`make handoff`:
GDS, pad order, bonding list, the IR reports of both modes with a drop map
of each rail, and a manifest) come from run r14's build. The drop map of the
worst rail, VDD in the functional workload, is runs/ir_func_vdd.png.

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
