Run r23: release 2.0's first build
==================================

Run r23 is ``make finish THREADS=8`` in this machine's build folder, started
on commit 535c2b7 (the review's fixes: lane FIFOs free, the ninth-decile
balance, clocked spare flip-flops). Later commits changed only comments of
flow/settings.tcl and the spare report's header line in the flow, so a
``make`` of the head builds the same database but runs every stage again.
The sign-off command then ran on its final database (``signoff run -j 13``),
with the own checks beside it. This is not a ``make signoff`` from an empty
build folder.

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - synthesis to placement
     - about 6 minutes
     - 63,758 cells, 172 gates in front of 6,142 flip-flops; 720 spare
       cells
   * - clock tree
     - 22 minutes
     - target 3.392 ns (ninth decile of 176 branches from 2.756 to 3.709
       ns), 135 inserted gates and 392 leaves of free registers delayed;
       capture spread -0.359 to +0.339 ns about 3.407 ns
   * - clock tree repairs in capture, shift, func
     - 15 minutes
     - func after: +0.054 ns setup at slow, +0.150 ns hold at fast
   * - routing with antenna rounds
     - 58 minutes
     - no overflow at global route; 0 violations after detailed routing
   * - repair rounds in func and capture
     - 97 minutes
     - func routed before repair: +0.423 ns setup, +0.045 ns hold; 496
       buffers in 403 nets, 1,235 nets routed again
   * - finish
     - 16 minutes
     -

The balance takes more time than release 1.1's (5 minutes for the whole
tree stage), since each of the 527 delayed branches is measured as its
delay cells go in.

Power
-----

The sign-off command's power check on the routed database, before the
repair rounds (``signoff run --only power -D stage=route``), read 44.35 mW
against 69.30 mW for release 1.1:

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Release 1.1 (run r21, release 1.0's figures)
     - Run r23, routed
   * - clock network
     - 22.58
     - 14.39
   * - sequential
     - 29.04
     - 12.58
   * - combinational
     - 5.41
     - 5.11
   * - SRAMs
     - 1.33
     - 1.33
   * - pads
     - 10.91
     - 10.94
   * - total
     - 69.28
     - 44.35

By instance, the 9,312 flip-flops take 12.57 mW, the tree buffers 9.89 mW,
the 1,010 delay cells of the balance 3.79 mW, and the 176 clock gates and
their drivers 0.37 mW. The estimate before layout (about 39 mW) had allowed
about 1 mW for the balance.

Own checks on the final database
--------------------------------

- Routed check: FAIL on utilization, 53.64% (cells 1,373,221 um2 and SRAMs
  1,121,462 um2 over 4,650,548 um2), against 52% +/- 1. The hold-buffer
  share passes at 4.42% (3,347 hold cells, 54,655 um2, and 403 delay cells
  of the balance; 60,748 um2 in all, against 21,268 um2 in release 1.1).
  The core for 52% would be 2,207.52 um (52.16%), release 1.1's. The miss
  stands in signoff/pending.
- Chain flush on the final netlist: the first run failed four chains::

    chain 0: 1174 flip-flops, the layout reports 1191
    ...
    CHAIN_FLUSH FAIL: 4 chains

  The kit's sequential models change Q in the same time step as the clock
  edge, so a flop whose clock passes more tree cells (the delay cells at
  the leaves) saw its neighbour's new bit. The flush's run-time copy of
  the models now gives every register output 0.1 ns, and all eight chains
  flush at the reported lengths. Its failing case still fails (five
  chains).
- Four-state reset on the final netlist: PASS.
- Shift-mode IR drop with random fill, at 1.25 times: VDD 0.409%, VSS
  0.372% (54.70 mW on each rail): PASS.

Sign-off
--------

``signoff run signoff/lanternfish.toml -j 13`` on the final database. At the
time of this record it had judged 19 checks: lock, design, size, placement,
structure, antenna, equiv, bench, crossings, coverage, grid, macros,
parasitics, slack (78 of 78 items, every mode at slow, typical and fast),
corners, routing, exceptions, constrained, sdc and power passed. Two
failed::

  FAIL  electrical   33 of 37 items passed
        fail slew/func/slow_1p08V_125C: 6 pins over; worst wire25604/A
        2.803 ns (at most 2.507), _062505_/Y 2.799 ns (at most 2.507)
  FAIL  clocks       55 of 59 items passed
        fail slew/func/typ_1p20V_25C: 310.49 ps (at most 150),
        u_core.u_regfile.delay_write_reg[2]/CLK; 972 of 9317 pins over

The data slew is an o21ai_1 that drives about 450 um of wire to a repair
buffer. The clock slew comes from the balance: the pin above is fed by a
dlygate4sd3_1 that the leaf padding put straight in front of three
flip-flops, and the build holds 132 dlygate4sd3_1, 269 dlygate4sd1_1 and
609 buf_2 delay cells. Both misses, and utilization, stand in
signoff/pending.

Next build
----------

- Delay cells at the leaves followed by a buffer, or leaves delayed by
  buffers alone, for the clock slew; fewer of them, for power and area.
- The outline back to a core of 2,207.52 um, which the routed check puts
  at 52.16% for this cell area.
- An ECO round on the final database for the o21ai_1's long net.
