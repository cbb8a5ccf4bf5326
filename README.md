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
since); the outline stays at a core of 2,207.52 um and a die of 2,950 um,
which give 51.85% on the routed database (52% would need 2,204.36 um, off
the 30.24 um grid of rows and sites). The first whole sign-off run (run r08,
`signoff run signoff/lanternfish.toml` with every check, on a database that
the make flow built in a fresh build folder) reached SIGNOFF FAIL with 19
checks passed, DRC and LVS among them; every miss is in signoff/pending
with its figure and in run record r08, and its figures are in
runs/signoff.csv. Its database still had a scan-enable fault that the flow
has fixed since (commit 16f2984); that fix has run through placement and the
chain flush only.

Figures come from run r08 unless another run is named (records in runs/).

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| 100 MHz, setup at slow with 5% OCV, every mode | func, mbist, capture: -0.42 ns on 2 endpoints (combiner step to sample_im); shift +1.59 ns | r08 | open (listed) |
| hold at slow, typical and fast, every mode, shift with its stagger | met everywhere, worst +0.023 ns (func at fast) | r08 | met |
| recovery in capture (rst_n to every flip-flop) | -0.77 ns at slow on 452 endpoints | r08 | open (listed) |
| lane inputs, 4.5 ns max and 1.0 ns min to the lane clock | met | r08 | met |
| output port, 4.0 ns to out_clk into 10 pF | met | r08 | met |
| SPI, 40% of its period | met; the crossing of spi_cs_n into the core has no bound from spi_sclk | r08 | open ('tool:' row) |
| carrier loop at most 10 cycles, lane timing loop at most 6 | 10 and 6, asserted in every bench run | r08 (bench) | met |
| symbol_cycles at most 50.1, symbols_lost 0 | 49.998 and 0 | r08 (bench) | met |
| about 32,000 cells | 74,548 at synthesis (LAGS = 2) | r08 | open (listed) |
| core utilization 52% | 51.85% on the routed database | r08 | met |
| hold buffers under 8% of cell area | 0.86% (716 cells, 11,681 um2) | r08 | met |
| static IR drop at most 2% per rail at 1.25 times the worse workload | functional (68.7 mW, the worse): 0.41% at 1x, 0.51% at 1.25x; shift: 0.49% VDD, 0.41% VSS at 1.25x | r08 | met |
| eight chains within 10%, every chain shifts | 1,140 to 1,193 (4.6%); all eight flush on the final netlist | r08 | met |
| MBIST passes on the final netlist | the bench's mbist run passes at gate level from every start | r08 | met |
| every bench run on the final netlist; equivalence with the synthesized netlist and the RTL | lane_input fails, and equiv and rtl fail with scan_en free (scan enable from scan_en alone; fixed in the flow, not yet routed) | r08 | open (listed) |
| mutants, 26 of 30 and 14 of 20 in control logic | passed | r08 | met, in CI |
| coverage, 90% of lines and branches | 98.9% and 98.7% | r08 | met, in CI |
| GDS with seal ring, bond pads and fill; DRC | the kit's main deck and density rules without a marker (extra rules left out, as at a release) | r08 | met |
| LVS | passed, 23 of 23 items (pads and SRAMs as the kit's black boxes) | r08 | met |
| electrical limits, clock skew at port registers | 204 slew and 11 capacitance misses; reset synchronizers 1.66 ns early | r08 | open (listed) |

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
| `make cts`, `make route`, `make finish` | clock tree with repair in every mode, routing with antenna rounds, GDS with seal ring, bond pads and fill |
| `make eco` | a repair round on the routed database (outside the chain to the GDS, see run r07) |
| `make timing_modes` | every mode at slow and fast, a session each, on a database (`TIMING_DB`, `TIMING_SPEF`) |
| `make views` | hand-off views: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF, SDC of each mode |
| `make signoff` | every stage to the GDS, `signoff run` with every check (figures into runs/signoff.csv), the views and the own checks |
| `make check_floorplan` | utilization, keep-out, pad sides and order, tower orientation, SRAM supply vias, chain balance, routing layers |
| `make check_routed` | utilization and hold-buffer share of the final database |
| `make ir_shift` | static IR drop per rail in shift with random fill, fed at the supply pads |
| `make chain_flush`, `make chain_flush_final` | scan shift simulation through every chain, on the placed or the final netlist |
| `make reset_x`, `make bench`, `make model` | four-state reset check, testbench under sign-off, reference model |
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
