Scan chain flush and four-state reset
=====================================

The scan shift simulation (``make chain_flush``) runs Icarus on the netlist
written from the placed database of r04, with ``test_mode`` and ``scan_en``
high and ``clk`` at 100 MHz, so that each group shifts on its own gate one
edge in four. A random pattern enters every chain on its lane data pin and
each chain's length is read as the shift count at which its ``out_data`` bit
repeats the pattern.

.. code-block:: text

   chain 0: 1193 flip-flops, flushed
   chain 3: 1161 flip-flops, flushed
   chain 7: 1140 flip-flops, flushed
   CHAIN_FLUSH PASS: every chain shifts

All eight chains flush, through their lock-up latches, and their lengths equal
the stitching report. The run takes 94 s. Given a chain report in which
chain 3 is one flip-flop short (tests/cases/chains_bad.txt), the check fails
(``CHAIN_FLUSH FAIL: 1 chains``).

The four-state reset check (``make reset_x``) runs Icarus on the synthesized
netlist with every flip-flop starting unknown: 20 cycles of ``rst_n`` low,
then 200 cycles in which ``out_valid``, ``status_lock``, ``status_alert``,
``spi_miso`` and ``out_clk`` must all be known. It passes in 23 s, and fails on
tests/cases/reset_x_bad_netlist.v, whose ``out_valid`` flip-flop has no
reset.

Not yet run: the flush on the routed netlist (with the clock tree, where the
kit's models in Icarus need a delay on Q), MBIST on the final netlist, and the
shift-mode IR drop, which will take this simulation's activity.
