Synthesis recipe and core size
==============================

Two recipes were placed side by side on the same RTL (commit b95a369 with the
group reassignment), both with Booth multipliers, a core of 2,207.5 um and a
die of 2,950 um, four threads each.

.. list-table::
   :header-rows: 1

   * - Recipe
     - Cells
     - Cell area at synthesis (um2)
     - Utilization at placement
     - Core clock worst slack (ns)
   * - A: ``+strash;dch,-f;map,-D,6000;topo``
     - 74,574
     - 1,082,490
     - 49%
     - +0.42
   * - B: the buffered area recipe of r02
     - 94,485
     - 1,235,319
     - 51%
     - +1.45

Both met the core clock at placement with ideal clocks. Recipe A was taken:
it holds 20,000 fewer cells, nearer the planned size, and its worst path
(``u_core.u_correlator.step_reference_reg``, the correlation reference
select) leaves 0.42 ns, within the 5% criterion. abc's default script, which
the first run used with ``-D 10000``, ignores the delay target and leaves
ripple-carry adders (a 46-bit add took 8.1 ns before wires).

With both recipes the chains came out 1,193, 1,193, 1,161, 1,161, 1,157,
1,156, 1,141 and 1,140 flip-flops long, 4.6% apart. The floorplan check
measured 50.3% utilization for recipe A at placement (cells 1,283,365 um2,
SRAMs 1,121,462 um2, core less the monitor corner 4,783,145 um2); the clock
tree and repair are still to come, so the core stays at 2,207.5 um until the
first routed run sizes it.

Placed paths of recipe A at the slow corner with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ns)
   * - core clock group (correlator reference select)
     - +0.42
   * - lane inputs (``lane<g>_data`` to the capture registers)
     - +3.27
   * - SRAM read (macro output to ``read_word_reg``)
     - not in the five worst of its group; see r04
   * - ``out_data`` to ``out_clk``
     - -4.51 (ideal master clock, see r02)
