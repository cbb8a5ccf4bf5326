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

The specification is doc/spec.rst, the port and register manual
doc/interface.rst, the review of the plan doc/design_review.rst, the
reference model doc/model.rst and the integration notes, with pad order and
bonding list, doc/integration.rst.

## Status

Not signed off. The RTL is frozen at commit b5c3e72 (rtl/ has not changed
since). The outline stays at a core of 2,207.52 um and a die of 2,950 um,
which give 52.26% on run r12's routed database.

Run r12 is `make signoff` from a clean checkout of commit 0e9e3df: it
rebuilt everything and reached SIGNOFF FAIL with 25 checks passed. Setup,
hold and recovery are met in every mode and corner, and rtl, gatesim, equiv,
DRC and LVS pass. Three checks fail (one synchronizer that feeds a scan
lock-up latch, one clock net over an antenna ratio, two SRAM enable pins
over the macro's slew limit), and the `spi_cs_n` crossing stays open on
its 'tool:' rows. Each miss is listed in signoff/pending with its figure.
The stitching and repair fixes that followed the run were
tried on run r12's databases and have not been through `make signoff`.
Figures are in runs/signoff.csv and the record runs/r12_clean_signoff.rst.

Figures come from run r12 unless another run is named.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| 100 MHz, setup at slow with 5% OCV, every mode | func, mbist and capture +0.416 ns; shift +0.802 ns | r12 | met |
| hold at slow, typical and fast, every mode, shift with its stagger | met everywhere, worst +0.125 ns (fast) | r12 | met |
| recovery in capture (rst_n to every flip-flop) | +1.235 ns at slow | r12 | met |
| lane inputs, 4.5 ns max and 1.0 ns min to the lane clock | met | r12 | met |
| output port, 4.0 ns to out_clk into 10 pF | met, +0.739 ns setup at slow | r12 | met |
| SPI, 40% of its period | met; the crossing of spi_cs_n into the core has no bound from spi_sclk | r12 | open ('tool:' row) |
| registers on port paths within 0.5 ns of their mean; clock slew at most 150 ps | 0.443 ns; 145.2 ps | r12 | met |
| carrier loop at most 10 cycles, lane timing loop at most 6 | 10 and 6, asserted in every bench run | r12 (bench) | met |
| symbol_cycles at most 50.1, symbols_lost 0 | 49.998 and 0 | r12 (bench) | met |
| about 32,000 cells | 74,536 at synthesis (LAGS = 2) | r12 | open (listed) |
| core utilization 52% | 52.26% on the routed database | r12 | met |
| hold buffers under 8% of cell area | 1.62% (hold and delay cells, 22,357 um2) | r12 | met |
| static IR drop at most 2% per rail at 1.25 times the worse workload | functional (69.0 mW, the worse): 0.43% at 1x; shift: 0.50% VDD, 0.40% VSS at 1.25x | r12 | met |
| eight chains within 10%, every chain shifts | 1,136 to 1,191 (4.8%); all eight flush on the final netlist | r12 | met |
| MBIST passes on the final netlist | the bench's mbist run passes at gate level | r12 | met |
| every bench run on the final netlist; equivalence with the synthesized netlist and the RTL | every run passes; equivalent; every register matches the RTL | r12 | met |
| clock-domain crossings | lane 2's slip synchronizer's first stage also feeds a scan lock-up latch | r12 | open (listed) |
| mutants, 26 of 30 and 14 of 20 in control logic | passed (86.7% and 80%), eight survivors without a better test yet | r12 | met, in CI |
| coverage, 90% of lines and branches | 98.9% and 98.7% | r12 | met, in CI |
| GDS with seal ring, bond pads and fill; DRC | the kit's main deck and density rules without a marker (extra rules left out, as at a release) | r12 | met |
| LVS | passed, 23 of 23 items (pads and SRAMs as the kit's black boxes) | r12 | met |
| antenna rules | one clock leaf at 237.2 against 200 on Metal2 | r12 | open (listed) |
| electrical limits | two SRAM enable pins at 0.673 and 0.599 ns against the macro's 0.595 ns at slow; no load miss | r12 | open (listed) |

The hand-off views (`make views`) were written in runs r09, r11 and r12.
The packaging set (`make handoff`: GDS, pad order, bonding list, the IR
reports of both modes with a drop map of each rail, and a manifest) was
collected from run r12's build, with the shift reports written again by the
current `make ir_shift` on r12's database. Its files are listed in
doc/integration.rst.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs `signoff run
--only lock,design,bench,mutants,coverage` on the RTL, the reference model's
self-test and its failing case, the flow through placement (`make place`),
`signoff run --early` on the placed database, the floorplan and scan check
and its failing case, the routed-database check's failing case, the scan
chain flush on the placed netlist and the four-state reset check with its
failing case.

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
