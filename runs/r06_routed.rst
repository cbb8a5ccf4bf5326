First routed run
================

The back-end stages (``make cts route finish``, eight threads) took the placed
database of r04 through the clock tree, routing and the finish to a GDS with
seal ring and metal fill. Timing figures come from sessions with one corner
loaded each, because with both corners loaded out_clk's latency mixes them
and shows ``out_data`` about 5 ns short.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Slow setup / hold (ns)
     - Fast setup / hold (ns)
   * - clock tree and repair (placement parasitics)
     - 211 s
     - -0.19 / +0.03
     - +0.17 / -0.005
   * - global route
     - 56 s
     - -1.54 / -0.38
     - +3.30 / -0.19
   * - detailed route, extracted
     - about 48 min (35 min detailed route)
     - -0.09 / +0.08
     - +0.36 / -0.06
   * - finish (GDS, seal ring, fill)
     - 534 s
     -
     -

Detailed routing converged on Metal1 to Metal5 with global-route overflow 0
on every layer:

.. code-block:: text

   22647 -> 7191 -> 6591 -> 184 -> 5 -> 0 violations
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 10 net violations.

Wire length is 4,160,758 um. The hold buffers are 410 cells (407
``dlygate4sd3_1``), 6,690 um2 of 1,341,250 um2 of cell area, or 0.50%.
Utilization on the routed database is 51.7% (cells 1,350,650 um2 and SRAMs
1,121,462 um2 over 4,783,145 um2 of core less the monitor corner), from the
floorplan check's utilization line.

What decided the tree: repeaters every 400 um instead of 100 brought the
deepest register latency from 4.86 to 4.00 ns, which is what brings
``out_data`` within its budget (+0.04 ns at slow, +0.36 ns at fast after
extraction, hold above 3 ns). The out_clk inverter is kept off the tree and
its chain is dont_touch, so the forwarded clock passes no tree buffer. The
builder's SRAM branch arrives 0.56 to 0.79 ns ahead of the deskew registers,
short of the planned 1 ns, because the towers lie 1.5 to 2 mm from the group
gates; hold repair covers the rest. Port nets are dont_touch during repair,
after it put 16 buffers between bond pins and pad cells.

Open after this run:

- setup -0.09 ns at slow on ``u_core.u_demod_3.v_re_reg[15:14]`` (TNS
  -0.12 ns) and hold -0.06 ns at fast on SRAM ``A_ADDR`` of
  ``u_core.u_deskew_2.u_sram_1``; only func was timed;
- ten nets break the antenna rule; no repair round followed detailed route;
- extraction in the route stage stops with ODB-0420 because each bond pin
  shape sits exactly on its pad's pin shape; the stage was edited to drop the
  bond pins in-session after writing its database, not yet rerun;
- no Activ or GatPoly fill, no bond pad cells, and the DRC, density, LVS and
  strict antenna decks were not run;
- the floorplan check's routing-layer pass reads placed databases only and
  stops on routed wires.

The keep-out check (``make check_gds_keepout``) passes on final.gds: the
monitor area holds no shape on Activ, GatPoly or Metal1 to Metal5 after fill,
and the check fails on tests/cases/keepout_bad (one Activ and one Metal3
shape in the area). The layout picture is runs/route.png.
