Design review
=============

The plan was reviewed against the requirements before design work started,
by readers who had no part in it. Each finding below is a failing case worked
through the plan, with its severity, the fix taken into the specification (or
the reason for none), and the test or run that covers it. Rows R1 to R11 come
from the first review of the plan; rows S1 to S6 from a second reading of the
plan and the requirements. Rows C1 to C10 come from a review of the changes
made after the plan (chain groups balanced by flip-flop count, the reference
lane's hand-back after its own reset, the SPI hold, lane qualification after
D + 32 written symbols, and the outline), worked by reasoning through the
specification and the RTL by a reader who had no part in them. Rows E1 to
E8 come from a review of release 1.1's change, the LOCK_LOST alert as an ECO
on the release 1.0 database (release 1.1 ECO record), worked through the
requirements, the specification, the ECO plan and its scripts by a reader
who had no part in the change, and from the writing of its documents and
bench. The change has since been folded into the RTL, bench and documents of
the head. Rows P1 to P5 come from a review of the plan for release 2.0
(clock gating and spare cells) before its work started, and rows G1 to G6
from a review of that plan as specified and scripted, worked through the
clock tree stage of run r22 by a reader who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A lane correlated against a sum that contains itself. With four equal
       lanes and lane 2 five symbols off, its own term scores S + N at lag 0
       and the three aligned lanes 3S at lag 5, so the peak moves only above
       S/N of 0.5; at -5 dB per antenna the trim never changes.
     - high
     - Each lane is correlated against the sum of the other lanes of the
       search set, never itself (Correlator).
     - bench run: delay search at its operating point (-3 dB per antenna),
       lane 5 symbols off; the model's search statistics at -5 dB
   * - R2
     - A lane soft reset restarted that lane's symbol count at 0, giving it an
       effectively random delay. Resetting the reference lane stopped the
       combiner and the output while three lanes still tracked.
     - high
     - At release the write index is loaded from the effective reference
       lane's. The reference falls back to the lowest-numbered lane out of
       reset (Deskew buffer, Combiner).
     - bench runs: non-reference and reference lane resets in mid-traffic
   * - R3
     - Status outputs on 4 mA pads took 8.6 ns into 10 pF at slow against
       7.7 ns left. Capture-mode outputs timed from the clock pin left about
       2 ns for the whole clock tree.
     - high
     - Status pads are 16 mA (4.3 ns). The catch-all port budget counts from
       the mean register arrival; SPI, lane and output budgets stay at the
       pin.
     - sign-off timing, every mode, slow corner
   * - R4
     - SPI reset. A synchronizer on the stopped SPI clock released the shift
       logic at edge 2 of the first frame, turning a read of 0x05 into a
       write of 0 to 0x14. And ``spi_cs_n`` rising 20 ns after the last bit
       cleared the request before the core took it.
     - high
     - The bit counter and shift registers reset while ``spi_cs_n`` is high
       and release on its falling edge. The request toggle and holding
       register reset on ``rst_n`` only (SPI slave and register file).
     - bench SPI run: first frames after ``rst_n``, late ``spi_cs_n`` rise,
       frame cut mid-byte
   * - R5
     - With both pads into 10 pF, the inverted clock left -0.46 ns setup at
       slow, and the same-phase clock -0.33 ns hold at fast.
     - medium
     - ``out_clk`` is the inverted core clock behind a fixed delay chain
       (Output port, Timing budgets).
     - sign-off timing of ``out_*`` at slow and fast
   * - R6
     - Switching A_BIST_EN from a register bit broke the datasheet's rule of
       one idle cycle on each side of the change in about 83% of switches
       with lanes running; no timing arc or model catches it.
     - medium
     - ``lf_mbist`` owns the switch through a request and acknowledge with
       the buffer controllers, and the SRAM wrapper asserts the rule (MBIST).
     - bench MBIST run with lanes running and the assertion live
   * - R7
     - Delay and trim at the ends of their range read outside the buffer, and
       64 lags cannot cover both -32 and +32.
     - medium
     - Lags run from -32 to +31, D is held to 33 to 2014, and each delay
       resets to 1024 (Correlator, interface manual).
     - bench run at D = 33 and 2014 with trims at both ends
   * - R8
     - TopMetal1 and the SRAM supply columns are both vertical. Stock stripes
       gave VSS! no via and VDD! one of 36.
     - high
     - A macro grid of horizontal straps crosses every column of every SRAM
       (Power grid).
     - CI floorplan check (vias on every SRAM supply pin), sign-off grid
   * - R9
     - South lane pads could not cross SRAMs placed in front of them, and 18
       nets detoured about 1.1 mm.
     - medium
     - Four facing-pair towers; the south towers leave most south lane pads
       facing free core edge (Floorplan).
     - placement and global route of the first floorplan, congestion map in
       runs/
   * - R10
     - cells = 64000 lets the netlist reach 96,000 logic cells, three times
       the plan.
     - medium
     - No change at first: the limit is a ceiling, twice the estimate,
       because synthesis settings alone move IHP cell counts by half. Trial
       synthesis counted 74,574 cells at LAGS = 2, so the planned size is
       corrected to about 75,000 cells and the ceiling to 150,000.
     - cell count per unit in runs/ at first synthesis
   * - R11
     - 52% over the core less the corner reads 50.8% over the whole core, and
       a core sized from synthesis grows to 57 to 58% after scan, tree and
       repair.
     - medium
     - Utilization is defined over the core less the monitor corner and
       measured on the routed database; the core is sized at RTL freeze from
       the first routed run (Floorplan).
     - own utilization script on every routed run
   * - S1
     - A second search undid the first. D already holds the trim, so with
       the peak lag taken as the new trim, a lane aligned at trim 5 peaks at
       lag 0 next time and returns to trim 0, five symbols off.
     - high
     - The peak lag is added to the current D, and TRIM is the clamped result
       less DELAY (Correlator).
     - bench delay search run: a second search keeps the lane aligned
   * - S2
     - Lanes aligned to each other at the same time trade places. Two lanes,
       lane 1 five symbols late: lane 0 moves +5 and lane 1 -5, so they stay
       five apart in the other order; phases swap the same way.
     - high
     - The reference lane never moves, and each lane is correlated against
       the reference and the lanes already aligned when the search started
       (Correlator).
     - bench two-lane search run
   * - S3
     - After a lane reset or MBIST, old buffer contents were summed as valid
       symbols for up to D symbols, and fed to the correlator.
     - high
     - A lane is qualified only after D + 32 symbols written since its reset
       or the MBIST hand-back; no output while no lane qualifies (Combiner,
       interface manual).
     - bench reset and MBIST runs: output quality while a lane rejoins
   * - S4
     - ``rst_n`` released inside an SPI read frame restarted the bit counter
       mid-frame, so the rest of the frame formed a write of 0 to register 0.
     - high
     - An SPI hold, set by reset and cleared only once ``spi_cs_n`` has been
       seen high, keeps the SPI logic in reset to the end of a cut frame (SPI
       slave and register file).
     - bench SPI run: ``rst_n`` released inside a read frame
   * - S5
     - Nothing disabled the SRAMs in test mode. With random fill their enables
       are high about half the time, far above the functional access rate,
       and A_BIST_EN changed without idle cycles.
     - medium
     - The SRAM wrapper forces A_MEN, A_BIST_MEN and A_BIST_EN low while
       ``test_mode`` is high (MBIST).
     - bench run test_mode (capture leaves the stored symbols whole; fails
       without the A_MEN gate); equivalence holds the wrapper in functional
       mode; shift-mode IR script; scan shift simulation
   * - S6
     - Metal fill would be placed in the process monitor area, since routing
       blockages are not drawn shapes, and the keep-out check ran before fill.
     - medium
     - No-fill layers over the monitor area before fill, and a check of the
       final GDS that the area is empty below TopMetal1.
     - GDS keep-out check on final.gds (run r06), and its failing case
   * - S7
     - Found by the bench's reset run: the reference lane, after its own soft
       reset, reloaded its write index from lane 1 a symbol off. As the
       reference it was never moved, so the three other lanes stayed aligned
       with each other and the sum held a lane one symbol late. Forcing the
       reference's rotation to 0 also mixed phase frames while another lane
       served.
     - high
     - The configured reference takes the role back only after a search has
       aligned it, and a lane keeps its rotation when it becomes the
       reference (Combiner, interface manual).
     - bench run ``test=resets``: reference lane reset, rejoin and search
   * - C1
     - REF_LANE is 0, lane 1 is out of service (WEIGHT 0, its clock
       stopped), lanes 2 and 3 are qualified, and lane 0 is reset. The
       fallback reference is lane 1, the lowest-numbered lane out of reset,
       which writes no symbols, so the output stops. Lane 0 reloads lane 1's
       frozen index at release, is never aligned, and never takes the role
       back.
     - high
     - The fallback takes the lowest-numbered qualified lane, aligned where
       one is, keeps it while it stays qualified, and keeps the current
       reference when no lane is qualified. A released lane loads its write
       index from that reference (interface manual, Combiner and
       qualification).
     - ``make bench_review``, test=review_fallback
   * - C2
     - Lane 1 is reset and released a symbol off, and within D + 32 symbols
       lane 0, the reference, is reset. Lane 1 becomes the reference while
       unqualified and unaligned, and the searches then pull the aligned
       lanes to its index.
     - medium
     - Fixed with C1: the fallback never takes an unqualified lane, nor an
       unaligned one while a qualified lane is aligned.
     - ``make bench_review``, test=review_unaligned_reference
   * - C3
     - A change of reference keeps the output whole only while the lanes'
       write indices lie within a symbol of each other. After a lane's delay
       drifts by two symbols, a reset of the reference skips or repeats
       symbols.
     - medium
     - After a change the combiner counts on from the last combined index and
       takes only the strobe timing from the new reference, starting at the
       strobe nearer to the old reference's next one (specification,
       Combiner).
     - ``make bench_review``, test=review_reference_frame and
       test=review_reference_timing
   * - C4
     - A lane reset during a search stays in the search set, so when it
       requalifies it returns into the other lanes' correlation reference
       with another index or byte pairing, and lags 0 and -1 tie.
     - medium
     - A lane leaves the search set when it is reset or its DELAY or WEIGHT
       is written during the search (specification, Correlator).
     - ``make bench_review``, test=review_search_rejoin
   * - C5
     - The interface manual says the configured lane takes the reference role
       back when REF_LANE is written, but the RTL acts only on a change of
       value, so writing the same value after the reference lane's reset
       does nothing.
     - low
     - Every write of REF_LANE hands the role to the named lane, its own value
       included, as the interface manual says.
     - ``make bench_review``, test=review_ref_rewrite
   * - C6
     - The interface manual's row for a reset of the reference lane named
       MBIST as a lane reset, while MBIST resets no lane and its own row says
       the output stops.
     - low
     - The row names SOFT_RESET only (interface manual, Conflicts).
     - reading of the interface manual
   * - C7
     - The specification bounded every crossing at 10 ns, while the
       constraints bound ``spi_cs_n`` into its synchronizer at 20 ns.
     - low
     - The Crossings section gives the 20 ns bound and its reason.
     - signoff constrained check in func and mbist
   * - C8
     - The chain group table balances the chains at LAGS = 2 only. At
       LAGS = 4 the two further lag units of at least 368 flip-flops each
       leave the chains at least 15% apart.
     - low
     - The specification says that the table holds for LAGS = 2 and that
       another LAGS needs a new group assignment (Scan).
     - floorplan and scan check in CI (chain balance)
   * - C9
     - The specification gave a utilization target of 52% without the band
       that the own check applies (one point).
     - low
     - The band and its reason are in the specification (Core size).
     - own utilization check on the final database
   * - C10
     - The fix of C3 judged which half of the old reference's period the new
       reference's next strobe falls in from the lane's symbol phase at the
       old reference's buffer write, three cycles after its symbol wrap. A
       lane whose strobe came one or two cycles after the reference's read as
       already past it, and a change of reference combined a symbol early,
       which left the latency one symbol short after the change back (found by
       the latency check that the testbench added to the reference change
       runs).
     - medium
     - The lanes' phase bits are delayed by those three cycles, so that the
       judgment takes each lane's phase at the reference's own wrap, and a
       lane that writes in the same cycle as the reference counts as written
       (specification, Combiner).
     - ``make bench_review``, test=review_reference_frame (latency over the
       change and back) and test=review_reference_timing
   * - E1
     - The 1.0 bench fails on the revision 2 RTL: its spi run reads VERSION
       0x0202 against 0x0102 and ALERT_MASK 0x0025 after writing 0xA5A5,
       since bit 5 is now stored, and no run reads ALERT bit 5.
     - high
     - The bench expects revision 2 and the stored bit, and checks
       LOCK_LOST in the two lanes and noiseless runs (interface manual,
       Lock and alerts).
     - bench, mutants and coverage of the ECO configuration and CI step
       signoff_eco in commit dcb02af, and of the sign-off configuration on
       the head
   * - E2
     - The frozen placement check reports each start cell that the ECO
       removes, and the configuration listed none, so the ECO could never
       pass it.
     - high
     - The removed gates of the old cones are listed under ``except`` of the
       frozen table with the reason.
     - signoff frozen check of the ECO configuration (commit dcb02af)
   * - E3
     - The lock detector advances only with combined symbols. Four lanes in
       lock, then MBIST, a soft reset of every lane or stopped lane clocks:
       no symbols are combined, LOCK stays 1 and no LOCK_LOST is set,
       although the output has stopped and the carrier loop restarts later
       from a stale phase and frequency.
     - medium
     - No change in revision 2, which records a fall of LOCK as asked. The
       interface manual states the case; STATUS bit 15 and ``out_valid``
       show that the combined stream has stopped. It stays an open item.
     - bench mbist run (LOCK holds, no LOCK_LOST); the stopped clocks and
       the soft reset of every lane were run outside the bench only
   * - E4
     - The ECO checked a cone input's fanout before adding its new loads, so
       a net with 5 to 7 loads that takes 2 to 4 more ends above the limit
       of 8.
     - low
     - The new loads of each input are counted first, and a buffer output
       with room for all of them is taken.
     - signoff electrical check of the ECO configuration (commit dcb02af)
   * - E5
     - The ECO plan's bounds on cells added and nets rerouted were not
       derived from what the scripts do: repair over the whole design and
       the removed cones' nets were left out.
     - low
     - Every start cell is under dont_touch in the repair rounds, and the
       bounds are derived from the lists of added cells and rerouted nets
       that the ECO writes (release 1.1 ECO record, ECO targets).
     - signoff goals check of the ECO configuration (commit dcb02af)
   * - E6
     - A new cone net is reused when its values match an old net's over
       4,096 random patterns; a net that differs only on a rarer condition
       would be reused wrongly, and only the equivalence check sees it.
     - low
     - No change. The signoff equivalence check of the ECO configuration
       proves the final netlist against the netlist of the revision 2 RTL,
       and for this change the reuse also held on ten further seeds.
     - signoff equiv check of the ECO configuration (commit dcb02af)
   * - E7
     - A write of 1 to clear LOCK_LOST in the cycle that sets it was not
       tested, so a clear that wins would pass.
     - medium
     - The noiseless run aims two clears at the fall of LOCK, one in the
       setting cycle (the bit stays set) and one a cycle later (it clears);
       a copy of the RTL in which the clear wins fails it.
     - bench noiseless run
   * - E8
     - Five mutants of release 1.0 (the stagger logic and the combiner's late
       change and skip) were caught only by the extra bench, which a release
       does not count.
     - medium
     - The test_mode run shifts on the staggered clocks and checks at the
       pins, and the read priority run moves REF_LANE and back at five
       points; the design's own bench catches all five.
     - mutants check of the ECO configuration with the design bench alone
       (commit dcb02af)
   * - P1
     - Each gated register drops an 18.14 um2 hold multiplexer and shares a
       30.84 um2 gate, so about 5,000 gated registers would leave the band
       of 51 to 53% on the 2,950 um die.
     - high
     - The outline is derived again from 52%: synthesis with gating takes
       95,111 um2 out, which with the spares leaves 50.5% on the old core, so the
       core is 2,177.28 um and the die 2,920 um (specification, Core size).
       The pad order stays, and the pad positions, bonding list and supply
       feed points follow the outline. Run r23 read 53.64% on that outline,
       since the balance's delay cells and hold repair grew the cell area
       (specification, Core size), so release 2.0 keeps release 1.1's
       outline, on which run r24 read 52.29%.
     - own utilization check on the routed database; die area goal
   * - P2
     - In capture every register is a port register, held within 0.5 ns of
       the mean, and a gate adds 0.3 to 0.45 ns at slow, while the latency
       balance only treated roots named ``*u_gate_*``.
     - high
     - Every clock gate's branch is a root, found by the cell's Liberty
       attribute, and early branches are delayed to the target (see G2).
       The clock stage reports the capture spread.
     - capture spread in the clock stage's log; signoff clocks and slack in
       capture
   * - P3
     - The scan stage traced a register's clock back through one-input cells
       only, so a three-input slgcp_1 ended the trace and the swap stopped.
     - medium
     - The trace passes an inserted gate through its clock pin and keeps the
       mux domain ahead of it. A case netlist checks the trace, the trace of
       release 1.1 fails it, and its bad case (a gate on the free clock)
       stops the swap.
     - CI steps scan_trace and scan_trace_bad; CI place; chain flush
   * - P4
     - ``clockgate`` converts only registers with an enable, and much of
       the demodulators, integrators and multiplier pipelines has none, so
       the assumed saving may not be there.
     - medium
     - The saving was estimated from the gated synthesis (6,142 of 9,302
       flip-flops gated, 1,220 demodulator flip-flops free), the duty of
       each gate on the sustained workload and release 1.1's breakdown, in
       which the gated flip-flops took 18.4 mW of 29.0 mW of sequential
       power: about 39 mW (specification, Power). No RTL enable is needed.
     - signoff power and goals on the routed database
   * - P5
     - Spare flip-flops under dont_touch stop the tree builder, so the
       spares held none, while release 1.1's change needed three.
     - medium
     - Ten spare scan flip-flops stand at the register file, the carrier
       loop and each demodulator, without dont_touch and out of the chains
       (see G3 for their clock). The flow lists every spare by name and
       place.
     - spare report of the build; CI place
   * - G1
     - The latency balance and its spread report used the func SDC, where
       the lane FIFO words run on their lane clocks. In capture they reach
       the group clock through the lane mux, and a gate behind it put them
       0.56 to 0.85 ns past the mean of all 9,302 registers at slow.
     - high
     - The lane FIFOs keep free clocks (``lf_async_fifo`` among the
       ungated units), which returns 512 hold multiplexers and no gate
       stands behind a clock mux.
     - signoff clocks in capture at slow
   * - G2
     - The balance target was the latest group branch, chosen by name, so
       90 of 172 inserted branches (4,464 registers) stood above it, up to
       3.622 ns against 3.127 ns, with setup at -0.271 ns after the tree's
       repair and the symbol port registers 0.37 to 0.44 ns before the
       capture mean.
     - high
     - The target is the ninth decile of every gate's branch. A whole early
       group is delayed at its tree's root, each early inserted gate ahead
       of its clock pin, and each leaf of early free registers ahead of its
       flip-flops. The latest tenth stays late, since the full maximum
       would take out_data's margin. In run r23 this met setup and hold in
       every mode, but the delay cells at the leaves broke the clock slew
       limit at 972 pins. From run r24 on, a buf_4 drives the loads of
       every delayed branch, and the worst clock pin read 129.5 ps at
       typical.
     - capture spread in the clock stage's log; signoff clocks and slack
   * - G3
     - The spare flip-flops had their clocks tied low, which check_setup
       reports as 10 unclocked register pins in every mode, failing the
       constrained check, while the placement stage checked only
       unconstrained endpoints.
     - high
     - Each spare flip-flop takes the clock of a free register of its unit.
       The placement stage stops on unclocked registers, and it stops on
       run r22's placed database.
     - CI place and signoff_early; signoff constrained
   * - G4
     - The 55 mW target was in no configuration and the plan gave no
       estimate, so no run could miss it.
     - medium
     - The target is a goal of the sign-off configuration, and the
       specification gives the estimate (Power).
     - signoff goals
   * - G5
     - The supply feed points of the configuration, the integration notes
       and the bonding list are still those of the 2,950 um die.
     - low
     - They are made again from the first routed database on the new
       outline, before ``make signoff``, whose power_sources step compares
       them.
     - power_sources step of ``make signoff``; signoff ir
   * - G6
     - The scan trace steps of CI test a flow script on a case netlist.
     - low
     - No change. The plan asks for the trace to have a failing case in
       CI, and the placement stage's own stop covers only the real
       database.
     - CI steps scan_trace and scan_trace_bad
