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
doc/interface.rst, the review of the plan doc/design_review.rst and the
reference model doc/model.rst.

## Status

Not signed off. The RTL, the testbench and the flow through placement run in
CI; the back end (clock tree, routing, finish to a GDS with seal ring and
fill) has run once (r06) and is not in CI; the full sign-off run has not been
made.
Figures below come from the runs named (records in runs/) at the commit that
carries this README unless a commit is given.

| Target (specification) | Measured | Run | State |
|---|---|---|---|
| 100 MHz core clock, setup at slow with 5% OCV | -0.09 ns after routing, extracted (+0.42 ns placed) | r06, r04 | open (listed) |
| hold in func, mbist, capture and shift, slow and fast | func: +0.08 ns slow, -0.06 ns fast (SRAM A_ADDR) after routing; other modes not timed after the tree | r06 | open (listed) |
| lane inputs, 4.5 ns max and 1.0 ns min to the lane clock | +3.27 ns setup, placed | r04 | hold not run |
| output port, 4.0 ns to out_clk into 10 pF | +0.04 ns setup at slow, +0.36 ns at fast, hold above 3 ns, after routing | r06 | met in the flow's timing; not signed off |
| SPI, 40% of its period | +3.10 ns, placed | r04 | open until signed off |
| carrier loop at most 10 cycles | 10, asserted in every bench run | bench | met |
| lane timing loop at most 6 cycles | 6, asserted in every bench run | bench | met |
| symbol_cycles at most 50.1 | 49.998 | bench test=sustained, commit b5c3e72 | met |
| symbols_lost 0 | 0 | bench test=sustained, commit b5c3e72 | met |
| about 32,000 cells | 74,574 at LAGS = 2 (81,602 at LAGS = 4) | r03, r01 | open (listed) |
| eight 1024x32 SRAMs | 8 | r04 | met |
| core utilization 52% | 51.7% on the routed database (core 2,207.5 um) | r06 | at target; sized again at RTL freeze |
| hold buffers under 8% of cell area | 0.50% (410 cells) | r06 | met |
| static IR drop at most 2% per rail at 1.25 times the worse workload | not run | | open |
| eight chains within 10%, every chain shifts | 1,140 to 1,193 (4.6%); all eight flush on the placed netlist | r04, r05 | met at placement; routed netlist not run |
| mutants caught, 26 of 30 and 14 of 20 in control logic | 26 of 30 and 16 of 20 | signoff mutants, commit b5c3e72 | met, in CI |
| coverage, 90% of lines and branches | 98.9% of lines, 98.7% of branches | signoff coverage, commit b5c3e72 | met, not yet in CI (joins at RTL freeze) |
| GDS with seal ring and fill, DRC, LVS | GDS written with seal ring and Metal fill, monitor area empty below TopMetal1; router DRC 0, 10 antenna nets; DRC and LVS decks not run | r06 | open (listed) |

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs `signoff run
--only lock,design,bench,mutants` on the RTL, the reference model's self-test,
the flow through placement (`make place`), `signoff run --early` on the placed
database, the floorplan and scan check, the scan chain flush on the placed
netlist and the four-state reset check. The failing cases of the model, the
floorplan check and the reset check run in CI too; the flush's failing case
is in run record r05.

| Command | What it does |
|---|---|
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages; each reruns only when the content of its inputs changes |
| `make check_floorplan` | utilization, keep-out, pad sides and order, tower orientation, SRAM supply vias, chain balance, routing layers |
| `make bench` | the testbench runs under sign-off |
| `make reset_x` | four-state (Icarus) reset check on the synthesized netlist |
| `make chain_flush` | scan shift simulation through every chain on the placed netlist |
| `make model` | the reference model's self-test |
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
| flow/ | the Tcl flow: synthesis, floorplan, grid, placement with scan |
| signoff/ | sign-off configuration, the locked limits and the list of open items |
| scripts/, tests/ | the project's own checks and their cases |
| doc/ | specification, interface manual, review table, model |
| runs/ | run table and run records |
