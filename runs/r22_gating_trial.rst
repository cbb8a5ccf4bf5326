Run r22: clock gating to the clock tree
=======================================

Run r22 took the first release 2.0 flow (commit 1c3b3be and the working
changes before it) from synthesis to the clock tree, in build stages run
one at a time, to settle the plan before layout. It was stopped in detailed
routing, once the review below had found faults that change the netlist.

Synthesis
---------

Yosys ``clockgate`` with sg13g2_slgcp_1 ahead of flip-flop mapping converted
6,719 flip-flops when every unit was open to it. The first placement then
stopped on 56 unconstrained endpoints in func::

  Error: place.tcl, 158 unconstrained endpoints in constraints/func.sdc:
    u_core.u_deskew_0.u_collar.bg_q_reg/D ...

These are the MBIST collars' and sequencer's registers, whose enables follow
MBIST_CTRL.EN, which the func SDC holds low, so their gates stopped and left
them unclocked. The MBIST sequencer and collars were added to the ungated
units, which left 204 gates and 6,654 gated flip-flops, and placement then
passed. The spare cells came to 115 sets and 10 flip-flops, 720 cells and
6,831 um2, and the chains to 1,140 to 1,191 flip-flops, as in release 1.1.
The chain flush on the placed netlist, the four-state reset check on the
synthesized netlist and the early sign-off run passed.

Clock tree
----------

Four trees were built on the same placement, judged at slow on placement
parasitics by the latency of each branch's registers:

.. list-table::
   :header-rows: 1

   * - Tree
     - Group branches (ns)
     - Inserted branches, median and maximum (ns)
     - Result
   * - stock builder, target the latest branch
     - 2.76 to 3.13
     - 3.10, 3.58
     - target 3.58 ns, 0.2 ns past release 1.1's 3.39 ns, which would take
       the symbol port's margin
   * - builder with ``-balance_levels``
     - 2.76 to 3.13
     - 3.13, 3.62
     - no better, and it adds dummy loads
   * - late gates moved one tree level up (43 gates)
     - 2.76 to 3.13
     - not measured
     - target 3.67 ns: the higher buffers took the extra wire and load, so
       the move was dropped
   * - buf_8 driver at each inserted gate, target the latest group branch
     - 2.76 to 3.13
     - 3.13, 3.62
     - capture spread -0.401 to +0.435 ns on func's clk registers, setup
       -0.279 ns before the mode repairs

The latest branches are gates with deep trees of their own: the combiner's
clock_gate_1 (165 registers) at 3.62 ns, a lag unit's clock_gate_6 (276) at
3.51 ns, the carrier loop's clock_gate_1 (144) at 3.46 ns. The builder hangs
each inserted gate on a leaf of its group's tree, so its registers arrive
later than the group's free registers by the gate and its tree.

The last tree went through the mode repairs (capture, shift, func), which
ended at +0.121 ns setup at slow and +0.145 ns hold at fast in func.

Review
------

A review of the plan as scripted, worked on this run's databases, found
three faults of high severity (review rows G1 to G3 of the design review):

- In capture the lane FIFO words reach the group clock through the lane mux
  and its tree, and their gates put them 0.56 to 0.85 ns past the mean of
  all 9,302 registers (capture SDC, slow), which the func-only spread report
  had not seen.
- With the latest group branch as target, 90 of 172 inserted branches stood
  above it.
- The spare flip-flops, with their clocks tied low, are 10 unclocked
  register pins in every mode. The placement stage's new stop on unclocked
  registers fails this run's placed database::

    WOULD STOP: Warning: There are 10 unclocked register/latch pins.
      spare_flop_0/CLK spare_flop_1/CLK ...

Fixes taken into run r23: the lane FIFOs keep free clocks; the target is
the ninth decile of all branches, reached by groups at their roots, early
inserted gates at their clock pins and early leaves of free registers at
their flip-flops; the spare flip-flops take a free register's clock.

Power estimate
--------------

The sign-off command's power check cannot run on a database without
routing (``error run: extraction found no routed net``), but its activity
step simulated the sustained run on this run's clock tree netlist. The
toggle rate of each gate's output there gives the enable duty that the
specification's estimate uses (Power): 0.043 on average over the 6,142
flip-flops that run r23 gates, which puts the estimate at about 39 mW.
