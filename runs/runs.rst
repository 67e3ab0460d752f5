Run records
===========

Every run below is of the full-size RTL. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and 225 ps setup uncertainty, scan flops in,
ideal clocks before the tree. Hold at placement is with ideal clocks and is
not yet meaningful. Areas are standard cells only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - ddb9996 (WINDOW 16)
     - detailed placement
     - +0.786
     - 0
     - -0.111 (ideal)
     - not routed
     - not run
     - 880,445 (placed, earlier RTL snapshot)
     - ``r1_first_placement.rst``
   * - R2
     - f7b47c1 (WINDOW 12, 12 and 24 in scratch copies)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 816,338 (synthesis, scan areas)
     - ``r2_window_sizing.rst``
   * - R3
     - f7b47c1
     - detailed placement
     - +1.216
     - 0
     - -0.108 (ideal)
     - not routed
     - not run
     - 868,392
     - ``r3_window12_placement.rst``
   * - R4
     - f7b47c1
     - early sign-off on R3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r4_revb_uncertainty.rst``
   * - R5
     - a1d03cf
     - clock tree, repaired
     - +0.414
     - 0
     - +0.050 slow, +0.040 fast
     - not routed
     - not run
     - 868,934 placed, +15,350 hold buffers
     - ``r5_clock_tree.rst``
   * - R6
     - a1d03cf
     - global route (stopped)
     - n/a
     - n/a
     - n/a
     - 4,081
     - not run
     - as R5
     - ``r6_global_route.rst``
   * - R7
     - 0782ab7
     - detailed placement (``.ci/run`` on a clean clone)
     - +0.826
     - 0
     - -0.115 (ideal)
     - not routed
     - not run
     - as placed in R5
     - ``r7_ci_clean_clone.rst``
   * - R8
     - synthesis of 0782ab7, six floorplans in scratch copies
     - global route (no rip-up on six, full on two)
     - +0.769 to +1.084 (placed)
     - 0
     - n/a
     - 12,995 (R6 floorplan) down to 1,699 raw, 0 full (v4)
     - not run
     - as placed
     - ``r8_floorplan.rst``
   * - R9
     - d658e6d, with the repair at global route of 7909982
     - GDS, whole sign-off
     - -0.007 (sign-off), +0.240 (flow)
     - -0.007
     - -0.117 slow, -0.042 fast (sign-off)
     - 0
     - 0 router markers, 0 DRC
     - 1,007,631 (sign-off, all standard cells)
     - ``r9_first_route.rst``
   * - R10
     - 8b3927b, on R9's route
     - ECO (three attempts, none routed clean)
     - n/a
     - n/a
     - n/a
     - 0
     - 14 router markers at best
     - n/a
     - ``r10_eco_attempts.rst``
   * - R11
     - 7909982 (RTL of 323b89b)
     - GDS, whole sign-off
     - -0.023 (sign-off), +0.109 (flow)
     - -0.023
     - -0.032 slow, -0.038 fast (sign-off, func); shift met
     - 0
     - 0 router markers, DRC pass
     - 1,007,100 (sign-off, all standard cells)
     - ``r11_full_pass.rst``
   * - R12
     - d8300d2 (ECO on R11's route, scratch copy)
     - ECO, GDS, sign-off
     - met (sign-off), +0.638 (flow)
     - 0
     - met (sign-off)
     - 0
     - 0 router markers
     - 1,000,277 (own script)
     - ``r12_eco.rst``
   * - R13
     - 9609f1a (make signoff)
     - ECO, GDS, whole sign-off: SIGNOFF OPEN
     - +0.389 (sign-off)
     - 0
     - +0.011 (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 1,012,600 (sign-off, all standard cells)
     - ``r13_make_signoff.rst``
   * - R14
     - 59bf3e7 (clean clone, empty build folder)
     - GDS, whole sign-off: SIGNOFF OPEN
     - +0.389 (sign-off)
     - 0
     - +0.011 (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 1,012,600 (sign-off, all standard cells)
     - ``r14_clean_base.rst``
   * - R15
     - study on R12's database
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r15_rc_correlation.rst``
   * - R16
     - c75bae9, flow stages as ade4b75 (clean clone, empty build folder)
     - GDS, whole sign-off: SIGNOFF OPEN
     - +0.737 (sign-off)
     - 0
     - -0.0017 fast, 1 endpoint (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 1,017,325 (sign-off, all standard cells)
     - ``r16_closure.rst``
   * - R17
     - c75bae9 (revision B ECO on R16)
     - GDS, whole sign-off of ssm_revb: FAIL (frozen clock tree)
     - +0.927 (flow) (sign-off)
     - 0
     - -0.005 fast, 1 endpoint (sign-off)
     - 0
     - 0 router markers, DRC see record
     - see record (sign-off, all standard cells)
     - ``r17_revb.rst``
   * - R18
     - f4da871 (revision B ECO on R16, cells locked through the route)
     - stopped in the ECO, superseded by R19's routing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - none
   * - R19
     - b6418fa (ECO along kept guides, trial on R16's route)
     - ECO route; revision B trial stopped in detailed route
     - +0.703 (flow)
     - 0
     - +0.032 fast (flow)
     - 0
     - 0 router markers, 1 overlap (check_placement)
     - n/a
     - ``r19_eco_along_guides.rst``
   * - R20
     - b6418fa to route, 4330d3e from the ECO (clean clone, empty build folder)
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.702 (sign-off)
     - 0
     - +0.014 fast (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 1,018,000 (sign-off, all standard cells)
     - ``r20_closure.rst``
   * - R21
     - 4330d3e, 8c1d58d for the ECO (revision B ECO on R20, in R20's clone)
     - GDS, whole sign-off of ssm_revb: SIGNOFF OPEN (electrical)
     - +0.825 (sign-off)
     - 0
     - +0.019 fast with 60 ps (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 1,022,238 (sign-off, all standard cells)
     - ``r21_revb.rst``
   * - R22
     - 10b2a01 (final transition stage on R21), sign-off at 767bc01
     - GDS, whole sign-off of ssm_revb: SIGNOFF OPEN (electrical)
     - +0.867 (sign-off)
     - 0
     - +0.018 fast with 60 ps (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 1,022,414 (sign-off, all standard cells)
     - ``r22_revb_final.rst``
   * - R23
     - 27df2d6 to 0e7bcc2 (revision B with kept wires, trials on R20's database)
     - measurements of a full route's disturbance, trials of the kept-wire route
     - n/a
     - n/a
     - n/a
     - 0
     - router markers, see record
     - n/a
     - ``r23_revb_kept_wires.rst``
   * - R24
     - dac5264 to route and GDS, fe0014d for sign-off, f024c00 for the release run (clean clone, empty build folder)
     - revision A: GDS, whole sign-off and release run: SIGNOFF PASS
     - +0.702 (sign-off)
     - 0
     - +0.014 fast (sign-off)
     - 0
     - 0 router markers, DRC pass
     - 1,018,000 (sign-off, all standard cells)
     - ``r24_clean_clone.rst``
   * - R25
     - cfd1535 to 4786215 (revision B trials in scratch folders: held wiring, the router's rule check, fix sessions, the final stage)
     - trials of the first round's route and of the final stage
     - +0.850 (final-stage trial, own extraction)
     - n/a
     - +0.007 fast (final-stage trial, own extraction)
     - 0
     - router markers found false by the rule check, see record
     - n/a
     - ``r25_revb_rule_check.rst``
   * - R26
     - dc88228 to GDS, 6509434 and 4786215 for revision A's sign-off, 4786215 for revision B and the release runs (clean clone, empty build folder)
     - revision A: GDS and whole sign-off, SIGNOFF PASS; revision B: ECO, GDS and whole sign-off, SIGNOFF PASS
     - +0.702 (A), +0.850 (B) (sign-off)
     - 0
     - +0.014 (A), +0.016 (B) fast (sign-off)
     - 0
     - 0 rule violations in the ECO's check; DRC pass (both)
     - 1,018,000 (A), 1,021,707 (B) (sign-off, all standard cells)
     - ``r26_clean_clone.rst``
   * - R27
     - 4aa8e54 for every command (clean clone, empty build folder, 8 threads)
     - revision A: GDS and whole sign-off, SIGNOFF PASS; revision B: ECO, GDS and whole sign-off, SIGNOFF PASS; both release runs, SIGNOFF PASS
     - +0.702 (A), +0.850 (B) (sign-off)
     - 0
     - +0.014 (A), +0.016 (B) fast (sign-off)
     - 0
     - 0 rule violations in the ECO's check; DRC pass (both)
     - 1,018,000 (A), 1,021,707 (B) (sign-off, all standard cells)
     - ``r27_release.rst``
   * - R28
     - 2d69ef4 with one change each (two ABC scripts, shared ties, ties and queue)
     - detailed placement of four netlists (area trials)
     - +0.339 to +0.761 (placed)
     - 0
     - -0.038 to -0.149 (placed, before the tree)
     - not routed
     - not run
     - 726,495 to 806,925 (start, with ties)
     - ``r28_area_trials.rst``
   * - R29
     - cd67e5c (clean clone, 8 threads), tree stage again at 3be4db9, sign-off at aa7262a
     - revision A: GDS and whole sign-off, SIGNOFF FAIL (electrical: three SRAM pins over their slew limit); revision B stopped in its final stage
     - +0.463 (sign-off)
     - 0
     - +0.036 fast (sign-off)
     - 0
     - 0 markers; DRC pass
     - 872,552 (sign-off, all standard cells)
     - ``r29_first_full_run.rst``
   * - R30
     - 06a66f5 (clean clone, 8 threads, R29's databases to the route kept by their inputs)
     - revision A: ECO, GDS and whole sign-off, SIGNOFF PASS (record renewed); revision B: first stage 0.71% changed, final stage stopped as not converging (16 pins over 0.58 ns after three rounds, 22 after four)
     - +0.640 (A) (sign-off)
     - 0
     - +0.036 (A) fast (sign-off); -0.006 (B) fast after its first stage
     - 0
     - 0 markers; DRC and LVS pass (A)
     - 872,637 (A) (sign-off, all standard cells)
     - ``r30_signoff.rst``
   * - R31
     - 4c9b042 for the final stage, cb0be9f for sign-off (R30's clone and build, revision A and the first stage kept by their inputs)
     - revision B: final stage with split far loads converged in three rounds (84, 5, 0 pins over 0.58 ns); whole sign-off, SIGNOFF PASS (record renewed)
     - +0.743 (B) (sign-off)
     - 0
     - +0.020 (B) fast, 60 ps (sign-off)
     - 0
     - routing, DRC and LVS pass (B)
     - 876,542 (B) (sign-off, all standard cells)
     - ``r31_revb_split.rst``
   * - R32
     - f752a47 (revision A's stages), cb0be9f (revision B's), 9b062b0 (every sign-off command); clean clone, 8 threads
     - release 1.2: both revisions built, SIGNOFF PASS for ``ssm`` and ``ssm_revb``, both release runs; every database byte for byte as in R30 and R31
     - +0.640 (A), +0.743 (B) (sign-off)
     - 0
     - +0.036 (A), +0.020 (B, 60 ps) fast (sign-off)
     - 0
     - routing, DRC and LVS pass (A and B)
     - 872,637 (A), 876,542 (B) (sign-off, all standard cells)
     - ``r32_release.rst``
   * - R33
     - c344b13 (revision C's ECO stage, first form)
     - revision C ECO stage; stopped in the final stage's first round (33 pins over 0.58 ns, found registers' outputs at 1.5 ns, two gates named like their nets)
     - +0.666 (C, ECO stage)
     - 0
     - -0.041 fast
     - 0
     - 0 rule violations
     - n/a
     - ``r35_revc.rst``
   * - R34
     - 69b3fc0's ECO stage without the select move
     - revision C ECO stage; sign-off's equiv, frozen and structure passed on it; stopped in the final stage's first round (a cell of revision B resized and moved)
     - +0.743 (C, ECO stage)
     - 0
     - -0.041 fast
     - 0
     - 0 rule violations
     - n/a
     - ``r35_revc.rst``
   * - R35
     - 69b3fc0 (ECO stage), f5bff92 (hold and final stages, sign-off)
     - revision C: SIGNOFF PASS ``ssm_revc`` (31 checks), 77 cells added (0.15%), release 1.2's databases unchanged
     - +0.743 (sign-off)
     - 0
     - +0.020 fast, 60 ps (sign-off)
     - 0
     - routing, DRC and LVS pass
     - 878,393 (C) (sign-off, all standard cells)
     - ``r35_revc.rst``
   * - R36
     - c019b9e; R32's and R35's databases, 4 threads a run
     - release 1.3: SIGNOFF PASS for ``ssm`` (31 checks), ``ssm_revb`` (32) and ``ssm_revc`` (32) in release runs; revision C's own checks 14 of 14
     - +0.640 (A), +0.743 (B), +0.743 (C) (sign-off)
     - 0
     - +0.036 (A), +0.020 (B, C) fast (sign-off)
     - 0
     - routing, DRC and LVS pass (A, B and C)
     - 872,637 (A), 876,542 (B), 878,393 (C)
     - ``r35_revc.rst``
   * - R37
     - 1acff69 (A and B stages), abe886d (C stages), 9f0ba80 (GDS and every sign-off command); clean clone, 8 threads
     - release 1.3 from a clean clone: SIGNOFF PASS ``ssm`` (31 checks), ``ssm_revb`` (32), ``ssm_revc`` (32) in make and release runs; A and B with release 1.2's sums, C with release 1.3's but for the GDS, now written without timestamps
     - +0.640 (A), +0.743 (B), +0.743 (C) (sign-off)
     - 0
     - +0.036 (A), +0.020 (B, C) fast (sign-off)
     - 0
     - routing, DRC and LVS pass (A, B and C)
     - 872,637 (A), 876,542 (B), 878,393 (C)
     - ``r37_release13.rst``
   * - R38
     - f029314 (revision D files), development folder with R35's databases, 4 threads
     - revision D: 88 spare groups (1,584 cells, 2.22%), only the 352 tie nets routed; sign-off passed every check but the record, which had no row yet; SIGNOFF PASS ``ssm_revd`` (31 checks) with ``--record``
     - +0.742 (sign-off)
     - 0
     - +0.020 fast, 60 ps (sign-off)
     - 0
     - routing, DRC and LVS pass
     - 897,553 (D)
     - ``r38_revd.rst``
   * - R39
     - f9f975a; bench probe and table-port harness in a build folder, revision A's RTL
     - simulation only: one uncorrectable word counted once a pass (10 in 2,560 clocks, 16 in bank 0), four requests dropped on a full queue counted 4 times in corrected and in dropped_writes; four write-back outcomes at the table port as the interface notes state; the frames run's stimulus failure on other seeds traced to the preamble's random hits
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r39_probes.rst``
