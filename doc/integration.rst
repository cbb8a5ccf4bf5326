Integration notes
=================

Lanternfish-CSC is delivered as one flat die with its own pad ring, a seal
ring and fill, for packaging as a stand-alone part. This page gives what
package and board design need: the pad order and bonding list, supplies,
clocks and resets at the board, the test protocol and the hand-off set.

Die and pads
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,950 um square
   * - Core
     - 2,207.52 um square, offset equally on every side
   * - Pads
     - 74 on four sides: 56 signal, five VDD and five VSS (the only core
       supply), four IOVDD and four IOVSS
   * - Pad cells
     - inputs sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA, supplies
       sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
   * - Pad cell size
     - 80 um along the edge, 180 um deep; corners 180 um square
   * - Supplies
     - core 1.2 V (signed off at 1.08 V to 1.32 V), pad ring 3.3 V

Lanes 0 and 1 are on the west side, lane 0 to the north; lanes 2 and 3 on the
south side, lane 2 to the west; the output port on the east side; SPI, clock,
reset, test and status on the north side. Each lane clock pad sits in the
middle of its eight data pads, and ``out_clk`` in the middle of the output
pads. The pad order is set in the floorplan script. The two tables below are
written from the final database by ``scripts/pad_tables.py`` (``make
pad_tables RUN=<run>``), here from the placed database of run r24, and
the hand-offs of runs r29, r30 and r31 wrote the same tables. Releases 2.0 to 2.3 keep release
1.1's outline and pad order, so the package pinout and the bond pad
positions are unchanged. Pads are numbered
counter-clockwise from the north end of the west side, and the position of a
pad is the centre of its cell along its side, measured from the die's
south-west corner.

.. include:: pad_order.rst

Each pad has the kit's 70 um square bond pad 7 um outside its cell's outer
edge, centred on the cell's pad pin, where the finish stage places it. The
bonding list gives the centre of each bond pad in the die's frame, which is
also the centre of its 65.8 um square passivation opening.

.. include:: bonding_list.rst

Board
-----

Every lane clock and ``clk`` are 100 MHz and locked to the station
reference, in any phase. ``out_data`` and ``out_valid`` are captured on the
rising edge of ``out_clk`` at the chip's pins, with the output timing of the
interface manual into 10 pF. ``spi_cs_n`` must be high for at least 60 ns
after ``rst_n`` rises before the first SPI frame.

Test
----

``test_mode`` high selects the test modes, and ``scan_en`` then selects shift
(high) or capture (low). In shift, chain group g shifts on every fourth rising
edge of ``clk`` (edges g + 1, g + 5 and so on after ``scan_en`` rises), so a
tester running ``clk`` at 100 MHz shifts each group at 25 MHz, the groups
10 ns apart. Chain 2g+c enters on ``lane<g>_data[c]`` and leaves on
``out_data[2g+c]``. ``rst_n`` reaches every flip-flop directly in test mode
and must stay high while ``scan_en`` is high, since a reset would clear the
chains. Its timing in test mode is signed off in capture, as an input 2 ns
after the clock.

``scan_en`` must change between the mean arrival of a ``clk`` edge at the
registers and 2 ns after it. Counted from the edge at the ``clk`` pin, that
window is 2.90 to 4.90 ns at slow and 1.23 to 3.23 ns at fast (run r31), so
a tester that serves both corners moves ``scan_en`` between 3.0 and 3.2 ns
after the edge. The capture mode, in which ``scan_en`` is free, signs off
that every scan flip-flop, clock gate and the stagger counter then see the
change before the next edge. The scan outputs follow ``scan_en`` through the
output port's select and two pads, and the tester must not read
``out_data`` in the period in which ``scan_en`` changes. Group 0 shifts on
the first edge after ``scan_en`` rises, so the first bit of chains 0 and 1,
which is the capture result of the last flip-flop of each, is not read, and
test generation must treat those two flip-flops as unobserved. The first
bit of chains 2 to 7 is read at the group's first shift edge as usual.

The SRAMs are disabled while ``test_mode`` is high. In test mode only
``rst_n`` resets the SPI bit counter, so ``spi_cs_n`` must be high after
``test_mode`` falls and before the next frame starts.

.. list-table::
   :header-rows: 1

   * - Chain
     - Group
     - Scan in
     - Scan out
     - Length (run r31)
   * - 0
     - 0
     - ``lane0_data[0]``
     - ``out_data[0]``
     - 1,191
   * - 1
     - 0
     - ``lane0_data[1]``
     - ``out_data[1]``
     - 1,190
   * - 2
     - 1
     - ``lane1_data[0]``
     - ``out_data[2]``
     - 1,161
   * - 3
     - 1
     - ``lane1_data[1]``
     - ``out_data[3]``
     - 1,161
   * - 4
     - 2
     - ``lane2_data[0]``
     - ``out_data[4]``
     - 1,153
   * - 5
     - 2
     - ``lane2_data[1]``
     - ``out_data[5]``
     - 1,153
   * - 6
     - 3
     - ``lane3_data[0]``
     - ``out_data[6]``
     - 1,143
   * - 7
     - 3
     - ``lane3_data[1]``
     - ``out_data[7]``
     - 1,142

Lengths count scan flip-flops; chains 2, 4 and 6 also hold lock-up latches
where they leave the clock-muxed lane-side and SPI flip-flops (one, two and
two latches). MBIST is run over SPI: write MBIST_CTRL.EN = 1, poll
MBIST_STATUS until DONE (about 103 us), read PASS, FAIL and the failing lanes,
and write EN = 0.

Hand-off
--------

``make handoff RUN=<run>`` collects the packaging set from the final build
into build/handoff/. It rebuilds nothing, and it fails when an input is
missing, a report cannot be read, a picture is not written, or the signoff
run or the shift analysis read another database than the one handed off.
The manifest (manifest.rst) names the commit and the run and gives every
file's size and SHA-256.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - lanternfish.gds
     - The finished die of the finish stage, with seal ring, bond pads and
       fill. Pad cells and SRAMs are the kit's layouts.
   * - pad_order.csv, pad_order.rst
     - The pad order above: instance, signal, side, position and pad cell.
   * - bonding_list.csv, bonding_list.rst
     - The bonding list above: instance, net and bond pad centre. Every
       passivation opening of the GDS is checked to lie on exactly one
       entry.
   * - ir_summary.rst
     - Power, worst drop, its pin and location, and the verdict of each rail
       in each mode.
   * - ir_func_VDD.log, ir_func_VSS.log, ir_func_checks.json
     - The signoff command's own IR reports of the functional workload, and
       its power and ir checks with the hashes of the files that it read.
   * - ir_shift_VDD.rpt, ir_shift_VSS.rpt
     - The reports of ``make ir_shift``, scan shift with random fill.
   * - ir_func_VDD.png, ir_func_VSS.png, ir_shift_VDD.png, ir_shift_VSS.png
     - The drop map of each rail and mode over the die, from the
       analysis's voltage at every supply pin of cells, pads and SRAMs.

Both modes are solved statically at the slow corner (1.08 V, 125 C), with
ideal supplies at the feed points. The functional mode takes the power of the
sustained testbench run on the final netlist and is fed at the power sources
of the sign-off configuration, one for each supply pad. The shift mode takes
the power of random-fill shift on the staggered group clocks and is fed at
the supply pads' own pins. The limit of 2% applies at 1.25 times either
power, and because static drop is linear in current, the drop is scaled by
1.25. The functional figures leave out the pad cells' own current, while the
shift figures charge it to the core rails, which overstates the shift drop
next to the output pads.

The set leaves out IOVDD and IOVSS, which feed no core cell and are not
solved, as well as dynamic drop, current density and the drop inside the
SRAMs. It holds no abstract views (LEF, Liberty, netlists, SPEF and SDC come
from ``make views``) and no package data, since pin numbers, wire lengths and
the package's own drop belong to the package design.

Hand-off views
--------------

``make views`` writes the abstract views from the final database of a run
into build/lanternfish/views/, each in an OpenROAD session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
     - Corner
   * - lanternfish.gds
     - The finish stage's GDS, copied
     - none
   * - lanternfish.lef
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
     - none
   * - lanternfish_slow_1p08V_125C.lib, lanternfish_typ_1p20V_25C.lib,
       lanternfish_fast_1p32V_m40C.lib
     - ``write_timing_model`` with the functional constraints, the corner's
       own Liberty and the extracted parasitics, one corner per session
     - slow, typical, fast
   * - lanternfish.v, lanternfish_pg.v
     - The final netlist, without and with supply connections
     - none
   * - lanternfish_slow.spef, lanternfish_typ.spef, lanternfish_fast.spef
     - ``extract_parasitics`` with the platform's extraction rules
     - nominal (see below)
   * - lanternfish_func.sdc, lanternfish_mbist.sdc, lanternfish_capture.sdc,
       lanternfish_shift.sdc
     - The constraints of each mode, written back by OpenSTA with the clock
       tree built
     - none

Each Liberty view is written in a session with one corner loaded, because
with several corners the timing model takes the slow clock-to-output at
every corner and hides hold misses at fast.

Limits of the views and the die
-------------------------------

The platform's extraction rules hold one process corner, so the three SPEF
views carry the same nominal parasitics, and the Liberty views differ only
in their cell libraries. The signoff command extracts its own slow and fast
parasitics, and its timing figures do not rest on these views.

The fill of the finish stage passes the kit's density rules with thin
margins, measured on run r08: Activ 36.5% against a minimum of 35%,
GatPoly 16.1% against 15%, and Metal5 55.2% against a maximum of 60%. A
change to the core outline or the fill tiles must be checked against these
rules again.
