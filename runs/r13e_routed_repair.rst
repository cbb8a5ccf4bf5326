Routed repair and pad straps tried on run r13's database
========================================================

Run r13e judges the fixes for three of run r13's four misses on r13's own
routed database, before a whole ``make signoff``. It is a copy of run r13's
build folder in a clone of commit facf60b, where
``make -o build/lanternfish/route.odb build/lanternfish/final.gds`` ran the
two routed repair rounds (func, then capture) and the finish stage again
with the changed ``flow/eco.tcl``:

* nets over 600 um are split by ``repair_design -max_wire_length 600``
  ahead of the antenna rounds
* a flip-flop clock pin more than 500 um from its driver gets a buf_8 beside
  it (one pin, ``u_regfile.iq_slip_reg[3]``)

The grid stage's fix for the DRC miss (no second strap at a pad that the
grid already reaches) acts before placement, so it cannot be rerun on a
routed database. Its effect was reproduced on r13e's repaired database by a
script outside the flow that removed the three doubled straps
(u_pad_vss_east_0, u_pad_vss_east_1, u_pad_vss_west) before the finish stage
ran. A rebuild with the fixed grid stage leaves these three straps out in
the same way: on r13's floorplan it reports the three pads as "reached by
the grid already" and the feed points of the drop analysis are unchanged.

Then ``signoff run signoff/lanternfish.toml --only
drc,antenna,electrical,slack,clocks -j 8 --out build/so_eco`` ran on the
result.

.. list-table::
   :header-rows: 1

   * - Check
     - Run r13
     - Run r13e
   * - slack
     - capture recovery -0.333 ns on 35 endpoints
     - 78 of 78 passed; capture recovery +0.174 ns
   * - setup at slow (func, capture)
     - +0.391 ns
     - +0.131 ns (``u_demod_2.p_sc_reg[31]``)
   * - setup at slow, shift
     - +0.895 ns
     - +0.851 ns
   * - hold at fast
     - +0.120 ns
     - +0.058 ns (func, ``u_spi_slave.mosi_shift_reg[0]``), +0.126 ns
       (capture and shift)
   * - out_data setup at slow
     - +0.406 ns
     - +0.312 ns
   * - electrical
     - 21 slew and 1 load miss
     - 37 of 37 passed
   * - clocks
     - clock slew 154.6 ps
     - 59 of 59 passed
   * - antenna
     - passed
     - passed
   * - port registers of ``clk`` against their mean
     - 0.354 ns
     - 0.361 ns
   * - clock slew at typical
     - 154.6 ps
     - 87.1 ps (``u_deskew_2.c_valid_pipe_reg[0]``)
   * - DRC (the kit's main deck and density rules)
     - 46 TV2.a and 169 TV2.b markers
     - passed, 591 rules

In the func round the split added 468 buffers on 369 nets, and 1,066 nets
were routed again (405 in run r13). The first antenna round then found 70
nets instead of 9, and after the two rounds three were still over; the
capture round's antenna rounds cleared them (14 nets, then none). The
split costs setup: OpenROAD warns that a maximum wire length below 1,483 um
adds wire delay (RSZ-0065), and the worst setup at slow fell from +0.391 to
+0.131 ns, under the +0.3 ns that the flow aims to keep, while fast hold on
the SPI shift register fell to +0.058 ns. Both still meet the specification.
A longer limit, or splitting only the nets that later take diodes, should
keep more of the margin; that was not tried.

The five checks passed in 36 minutes: ``SIGNOFF PARTIAL lanternfish (not
signed off): 5 passed``. The run is not a whole ``make signoff``. LVS, the bench on the netlists, the
own checks, IR and the views were not run on r13e's database.
