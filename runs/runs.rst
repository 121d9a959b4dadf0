Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with the functional SDC, 5% derates and 0.25 ns setup
uncertainty. Up to R09 they are placed figures with ideal clocks. From R10 on
they are the sign-off run's extracted figures where a run reached it, and the
finish stage's otherwise. Overflow is global routing's, DRC counts the
router's violations after the last detailed route, and area is the placed
cell area before routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01
     - 52e7bdc
     - synthesis
     -
     -
     -
     -
     -
     - 1,630,175
     - r01_first_synthesis.rst
   * - R02
     - after 3cb073b
     - placement
     - -11.418
     - -20,468
     - -0.427
     -
     -
     - 1,216,163
     - r02_first_placement.rst
   * - R03
     - 0838687
     - placement
     - -6.799
     - -3,610
     - -0.430
     -
     -
     - 1,487,402
     - r03_registered_boundaries.rst
   * - R04
     - c3fbfbe (RTL of 0838687)
     - placement
     - -0.947
     - -2.858
     - -0.448
     -
     -
     - 1,492,890
     - r04_setup_repair.rst
   * - R05
     - b57a55b
     - placement
     - -1.135
     - -3.031
     - -0.492
     -
     -
     - 1,403,547
     - r05_hub_owner_ahead.rst
   * - R06
     - eb5d784
     - placement
     - -1.404
     - -1.404
     - -0.458
     -
     -
     - 1,419,579
     - r06_sha_lane_selects.rst
   * - R07
     - 526e2e0
     - placement
     - +0.041
     - 0
     - -0.459
     -
     -
     - 1,472,536
     - r07_long_nets.rst
   * - R08
     - placement of R04
     - global route (failed)
     - -4.147
     - -262.7
     - -0.764
     - 871
     -
     -
     - r08_first_clock_tree.rst
   * - R09
     - 0b7e4a2
     - placement
     - -0.053
     - -0.053
     - -0.515
     -
     -
     - 1,476,180
     - r09_four_state_fixes.rst
   * - R10
     - 4878c92 to 38b286e
     - finish (sign-off stopped in DRC)
     - -0.656
     - -11.39
     - -0.010
     - 0
     - 0
     - 1,498,774
     - r10_first_route.rst
   * - R11
     - 83f3a47
     - sign-off
     - -5.001
     - -25.2
     - +0.046
     - 0
     - 0
     - 1,490,072
     - r11_first_signoff.rst
   * - R12
     - 6f41578
     - sign-off
     - -0.374
     - -8.03
     - +0.034
     - 0
     - 0
     - 1,491,909
     - r12_wider_channels.rst
   * - R13
     - after 224d03f (RTL of R12)
     - global route (trials)
     - -0.215
     - -0.893
     - +0.045
     - 0
     -
     - 1,503,071
     - r13_flow_trials.rst
   * - R14
     - c629c4c (three flow files of later commits)
     - sign-off
     - -0.401
     - -0.401
     - +0.058
     - 0
     - 0
     - 1,530,330
     - r14_registered_ports.rst
   * - R15
     - c92af20 (export restarted twice in the ECO)
     - sign-off
     - -0.035
     - -0.035
     - +0.045
     - 0
     - 0
     - 1,529,102
     - r15_release.rst
   * - R16
     - b35fc16, one uninterrupted ``make signoff`` of a clean export
     - sign-off, SIGNOFF PASS
     - +0.047
     - 0
     - +0.050
     - 0
     - 0
     - 1,529,102
     - r16_signoff.rst
   * - R17
     - 707fbdc (tag ``v1.0``), one uninterrupted ``make signoff`` of a clean export
     - sign-off, SIGNOFF PASS, equal to R16
     - +0.047
     - 0
     - +0.050
     - 0
     - 0
     - 1,529,102
     - r17_release_rebuild.rst
   * - R18
     - 87a7cbd, ECO stages again with the script of f97f4f2
     - sign-off, FAIL on ``record`` only (the committed record was R16's)
     - +0.084
     - 0
     - +0.048
     - 0
     - 0
     - 1,503,120
     - r18_shared_ties.rst
   * - R19
     - f97f4f2, one uninterrupted ``make signoff`` of a clean export
     - sign-off, SIGNOFF PASS
     - +0.084
     - 0
     - +0.048
     - 0
     - 0
     - 1,503,120
     - r19_signoff.rst
   * - R20
     - 72b32b6 and trials before it, ECO stages only on R19's database
     - ECO routed; finish stopped on 954 unrouted new nets
     - -0.10 (ECO estimate)
     - -0.11
     - +0.01
     - 0
     - 0
     -
     - r20_eco_trials.rst
   * - R21
     - 9f6fe4f (views), then 0c43911 (``make signoff``)
     - release 1.1 SIGNOFF PASS; ECO sign-off stopped on slack and gatesim
     - +0.084 (release 1.1), -1.573 (ECO)
     - 0 (release 1.1)
     - +0.048
     - 0
     - 0
     - 1,588,455 (release 1.1)
     - r21_rebuild_and_first_eco.rst
   * - R22
     - 218bc77, ``make signoff-eco1`` in a copy of R21's build folder
     - release 1.2 sign-off, SIGNOFF FAIL on slack, goal open
     - -0.066
     - -0.152
     - +0.048
     - 0
     - 0
     - 1,600,208
     - r22_release12_eco.rst
   * - R23
     - scripts before 9c1e8d3 and a21bb52, ECO stages only, in copies of R22's build folder
     - trials: second round, scan enable buffers, chain balance (not routed); frozen and slack pass on the last
     - +0.084
     - 0
     - +0.048
     - 0
     - 0
     - 1,600,353
     - r23_eco_second_round.rst
   * - R24
     - 4f7afd6 (``make views`` from an empty folder), then a21bb52 (``make signoff``)
     - release 1.1 SIGNOFF PASS; release 1.2 SIGNOFF OPEN (request beat-rate goal)
     - +0.084 (both)
     - 0
     - +0.048
     - 0
     - 0
     - 1,600,353 (release 1.2)
     - r24_both_releases.rst
   * - R25
     - 0d2c88b to 0ee98ba (tree stage trials T1 to T6)
     - clock tree (T6: WNS after the stage's repair)
     - +0.228
     - 0
     - +0.044
     -
     -
     - 1,561,242 (T6)
     - r25_clock_tree_trials.rst
   * - R26
     - 0ee98ba
     - global route, stopped in power recovery
     - +0.033 (global route estimate)
     - 0
     - +0.043 (tree stage)
     -
     -
     - 1,561,255 (tree stage)
     - r26_power_recovery_at_global_route.rst
   * - R27
     - 8fa67ee (``make signoff`` from an empty folder)
     - global route, stopped by its overflow
     - -0.019 (global route estimate)
     - -0.019
     - +0.053 (global route estimate)
     - 7 gcells, 1 track each
     -
     - 1,569,353 (global route)
     - r27_overflow_and_sram_link.rst
   * - R28
     - 4ecef64, resumed at 1d8e2b2 and 8c2ac3b (``make signoff``)
     - release 2.0 SIGNOFF FAIL (electrical, listed)
     - +0.268
     - 0
     - +0.051
     - 0 (after the second route from scratch)
     - 0
     - 1,564,744 (finish)
     - r28_release20_signoff.rst
   * - R29
     - 3d8f793 (``make signoff``, uninterrupted)
     - release 2.0 with F1 to F7, SIGNOFF FAIL (slack, mutants and electrical, listed)
     - -0.074
     - -0.074
     - +0.003
     - 0 (after the second route from scratch)
     - 0
     - 1,561,743 (finish)
     - r29_repairs_signoff.rst
