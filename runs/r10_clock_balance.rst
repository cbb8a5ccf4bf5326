Balanced clock trees and the repair round on the routed database
================================================================

Runs r10 and r11 follow run r09's diagnosis. Both were built by make in one
build folder whose synthesis, floorplan, grid and placement are those of
run r09 (the same inputs, so make kept them). The clock stage of commit
adcf7cb ran from a working tree that differed from that commit in two
comment lines. Run r10 is ``make signoff THREADS=6`` on a clone of adcf7cb
over a copy of that folder; run r11 is ``make signoff THREADS=10`` on
commit d5d79e6 in the folder itself, which adds the repair round on the
routed database (commit 229fcf1) and the finish fixes below.

Tree stage
----------

Mean clock arrival of the registers behind each gate at slow, placement
parasitics, as the tree stage prints it:

.. list-table::
   :header-rows: 1

   * - Registers behind
     - Count
     - Built (ns)
     - With gate drivers (ns)
     - Delay added (ns)
   * - gate 0
     - 2,386
     - 2.846
     - 2.933
     - 0.320
   * - gate 1
     - 2,160
     - 3.785
     - 3.117
     - 0.139
   * - gate 2
     - 2,082
     - 3.840
     - 3.307
     - 0
   * - gate 3
     - 1,957
     - 3.453
     - 3.300
     - 0
   * - ungated (reset synchronizer, stagger counter)
     - 4
     - 1.698
     - 1.698
     - 1.547

The symbol port registers came to 2.951 ns on their own branch. After the
repair sessions the tree stage read +0.33 ns setup at slow and +0.139 ns
hold at fast (run r09: -0.04 and +0.099), and global routing -0.75 ns
(r09: -1.14).

Run r10
-------

SIGNOFF FAIL with 14 checks passed (LVS 23 of 23 among them). Timing: the
capture recovery (r09: -0.126 ns) and ``out_data`` (-0.530 ns) are met, hold
is met in every mode and corner (worst +0.025 ns at fast), clock slew is
142.6 ps (r09: 208) and the clock skew 1.23 ns (2.56). Setup stays -0.317 ns
at slow on ``u_demod_3.v_im_reg[14]`` and ``[15]``, a path through a
flip-flop driving a chain of four buf_1 from placement repair and 0.4 ns of
skew inside group 3. Electrical misses fell to 53 slew and 2 load pins at
slow, with 32 SRAM mode pins (``A_BM``, ``A_BIST_BM``) over the macro's
0.38 ns slew limit at fast.

The port window failed the other way: the symbol port registers arrived at
2.096 ns against a mean of 2.741 ns over the 14 port registers of ``clk``
(0.645 ns, limit 0.5). Their branch was set from placement parasitics,
which overrate its long trunk wires, so routed it came out earlier than
the 0.35 ns aimed at.

The tree stage's own cells broke the netlist: insert_buffer names a buffer
and its output net alike (``clock_delay25222``), so every Verilog reader
stopped and gatesim, equiv, rtl, structure, crossings, power and ir could not
run; the same 18 cells carry dont_touch, which global_connect skips, so the
grid check found their 36 supply pins on no net, and parasitics found 19
nets without annotation. DRC failed one Metal3 fill window (M3Fil.h at 1600,
1600), and antenna one net that the routing stage's two rounds left at a
ratio of 377.

Fix
---

The finish stage (commit d5d79e6) renames a net that shares a cell's name,
ties the supply pins that global_connect skipped, and fills Metal3 with cut
pieces too. The repair round on the routed database (commit 229fcf1) runs
in func on the stage's own extraction: it resized 23 cells and added 92
buffers (89 for slew and load, 3 for hold), took nominal setup from -0.22 to
+0.41 ns, and its two antenna rounds cleared the net above. The routed cells
stay locked until the diodes are in; with them free, a test round on a copy
of run r09's routed database moved neighbours under routed wires and the
router stopped with DRT-1231.

Run r11
-------

SIGNOFF FAIL with 24 checks passed: gatesim (every bench run on the final
netlist, MBIST among them), equiv, structure, crossings, grid, power, ir,
antenna, parasitics, DRC and LVS pass again. Setup and hold are met in
every mode and corner (func +0.144 ns at slow, hold +0.134 ns at fast), the
port window holds (0.436 ns) and clock slew too (142.6 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
     - r11
   * - setup at slow (ns)
     - -0.198
     - -0.317
     - +0.144
   * - out_data at slow (ns)
     - -0.530
     - met
     - met
   * - capture recovery (ns)
     - -0.126
     - met
     - -0.209
   * - hold at fast (ns)
     - -0.007
     - +0.025
     - +0.134
   * - port window (ns, at most 0.5)
     - 1.693
     - 0.645
     - 0.436
   * - clock slew at typical (ps)
     - 208
     - 143
     - 143
   * - slew and load misses at slow
     - 207 and 14
     - 53 and 2
     - 3 and 2
   * - cell area (um2)
     - 1,358,708
     - 1,367,891
     - 1,368,727

What remains: capture recovery -0.209 ns on 21 endpoints, because the
repair round runs in func and its fanout repair put two buf_1 on the
``rst_n`` trunk (0.6 and 0.9 ns); the SRAM write-mask pins of one macro over
its 0.38 ns slew limit at fast; two SRAM read-data pins at 72.8 fF against
64; three slew misses of at most 16 ps; the rtl check's recoded state
machines; the ``spi_cs_n`` crossing row. A capture round after the func
round, tried on run r11's database with the flow's nominal extraction (not
signed off), read +0.255 ns at slow in capture and func and +0.111 ns hold
at fast.

The own checks on r11's database passed: utilization 52.06% (cells
1,368,727 um2), hold and delay cells 1.36% of cell area, shift-mode IR drop
at 1.25 times 0.503% on VDD and 0.558% on VSS, all eight chains flush, the
four-state reset check and the keep-out check, each with its failing case.
