Placement of the committed flow
===============================

``make place`` on the committed flow (recipe A of r03, core 2,207.52 um, die
2,950 um, six threads) reproduced r03's recipe A exactly: 74,574 cells at
synthesis, 9,302 flip-flops swapped for scan flip-flops and 12 kept out of the
chains (the stagger counter and the reset synchronizers), chains of 1,140 to
1,193, and the floorplan check passed. Stage times: synthesis 98 s, floorplan
11 s, grid 7 s, placement 354 s.

Slow corner, placement parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ns)
   * - core clock, register to register (correlator reference select)
     - +0.42
   * - SRAM read, macro output to ``read_word_reg``
     - +1.58
   * - SRAM inputs, setup
     - +8.73
   * - SRAM inputs, hold (``A_DIN`` from the write register)
     - -0.55
   * - lane inputs to the capture registers
     - +3.27
   * - ``spi_sclk`` group
     - +3.10
   * - ``out_data`` to ``out_clk``
     - -4.51
   * - bounded crossings (reset and synchronizer paths)
     - +4.38

Two of these are the ideal clock's doing and wait for the tree. The SRAM
input hold of -0.55 ns is the macro's 0.84 ns hold requirement against a
register on the same ideal clock; the plan's SRAM clock branch, about 1 ns
early, covers it. The ``out_data`` paths see out_clk's delay chain and pad as
zero (see r02). The register-to-register paths meet the 5% criterion with
room to spare.

The other modes on the same database, slow corner, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - capture
     - +1.58 (SRAM read)
     - +0.23
   * - shift
     - +0.28 (``lane0_data[0]`` into chain 0's head, launched against
       lane port 0's group clock 30 ns earlier)
     - +0.23

The layout picture is runs/place.png (density map, SRAM towers on the west
and south edges, the monitor corner empty at the north-east).
