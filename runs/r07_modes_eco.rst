Repair in every mode, ECO and the first sign-off attempt
========================================================

Run r07 took the placed design (threads 6) through the clock tree, routing
and an ECO round to a GDS, timed every mode after each stage, and started
the first full ``make signoff``. It found four faults of the flow, fixed in
the run that followed (r08).

After the tree
--------------

Timed one mode and one corner a session (``make timing_modes``) after a tree
whose repair had seen func alone, the test modes were far off:

.. code-block:: text

   capture slow: worst setup -6.170 ns    rst_n to peak_re_reg[4]/RESET_B (recovery)
   capture fast: worst hold  -0.243 ns    lane_port_2 capture_reg D
   shift slow:   worst setup -3.988 ns    rst_n recovery; lane0_data[1] to SCD -1.27 ns
   shift fast:   worst hold  -0.300 ns    spi_slave bit_count RESET_B (removal)

In test mode ``rst_n`` reaches every flip-flop through the synchronizer
bypass, and no repair had seen that path: an ``inv_1``, a ``nor2_1`` with a
2.64 ns delay and a string of nine ``buf_1`` fed about 9,000 reset pins.
The scan-in bits of lane 0 were also timed against the lane port's group
clock (shift_clk3) as well as their chain's. Three changes followed: the
shift SDC times bits 0 and 1 of each lane against their chain's clock
alone, and holds ``rst_n`` high (the tester never resets while it shifts);
and the tree stage repairs slew, setup and hold in capture, shift and func,
a session each.

A first try repaired each mode at one corner a session. Hold repair at fast
then delayed the reset tree with no view of setup at slow, and left func
at -0.67 ns and capture at -2.94 ns of recovery. With both corners loaded
in each session:

.. list-table::
   :header-rows: 1

   * - Session
     - Slow setup before / after (ns)
     - Fast hold before / after (ns)
   * - capture
     - -5.551 / -0.154
     - -0.237 / +0.100
   * - shift
     - -0.787 / +0.084
     - +0.100 / +0.100
   * - func
     - -0.154 / +0.039
     - -0.663 / +0.091

Routing
-------

Detailed routing converged in 42 minutes (eight threads) to no violation,
and a round of antenna repair after it took 8 nets to 0. A first attempt
stopped after 43 minutes: the diodes of that round found no room among the
filler cells (DPL-0036), and the routed database was never written. Filler
now goes in after routing, and the stage saves the database before the
antenna rounds.

Extracted with the platform's nominal rules, one mode and corner a session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow setup / hold (ns)
     - Fast setup / hold (ns)
   * - func, mbist
     - -0.034 (out_data) / +0.189
     - +0.338 / -0.005 (SRAM A_BM)
   * - capture
     - -0.833 (rst_n recovery) / +0.214
     - +3.588 / +0.063
   * - shift
     - +1.452 / +0.275
     - +4.725 / +0.075

ECO
---

The ECO round (func, both corners) inserted six hold buffers and routed 44
nets again, but gained nothing: func was -0.040 ns at slow and -0.037 ns
hold at fast afterwards. Worse, ten of its new nets were left without a wire
and eleven nets lost loads, which the view stage found. A capture round
after it stopped in detailed routing:

.. code-block:: text

   [ERROR DRT-1231] Pin u_core.u_regfile.dump_shift_reg\[8\]/SCD does not have access point

The ECO stage now stays out of the chain to the GDS, and fails on any net
without a wire.

Sign-off attempt
----------------

``make signoff`` ran on the ECO database for an hour and was stopped once
these faults were known. What it had shown:

- parasitics: ``[ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside
  iterm`` - each port was drawn exactly on its pad's pin, on TopMetal2;
- routing: 56 ``Minimum Cut/Metal5`` markers, one per port, where the router
  climbed from Metal5 to the TopMetal2 port on the wide pad pin;
- the main DRC deck's back-end rules found nothing; the density rules found
  Metal2 at 32.2% over the die (35% minimum) and 48 windows of 800 um below
  25% on Metal2 to Metal5;
- the pad ring's supply buses sat on four nets of their own
  (``IO_CORNER_NORTH_WEST_INST.vdd_RING`` and the like), because abutment
  ran before the supply connections, so the core ring had no strap to any
  supply pad.

Fixes in r08: the supply connections come before abutment; ports are drawn
on Metal5 at the floorplan and reach past the pad edge only in the finish
stage (drawn so at the floorplan, they made placement repair crash with
``RSZ-2008``); the DRC configuration leaves out the extra rules, as a
release does above 10,000 cells.
