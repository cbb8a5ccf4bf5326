Split buffers of the routed repair, timed on run r13e's database
================================================================

Run r13e passed slack, but at a cost: setup at slow fell from +0.391 ns
(run r13) to +0.131 ns, and hold at fast from +0.120 ns to +0.058 ns. Both
worst paths run through buffers that the routed repair inserted when it split
nets over 600 um (``repair_design -max_wire_length 600``), and every one of
them was a buf_1 or buf_2 on about 500 um of wire:

.. code-block:: text

   u_core.u_lane_port_2.sample_valid_reg/Q (sg13g2_sdfrbpq_2)   0.5813    3.5516 ^
   wire28090/X (sg13g2_buf_1)        56.7 fF   0.3651   0.4604    4.0119 ^
   wire28089/X (sg13g2_buf_4)        67.8 fF   0.1395   0.3738    4.3857 ^
   wire28148/X (sg13g2_buf_1)        72.8 fF   0.4651   0.4793    4.8651 ^
   ...
   u_core.u_demod_2.p_sc_reg[31]/D                                  12.0791
                                        0.1310   slack (MET)

The fast hold path is the ``spi_mosi`` input, whose clock ``spi_sclk`` passes
two buf_1 split buffers between its pad and the clock mux.

The repair missed this because it times the new nets without wires: only the
nets that existed before the split carry the extracted parasitics that the
routed repair reads. Its own estimate after the split was +0.403 ns.

The fix was judged in a timing session of its own on r13e's final database
with sign-off's parasitics (slow with maximum RC, then fast with minimum RC,
the committed SDC of the mode, one corner loaded): every split buffer of
buf_1 or buf_2 (396 instances, all added by the routed repair) was given
buf_4 by swapMaster, and the worst slack read again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r13e
     - Split buffers at buf_4
   * - func, setup at slow, worst of all groups
     - +0.131 ns (``u_demod_2.p_sc_reg[31]``)
     - +0.312 ns (``out_data[6]``, the symbol port); core paths +0.40 ns
   * - capture, setup and recovery at slow
     - +0.131 ns
     - +0.403 ns
   * - ``spi_cs_n`` bound into the SPI reset (set_max_delay 20)
     - +0.27 ns
     - +0.76 ns
   * - func, hold at fast
     - +0.058 ns (``u_spi_slave.mosi_shift_reg[0]``)
     - +0.120 ns (an SRAM data input)
   * - slew and load misses at slow
     - none
     - none (only the listed pad pins that face the board)

The routed repair now raises every split buffer that it adds to buf_4
(``flow/eco.tcl``, after ``repair_design``). Placement moves that this makes
and the rerouting of the touched nets were not part of this session; the
clean run that follows the change measures them.
