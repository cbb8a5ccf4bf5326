Run r25: release 2.0 with three repairs
========================================

Run r25 is ``make finish THREADS=12`` on commit 687d352 from an empty
build folder, then ``make signoff THREADS=14 RUN=r25`` on f4cd3ae, whose
changes after 687d352 are documents and the finish recipe. It lays out
release 2.0 again with three repairs of the release that run r24 signed off
(813cd65), so that the die is laid out once for all three.

Faults and fixes
----------------

A soft reset of the reference lane lost the strobe of a lane that wrote in
the same cycle as the reference. At the reference's strobe the combiner
marked every lane that wrote in that cycle as written, and marked it late
from its bit 31 of three cycles before, which is 1 just before its own
wrap. When the old reference then wrote nothing, the partner's next strobe
was taken while the role was still the old lane's, and once the role moved
the partner was neither combined at once nor counted. Symbol n + 1 waited a
whole symbol. The combiner now leaves a same-cycle lane unmarked and not
late at the reference's strobe, so that its next strobe gives n + 1, or
n + 1 is combined at once when the role moves after it (9baa57a).

The functional assertions of the demodulator, carrier loop, combiner,
correlator and lag unit fired in scan shift, where their registers hold
chain data. Each of these units takes ``test_mode``, and every check of a
functional pipeline is off while it is high (9baa57a).

``scan_en`` was held by case analysis in every mode, so its change between
shift and capture reached no timing check. Capture now leaves it free and
times it to every scan flip-flop's SCE pin, every clock gate's test enable
and the stagger counter, with the budget of the other test inputs
(687d352). A fifth mode, ``scan_enable``, was tried first. The locked port
budgets name four modes, and the sign-off configuration may not say where a
budget counts from, so the early run failed on every port of that mode::

  fail input_delay/scan_enable: lane0_data[0], lane0_data[1], lane0_data[2] and 33 more: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at slow_1p08V_125C)
  fail output_delay/scan_enable: out_valid, spi_miso, status_alert and 1 more: no [[timing.port]] gives output_ns (the SDC has [0, 2] ns as written at slow_1p08V_125C)

With ``scan_en`` free in capture, ``out_data`` is timed from the output
register alone. The paths from ``scan_en`` and from the chain ends through
the scan-out select to ``out_data`` are cut in capture. The first cannot be
met (scan_en, the select and two pads take about 7 ns at slow against 6 ns
between the budgets) and is left to the tester, which reads ``out_data`` in
no period in which ``scan_en`` changes (integration notes, Test). No
assertion or proof covers that rule of the tester. The second is timed in
shift.

Tests
-----

The two review runs and the scan enable check fail on the faults and pass
on the repairs. ``make bench_review`` with the RTL of 813cd65::

  BENCH FAIL at 1524.57 us: lane 0 reset at T+63: out_valid of n+1 comes 128 cycles after that of n, outside 28 to 96 (at T+33 and T+161)
  BENCH FAIL at 1735.65 us: lane 0 reset at T+64: out_valid of n+1 comes 128 cycles after that of n, outside 28 to 96 (at T+33 and T+161)
  %Error: lf_combiner.sv:481: Assertion failed in lanternfish_tb.dut.u_core.u_combiner.g_read_check[1].read_latency: 'assert' failed.

With the repaired RTL all eight review runs pass (``make bench_review``,
a step of run r25's ``make signoff``). The scan
enable check (``make check_scan_enable``) fails with ``scan_en`` held in
capture, as before the repair, and passes on the placed and final
databases (below).

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - synthesis to placement
     - about 6 minutes
     - 63,739 cells, 986,703 um2 at synthesis
   * - clock tree, then repair in capture, shift and func
     - 23 minutes and 8 minutes
     - target 3.385 ns (ninth decile of 176 branches from 2.813 to 3.598
       ns), 131 inserted gates and 394 leaves of free registers delayed;
       capture spread -0.329 to +0.245 ns about 3.392 ns; capture before
       repair -5.020 ns at slow (the scan enable tree as placement left
       it), after +0.019 ns; func after +0.163 ns setup at slow, +0.150 ns
       hold at fast
   * - routing with antenna rounds
     - 56 minutes
     - -0.843 ns setup at global route (r24: -0.881 ns); 0 violations
       after detailed routing
   * - repair rounds in func and capture
     - 63 and 33 minutes
     - func routed before repair: +0.501 ns setup at slow, -0.055 ns hold
       at fast; capture before its round: +0.117 ns setup at slow, -0.001
       ns hold at fast; 24 far clock sinks, 116 SRAM inputs and 192 weak
       drivers buffered, 522 wire buffers raised to buf_4
   * - finish
     - 28 minutes
     - one net still split after the final extraction, a spare tie net
       (see below)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r24 (813cd65)
     - Run r25
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL: 28 passed, parasitics failed
   * - worst setup at slow (sign-off)
     - +0.357 ns (out_data)
     - +0.155 ns (capture, rst_n to the output register's recovery)
   * - scan_en to the scan enables at slow, capture
     - not timed
     - +0.248 ns (lane 2's FIFO and capture registers)
   * - func setup at slow: out_data; core registers
     - +0.357; +0.395 ns
     - +0.478; +0.521 ns
   * - hold at fast, every mode
     - +0.109 ns
     - +0.115 ns
   * - power on the sustained workload, goal at most 55 mW
     - 46.03 mW
     - 45.98 mW
   * - IR drop in func (sign-off); in shift at 1.25x (own), VDD and VSS
     - 0.23%, 0.23%; 0.451%, 0.387%
     - 0.23%, 0.22%; 0.410%, 0.383%
   * - utilization; hold and delay cells, share of cell area
     - 52.29%; 4.04%
     - 52.30%; 4.07%
   * - cells at synthesis (sign-off)
     - 63,732
     - 63,713

Every own step of ``make signoff`` passed (19 of 20; the one failure is
the sign-off run itself): views, utilization and hold-buffer share, supply
feed points, the scan enable check on the final database (9,462 test
enables and the four group gate enables timed from ``scan_en``), shift IR,
the chain flush of all eight chains (1,140 to 1,191 flip-flops), the eight
review runs, the SRAM gate, the four-state reset, the GDS keep-out and the
packaging set, each with its failing case.

The sign-off run failed one check::

  FAIL  parasitics   0 of 3 items passed, 885 s
          fail slow_1p08V_125C: 1 of 80478 loaded nets have no or partial parasitics (unrouted or open?): spare_tie_48_net

The finish stage had stopped on the same net::

  split_nets: 1 of 80478 nets split
  finish: nets still split:
  spare_tie_48_net

The net ties the inputs of spare set 48 low. The extractor split it after
routing, after both repair rounds and after the finish destroyed and routed
it again, each time with the Metal2 stub from the tie cell's L_LO via alone
and the trunk with every load. In the DEF the stub runs from
(1896.48, 1414.56) down to (1896.48, 1412.04) um, where it meets the Metal2
wire to the inverter, a Via1 to the NAND2 and a Via2 to the Metal3 trunk,
and LVS passes the net. The cause inside the extractor was not found. The
net carries no timing, but the sign-off check counts it, so it stands in
signoff/pending and the run is not signed off. The next run is to route the
net on another track, for example by moving spare set 48 by a site, and run
``make signoff`` again.

Restarts and what went unchecked
--------------------------------

The previous start of run r25, on commit 3fb7a0e with ``scan_enable`` as a
fifth mode, reached the routing stage and was lost when its machine was
replaced. The first start on this machine, on the same commit, was stopped
in routing once CI's early run had failed on that mode's port budgets. The
build was started again on 687d352 and reran placement and the clock tree.

To get the sign-off of every other check, ``make signoff`` was started on
the final database that the failed finish recipe had written, with the
finish's stop on the spare tie net briefly made a note (f4cd3ae). The stop
was put back (3d7c5df) once sign-off had failed on the same net, so that
the flow as committed stops there.

The scan enable check on the final database prints its slack from
placement estimates (-0.743 ns at slow), not from the extracted wires. It
judges only that every test enable is timed from ``scan_en``, and the
sign-off figure, +0.248 ns at slow, is the one that counts. The capture
recovery from ``rst_n`` to the output register, +0.155 ns at slow, and the
scan enable paths, +0.248 ns, miss the flow's aim of +0.3 ns while meeting
the limit. No release run (``signoff run --release``) was made, and the
make targets not in ``make signoff`` (``make timing_modes``,
``make bench_long``) were not run on this database.
