Release 1.1: the LOCK_LOST alert (ECO record)
=============================================

Since work on release 2.0 began, the LOCK_LOST alert has been part of the
RTL, bench and documents of the head, as revision 2 of the specification and
the interface manual. This record keeps how release 1.1 was built as an ECO,
and the flow, patches, make targets and sign-off configuration that it names
are found in release 1.1's commit dcb02af.

Release 1.1 adds one alert to release 1.0 as a functional ECO on the 1.0
final database. STATUS.LOCK shows the carrier loop's lock only when it is
read, so a loss of lock between two polls corrupts combined symbols and
leaves no trace, while FIFO overflow and MBIST failure are kept in ALERT.
Revision 2 of the register file keeps a loss of lock in ALERT as well.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Change in revision 2
   * - ALERT
     - Bit 5, LOCK_LOST, is set in the cycle after STATUS.LOCK falls from 1
       to 0, and is cleared by writing 1, like the other bits. A set wins
       over a clear in the same cycle.
   * - ALERT_MASK
     - Bit 5 enables LOCK_LOST onto ``status_alert``. It resets to 0, so the
       register keeps its reset value 0x001F and ``status_alert`` behaves as
       in revision 1 until software sets the bit.
   * - VERSION
     - Reads 0x0202 (revision 2, LAGS = 2) in place of 0x0102.

The outcomes where requests meet are given in the interface manual (Lock and
alerts, Requests that meet). In release 1.1 the frozen design was left as it
was, so that ``make`` still rebuilt the 1.0 database exactly. The RTL, bench
and document changes were patches in eco/lock_lost, which ``make eco_source``
applied to a copy in build/eco_lock_lost/src, and the ECO was a script on the
1.0 final database.

Logic change
------------

``make eco_synth`` synthesizes the patched copy with the 1.0 synthesis
script, inside the copy, so that file names match the 1.0 run. Yosys still
numbers its internal cells across the whole design, and abc then maps the
four demodulators slightly differently (26,371 cells against 26,287), so the
new netlist cannot be compared gate by gate with the old one.
flow/eco_cones.py therefore simulates both netlists with 4,096 random
patterns, with the outputs of registers, macros and pads matched by name,
and lists every register whose next state differs. It finds seven, which
are exactly the registers that the RTL change touches:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Register (``u_core.u_regfile.``)
     - Kind
     - Reason
   * - ``alert_reg[5]``
     - new
     - LOCK_LOST
   * - ``alert_mask_reg[5]``
     - new
     - its enable
   * - ``carrier_lock_seen_reg``
     - new
     - lock of the previous cycle, for the fall
   * - ``status_alert_reg``
     - data input
     - sixth alert term
   * - ``rsp_rdata_reg[5]``
     - data input
     - ALERT and ALERT_MASK read bit 5
   * - ``rsp_rdata_reg[8]``, ``rsp_rdata_reg[9]``
     - data input
     - VERSION 0x0202

The fan-in cones of these registers' data inputs are taken from the new
netlist back to registers. A cone net whose simulated value equals that of a
net of the old netlist is not copied; the database's net of the same driver
is used. That leaves 37 new gates and 58 cone inputs. The new registers take
the scan flip-flop that the 1.0 scan swap gives their cell
(sg13g2_sdfrbpq_1). The old gates that lose every load are removed, with
their diodes. The signoff command's equivalence check then proves the
patched database against the new netlist.

Placement and clocks
--------------------

Every cell of the 1.0 database is locked, and the new cells are legalized
into free sites at the mean position of the pins on their nets, which lies
in the register file's logic. The fillers are taken out of the whole core
and put back afterwards, the same way as in the 1.0 ECO stage. The script
stops if any start cell has moved.

The new registers belong to chain group 1 with the rest of the register
file. Each clock pin joins the nearest leaf of group 1's tree that drives
fewer than 8 loads, the kit's fanout limit, taken from the registers that
share ``clk_group[1]`` in the new netlist. The reset and scan enable pins
join the nearest net with room among those of the same registers. A cone
input whose net already drives 8 loads is taken from a buffer output on that
net instead.

Scan chains
-----------

The three registers join chain 3 (``lane1_data[1]`` to ``out_data[3]``),
which at 1,159 is the shorter chain of group 1 and holds only flip-flops on
group 1's clock gate, so no lock-up latch is needed. They go between the two
neighbours whose detour is shortest. The chain lengths then run from 1,140
to 1,191, a spread of 4.5% against the limit of 10%. The chain report moves
to build/eco_lock_lost/chains.txt with chain 3 at 1,162, and the chain flush
runs on the ECO's final netlist.

Routing and repair
------------------

Only the nets that gained or lost a pin lose their wires and are routed
again, by incremental global routing and detailed routing. The patched
database is then extracted, and one repair round in the func mode reads the
extraction at slow and fast: slew, load and fanout with the 1.0 ECO's
margins, setup with a margin of 0.1 ns, and hold with 0.1 ns. For hold,
``scan_en`` is left free, with its own port paths out of the session, so
that each scan input is timed on its group clock as in shift and the new
chain links are repaired in the same round. Every start cell is under
dont_touch and locked during repair, so repair can only resize new cells
and add buffers. Each detailed route reads the whole die and takes about
20 minutes here, so the diodes for the patch's nets and the round's are put
in after the round's routing, in up to two rounds, and the round stops with
an error if any antenna violation is left. The capture and shift modes are
judged by the signoff command, like every other mode. The finish reroutes
any net that the extractor splits, redoes the fill and writes the GDS with
the seal ring. It keeps the port shapes that the 1.0 finish drew.

The port nets have no wires in the 1.0 database, because the 1.0 finish
draws each port from its pad toward the bond pad after the last route. A
detailed route of the whole die wires them to their pads across the pad
ring, which broke the Metal4 and Metal5 spacing and cut rules there in the
first build (run r18). The ECO therefore removes any wire that a routing
session gives a port net, after every route.

ECO targets
-----------

The ECO's sign-off configuration (signoff/lanternfish_eco_lock_lost.toml)
includes the locked limits unchanged and adds a frozen table with the 1.0
final database as its start, keeping placement, pins, pin order and
outline. The 26 gates that the ECO removes are listed under ``except``.
Diodes and fillers are physical cells and are not counted. The ECO writes
its lists of routed nets, removed cells and new cells into its build
folder, and the bounds follow from them:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - every start cell is locked in every session
   * - ``cells_added``
     - 120
     - 37 gates and 3 registers of the cones, and up to 80 repair buffers
       (one on each of the 58 cone inputs and for each of the new
       registers' data and scan inputs, should every one need one)
   * - ``nets_rerouted``
     - 300
     - every net whose shapes change: the 132 nets that gained or lost a pin
       in the patch, the 26 nets of the removed gates, the nets that the
       antenna round and the detailed router move beside them, and the
       fill, with room for the repair buffers' nets

In the ECO of this release the figures were 40 cells added, 26 removed, 0
resized, 0 moved and 201 nets rerouted (run r20,
runs/r20_release_1_1.rst). The first build, whose router had wired the 38
port nets, rerouted 239.
