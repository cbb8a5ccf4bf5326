Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core clock (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - before 3051ced
     - synthesis
     -
     -
     -
     -
     -
     - 1,253,202 (synthesis)
     - r01_trial_synthesis.rst
   * - r02
     - b95a369
     - global route
     - +1.30
     - -40.05 (out_data, ideal clock)
     - not run
     - 0
     - not run
     - 1,440,279 (placed)
     - r02_first_placement.rst
   * - r03 A
     - b95a369 with recipe A
     - placement
     - +0.42
     - -40.20 (out_data, ideal clock)
     - not run
     - not run
     - not run
     - 1,283,365 (placed)
     - r03_synthesis_recipe.rst
   * - r03 B
     - b95a369 with recipe B
     - placement
     - +1.45
     - -40.19 (out_data, ideal clock)
     - not run
     - not run
     - not run
     - 1,365,655 (placed)
     - r03_synthesis_recipe.rst
   * - r04
     - 4f3bcbb
     - placement
     - +0.42
     - -40.20 (out_data, ideal clock)
     - -0.55 (SRAM inputs, ideal clock)
     - not run
     - not run
     - 1,283,365 (placed)
     - r04_placement.rst

   * - r06
     - 886e42a
     - detailed route, finish
     - -0.09 (extracted)
     - -0.12
     - -0.06 at fast (SRAM A_ADDR)
     - 0
     - 0 (router), decks not run
     - 1,350,650 (routed)
     - r06_routed.rst
   * - r07
     - aa88ac7
     - route, ECO, finish; sign-off stopped
     - -0.03 (out_data; nominal extraction)
     - not read
     - -0.005 at fast (SRAM A_BM)
     - 0
     - 0 (router); 56 Minimum Cut/Metal5 at sign-off
     - 1,358,510 (routed)
     - r07_modes_eco.rst
   * - r08
     - 16f2984 without the scan-enable gate
     - sign-off, every check
     - -0.42 (signoff, 2 endpoints)
     - -0.67 (setup); -126 (capture recovery)
     - +0.023 at fast, every mode met
     - 0
     - 0 (router and main deck)
     - 1,358,516 (routed)
     - r08_first_signoff.rst
   * - r09
     - 59e3d40, clean checkout
     - make signoff, every check
     - -0.198 (signoff); out_data -0.530
     - -3.85 (func at slow, 3.56 of it out_data); -1.02 (capture recovery)
     - -0.007 at fast (spi_cs_n synchronizer)
     - 0
     - 0 (router and main deck)
     - 1,358,708 (routed)
     - r09_clean_signoff.rst
   * - r10
     - adcf7cb (r09's stages to placement)
     - make signoff, every check
     - -0.317 (signoff, 2 endpoints)
     - -0.61 (func at slow)
     - +0.025 at fast, every mode met
     - 0
     - 1 (M3Fil.h)
     - 1,367,891 (routed)
     - r10_clock_balance.rst
   * - r11
     - d5d79e6 (r10's folder, with the repair round on the routed database)
     - make signoff, every check
     - +0.144 (signoff, func); capture recovery -0.209
     - 0 (setup); -2.79 (capture recovery)
     - +0.134 at fast, every mode met
     - 0
     - 0 (router and main deck)
     - 1,368,727 (routed)
     - r10_clock_balance.rst
   * - r12
     - 0e9e3df (clean checkout)
     - make signoff, every check
     - +0.416 (signoff, func, mbist, capture)
     - 0
     - +0.125 at fast, every mode met
     - 0
     - 0 (router and main deck)
     - 1,378,392 (routed)
     - r12_clean_signoff.rst
   * - r13
     - 3dfc52c (clean checkout)
     - make signoff, every check
     - +0.391 (signoff, func, mbist, capture)
     - -3.57 (capture recovery)
     - +0.120 at fast, every mode met
     - 0
     - 0 (router); 215 TopVia2 markers (main deck)
     - 1,378,512 (routed)
     - r13_clean_signoff.rst
   * - r13e
     - facf60b on r13's routed database
     - routed repair and finish; drc, antenna, electrical, slack, clocks
     - +0.131 (signoff, func, capture)
     - 0
     - +0.058 at fast (func), every mode met
     - 0
     - 0 (router)
     - not measured
     - r13e_routed_repair.rst
   * - r13w
     - r13e's final database, split buffers at buf_4 in a timing session
     - timing only, at slow and fast
     - +0.40 (core paths; +0.312 at out_data)
     - 0
     - +0.120 at fast (func)
     - not run
     - not run
     - not measured
     - r13w_wire_buffers.rst
   * - r14
     - 89ec3d7 (clean checkout)
     - make signoff, every check
     - +0.183 (signoff, func, mbist, capture)
     - 0
     - +0.133 at fast, every mode met
     - 0
     - 0 (router and main deck)
     - 1,383,892 (routed)
     - r14_clean_signoff.rst
   * - r14r
     - d656bb8, then 4b4de93, on r14's database
     - rtl check; release run, SIGNOFF PASS on 4b4de93
     - as r14
     - as r14
     - as r14
     - as r14
     - 0 (main deck, at the release run)
     - as r14
     - r14_clean_signoff.rst
   * - r15
     - 382d6a5 (clean checkout)
     - make signoff, SIGNOFF FAIL on parasitics (one net split in extraction)
     - +0.209 (signoff, capture)
     - 0
     - +0.132 at fast, every mode met
     - 0
     - 0 (router and main deck)
     - 1,384,407 (routed)
     - r15_split_net.rst
   * - r16
     - 6a77ebb (clean checkout, r15's stages to the ECO)
     - make signoff, SIGNOFF PASS
     - +0.513 (signoff, every mode; out_data +0.248, capture recovery +0.209)
     - 0
     - +0.132 at fast, every mode met
     - 0
     - 0 (router and main deck)
     - 1,384,407 (routed)
     - r16_signoff.rst
   * - r16r
     - 107484f, on r16's database
     - release run, SIGNOFF PASS
     - as r16
     - as r16
     - as r16
     - as r16
     - as r16
     - as r16
     - r16_signoff.rst
   * - r17
     - f02618a (clean checkout, empty build folder)
     - make signoff, SIGNOFF PASS
     - as r16, every recorded figure equal
     - 0
     - +0.132 at fast, every mode met
     - 0
     - 0 (router and main deck)
     - 1,384,407 (routed)
     - r17_clean_signoff.rst
   * - r18
     - 0806ddd (r17's stages, ECO built in a development folder)
     - make signoff: 1.0 SIGNOFF PASS; ECO SIGNOFF FAIL (drc, routing)
     - 1.0 as r17
     - 0
     - 1.0 as r17
     - 0
     - ECO: 2 (M4.b) and 4 router faults, on port wires
     - 1.0 as r17
     - r18_release_1_1.rst
   * - r19
     - 0684ad8 (r17's stages and the rebuilt ECO)
     - make signoff, stopped: the ECO's signoff run killed for want of memory
     - not reached
     -
     -
     -
     -
     -
     - r20_release_1_1.rst
   * - r20
     - 7ff0f9c (r17's stages and the rebuilt ECO)
     - make signoff: 1.0 SIGNOFF PASS; ECO SIGNOFF FAIL (rtl; drc and routing on stale pending rows)
     - 1.0 as r17; ECO +0.513 (out_data +0.245, capture recovery +0.207)
     - 0
     - ECO +0.131 at fast, every mode met
     - 0
     - 0 (router and main deck), both
     - 1.0 as r17; ECO 1,384,688
     - r20_release_1_1.rst
   * - r20r
     - eefc758, on r20's database
     - release run of the ECO, SIGNOFF PASS
     - as r20's ECO
     - as r20's ECO
     - as r20's ECO
     - as r20's ECO
     - as r20's ECO
     - as r20's ECO
     - r20_release_1_1.rst
   * - r20b
     - eefc758, on r20's database
     - the ECO's rtl check alone, passed
     -
     -
     -
     -
     -
     -
     - r20_release_1_1.rst
   * - r21
     - dcb02af (r20's stages, ECO and views)
     - make signoff: 1.0 SIGNOFF PASS; ECO SIGNOFF PASS; 30 of 30 steps
     - as r20 (1.0 +0.513, ECO +0.513)
     - 0
     - 1.0 +0.132, ECO +0.131 at fast, every mode met
     - 0
     - 0 (router and main deck), both
     - as r20
     - r21_release_1_1.rst
   * - r21r
     - dcb02af, on r21's build
     - release run of the ECO, SIGNOFF PASS
     - as r21's ECO
     - as r21's ECO
     - as r21's ECO
     - as r21's ECO
     - 0; 0 with the kit's extra rules (863 rules, make eco_drc_extra beside it)
     - as r21's ECO
     - r21_release_1_1.rst
   * - r21x
     - dcb02af, on r21's 1.0 stages
     - make eco_lock_lost: the ECO's database equal to r21's
     - as r21's ECO
     - as r21's ECO
     - as r21's ECO
     - as r21's ECO
     - not run (GDS equal but for dates)
     - as r21's ECO
     - r21_release_1_1.rst
   * - r22
     - 1c3b3be
     - clock tree (release 2.0 trial), stopped in detailed routing
     - +0.121 after the mode repairs (placement parasitics)
     - not read
     - +0.145 at fast (func)
     - not run
     - not run
     - 1,176,929 (placed)
     - r22_gating_trial.rst
   * - r23
     - 535c2b7
     - final database; signoff run (see record)
     - setup met in every mode and corner (signoff slack, 78 of 78 items)
     - not read
     - met in every mode and corner (signoff slack)
     - 0
     - 0 after detailed routing
     - 1,373,221 (final, 53.64%)
     - r23_release_2_0_first_build.rst
   * - r24
     - 99352ab (build), 162d4ac (sign-off)
     - final database; SIGNOFF PASS
     - +0.395 (signoff, slow)
     - not read
     - +0.109 at fast (signoff)
     - 0
     - 0 after detailed routing
     - 1,379,450 (final, 52.29%)
     - r24_release_2_0_signoff.rst
   * - r25
     - 687d352 (build), f4cd3ae (sign-off)
     - final database; SIGNOFF FAIL (parasitics on one spare tie net)
     - +0.521 (signoff, slow)
     - not read
     - +0.115 at fast (signoff)
     - 0
     - 0 after detailed routing
     - 1,380,065 (final, 52.30%)
     - r25_release_2_0_repairs.rst
   * - r26
     - 572ae17 (finish on r25's stages)
     - final database; stopped in sign-off (parasitics passed, stale pending row)
     - +0.521 (signoff, slow)
     - not read
     - +0.115 at fast (signoff)
     - 0
     - 0 after detailed routing
     - 1,380,065 (final, 52.30%)
     - r26_split_tie_net.rst
   * - r27
     - aad8ad1 (r26's build)
     - final database; SIGNOFF PASS
     - +0.521 (signoff, slow)
     - not read
     - +0.115 at fast (signoff)
     - 0
     - 0 after detailed routing
     - 1,380,065 (final, 52.30%)
     - r26_split_tie_net.rst
   * - r28
     - 7e70392 (build, from empty), a18e2af (sign-off)
     - final database; SIGNOFF FAIL (clock slew at typical, 152.7 ps)
     - +0.224 (signoff, slow)
     - not read
     - +0.117 at fast (signoff)
     - 0
     - 0 after detailed routing
     - 1,382,400 (final, 52.35%)
     - r28_partner_behind.rst
   * - r29
     - 12a724e (clock slew stage and finish on r28's stages)
     - final database; SIGNOFF PASS
     - +0.224 (signoff, slow)
     - not read
     - +0.117 at fast (signoff)
     - 0
     - 0 after detailed routing
     - 1,382,410 (final, 52.35%)
     - r28_partner_behind.rst
   * - r30
     - 6bdff8c (every stage from synthesis, in r29's folder)
     - final database; SIGNOFF PASS
     - +0.522 (signoff, slow)
     - not read
     - +0.114 at fast (signoff)
     - 0
     - 0 after detailed routing
     - 1,381,317 (final, 52.32%)
     - r30_gap_handover.rst
   * - r30r
     - 892c531, on r30's build
     - release run, SIGNOFF PASS (30 checks)
     - as r30
     - as r30
     - as r30
     - as r30
     - 0 (main deck)
     - as r30
     - r30_gap_handover.rst
   * - r31
     - 6dd6aed (every stage from an empty folder)
     - final database; SIGNOFF PASS
     - +0.509 (signoff, slow)
     - not read
     - +0.108 at fast (signoff)
     - 0
     - 0 after detailed routing; TM2.bR by the own deck 0
     - 1,381,185 (final, 52.32%)
     - r31_ring_spacing.rst
   * - r31r
     - f69957b, on r31's build
     - release run, SIGNOFF PASS (30 checks)
     - as r31
     - as r31
     - as r31
     - as r31
     - 0 (main deck and own deck)
     - as r31
     - r31_ring_spacing.rst

WNS is the worst register-to-register setup slack of the core clock at the
slow corner; TNS is the whole design's, and before the tree it is made of the
out_data paths, whose clock is ideal there. From r07 on, timing is read
after extraction; r08's figures are the signoff command's.

Runs r18 to r21x built and signed off release 1.1 as an ECO on release 1.0's
final database. The ECO's make targets and sign-off configuration that they
name are found in release 1.1's commit dcb02af.
