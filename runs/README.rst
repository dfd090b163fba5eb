Layout runs of l2_slice
=======================

Each run starts from the stage that changed. Timing is at the slow corner with the committed constraints. Before the
tree it uses ideal clocks, and after it the post-tree repair's placement estimates at both corners (setup and hold
as the flow reports them). Overflow is the global router's total congestion. Runs 1 to 6 were made on the working
tree over the commit named, whose settings they differ from as the records say. The tools and their messages are
described in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
     - Record
   * - 0
     - placement, 18 + 1 chains
     - +42.2
     - 0
     - +15.9
     - n/r
     - n/a
     - 43,949
     - 0ee3a04
     -
   * - 1
     - global route, failed
     - +3.7
     - 0
     - +15.0
     - 55,033
     - n/a
     - n/r
     - 58ac81f
     - 01_clock_tree, 02_global_route
   * - 2
     - global route, failed
     - +3.7
     - 0
     - +15.0
     - 134,653
     - n/a
     - n/r
     - 58ac81f
     - 02_global_route
   * - 3
     - global route, failed
     - -24.3
     - -510
     - +15.0
     - 42,412
     - n/a
     - n/r
     - 58ac81f
     - 02_global_route
   * - 4
     - global route, failed
     - +3.6
     - 0
     - +14.8
     - 14,935
     - n/a
     - n/r
     - 58ac81f
     - 02_global_route
   * - 5
     - global route, failed
     - +3.6
     - 0
     - +14.8
     - 14,935
     - n/a
     - n/r
     - 58ac81f
     - 02_global_route
   * - 6
     - global route, failed
     - +1.0
     - 0
     - +0.4
     - 33,931
     - n/a
     - n/r
     - 23db62c
     - 02_global_route
   * - 7a-7c
     - global route, failed
     - n/r
     - n/r
     - n/r
     - 41,328 to 52,229
     - n/a
     - n/r
     - e32278a
     - 03_regions
   * - 8
     - global route, failed
     - n/r
     - n/r
     - n/r
     - 40,134
     - n/a
     - n/r
     - e32278a
     - 03_regions
   * - 9a
     - global route, failed
     - n/r
     - n/r
     - n/r
     - 5,359
     - n/a
     - n/r
     - e32278a
     - 03_regions
   * - 9b
     - detailed route, stalled
     - n/r
     - n/r
     - n/r
     - 5,265
     - 7,148
     - n/r
     - e32278a
     - 03_regions
   * - 10
     - global route repair, failed
     - -17.0
     - -146
     - +15.0
     - 1,942, then 20,268
     - n/a
     - n/r
     - e32278a
     - 03_regions
   * - 11, 12
     - global route, failed
     - n/r
     - n/r
     - n/r
     - 90,546 and 51,369
     - n/a
     - n/r
     - e32278a
     - 03_regions
   * - 13
     - detailed route
     - -17.0
     - -146
     - +15.0
     - 1,942
     - 10
     - n/r
     - 2e5b63d
     - 03_regions
   * - 14a, 14b
     - global route, failed
     - -19.5
     - -315
     - +14.9
     - 22,331 and 23,994
     - n/a
     - n/r
     - 17af195
     - 04_first_signoff
   * - 15
     - GDS, whole sign-off run
     - -106 (SS)
     - -8,645
     - -21 (FF)
     - 1,942
     - 7
     - n/r
     - 5f9d747
     - 04_first_signoff
   * - 15
     - own timing checks run again
     - -106.5 (SS)
     - n/r
     - -21.3 (FF)
     - 1,942
     - 7
     - n/r
     - ad66a59
     - 05_timing_scripts
   * - 16
     - detailed route, new supply grid
     - n/r
     - n/r
     - n/r
     - 401
     - 288
     - n/r
     - 5a9e101
     - 06_supply_grid
   * - 17
     - GDS, sign-off slack, electrical, clocks
     - met
     - 0
     - met
     - 401
     - 0
     - n/r
     - cc8309e
     - 06_supply_grid
   * - 18
     - GDS, sign-off slack to IR, routing, LVS
     - -11 (SS)
     - -21
     - met
     - 521
     - 0
     - n/r
     - 337814d
     - 06_supply_grid
   * - 19
     - GDS, ECO left 25 markers
     - n/r
     - n/r
     - n/r
     - n/r
     - 25
     - n/r
     - d495acb
     - 06_supply_grid
   * - 20
     - GDS, ECO (scan enable free in the flow)
     - n/r
     - n/r
     - n/r
     - 442
     - 0
     - n/r
     - 5a45b5f
     - 06_supply_grid
   * - 21
     - detailed route failed, 4 opens
     - n/r
     - n/r
     - n/r
     - 207
     - 4
     - n/r
     - 56ada78
     - 07_clock_tree
   * - 22
     - GDS, sign-off slack and electrical before and after the ECO
     - +44.6 / -123.5 (SS)
     - n/r
     - +13.3 (FF)
     - n/r
     - 0
     - n/r
     - e27b375
     - 07_clock_tree, 09_closing_run
   * - 23
     - GDS, whole sign-off run (recorded), own checks
     - +0.0 (SS)
     - 0
     - +11.7 (FF)
     - 448
     - 0
     - 14,980
     - 6deef40
     - 09_closing_run

   * - 24
     - GDS, ECO; sign-off slack and electrical, clock-slew check
     - +30.1 (SS)
     - n/r
     - +14.1 (FF)
     - 362
     - 0
     - n/r
     - d99c0cd
     - 10_east_band
   * - 25
     - GDS, ECO with clock-driver sizing; whole sign-off run (not recorded), own checks
     - +30.1 (SS)
     - n/r
     - +6.7 (FF)
     - 362
     - 0
     - n/r
     - a32ab15
     - 10_east_band
   * - 26
     - GDS, ECO with port buffers kept and restored; sign-off slack and electrical
     - +21.1 (SS)
     - n/r
     - +13.7 (FF)
     - n/r
     - 0
     - n/r
     - b5e72df
     - 10_east_band
   * - 27
     - GDS, ECO, supply-grid links; sign-off ir, routing, LVS, DRC, slack
     - +29.5 (SS)
     - n/r
     - +13.1 (FF)
     - 378
     - 0
     - n/r
     - dfa6747
     - 11_grid_links
   * - 28
     - GDS, ECO; sign-off stopped when the disk filled
     - n/r
     - n/r
     - n/r
     - 352
     - 0
     - n/r
     - 37c7438
     - 12_release_run
   * - 29
     - ECO in two rounds on run 28's routed layout
     - +32.2 (SS, ECO session)
     - n/r
     - +14.3 (FF, ECO session)
     - n/a
     - 0
     - n/r
     - n/r
     - 12_release_run
   * - 30
     - GDS, whole sign-off run (recorded, SIGNOFF PASS), own checks
     - +19.3 (SS)
     - 0
     - +8.7 (FF)
     - 352
     - 0
     - 14,678
     - 5c1da76
     - 12_release_run
   * - 30
     - ECO stage's timing session rebuilt as the sign-off's, on the final database and the sign-off's SPEF
     - +18.6 (SS)
     - n/r
     - +8.6 (FF)
     - 352
     - 0
     - n/r
     - e307f8a
     - 13_eco_timing
   * - 31
     - functional ECO by hand on run 30's database, ECO stage (scratch)
     - -57.6 (ECO stage)
     - n/r
     - +14.4 (ECO stage)
     - n/r
     - 0
     - n/r
     - working tree over 20fb2e6
     - 14_functional_eco
   * - 32
     - functional ECO with registered flags (``make eco-layout``), sign-off slack and equivalence
     - +1.0 (SS)
     - 0
     - +8.7 (FF)
     - n/r
     - 0
     - n/r
     - 9fcc9cd
     - 14_functional_eco
   * - 33
     - functional ECO with hold loops, sign-off layout and timing checks
     - +6.4 (SS)
     - 0
     - +8.7 (FF)
     - n/r
     - 0
     - n/r
     - c4108e2
     - 14_functional_eco
   * - 34
     - release 1.1 rebuilt to GDS, whole sign-off run (recorded, SIGNOFF PASS), own checks
     - +19.3 (SS)
     - 0
     - +8.7 (FF)
     - 352
     - 0
     - 14,678
     - a988e91
     - 15_release_1_2_run
   * - 34
     - release 1.2 functional ECO, whole sign-off run (recorded, SIGNOFF OPEN on equiv), own checks
     - +6.4 (SS)
     - 0
     - +8.7 (FF)
     - n/r
     - 0
     - 14,720
     - a988e91
     - 15_release_1_2_run
   * - 35
     - release 1.1 rebuilt to GDS, whole sign-off run (recorded, SIGNOFF PASS), own checks
     - +19.3 (SS)
     - 0
     - +8.7 (FF)
     - 352
     - 0
     - 14,678
     - c760eb0
     - 16_release_1_2_signed_off
   * - 35
     - release 1.2 rebuilt, patched synthesized netlist, whole sign-off run (recorded, SIGNOFF PASS), own checks
     - +6.4 (SS)
     - 0
     - +8.7 (FF)
     - n/r
     - 0
     - 14,720
     - c760eb0
     - 16_release_1_2_signed_off
   * - 36
     - release 1.3 leakage ECO on run 35's release 1.2 database, sign-off run (recorded, SIGNOFF PASS), release run (SIGNOFF PASS), own checks
     - +16.0 (SS)
     - 0
     - +8.7 (FF)
     - n/r
     - 0
     - 14,720
     - 790c99d
     - 17_leakage_at_100c, 18_leakage_eco
   * - 37
     - first try at 4321710, the same ``make signoff`` on the machine without swap: the three databases rebuilt, then release 1.3's sign-off run killed by the kernel for want of memory 21 minutes in; stopped
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 4321710
     - 19_three_releases_run
   * - 37
     - release 1.1 rebuilt to GDS by one ``make signoff`` of three releases from an empty build folder, sign-off run (recorded, SIGNOFF PASS), own checks (idle ratio at SS fails)
     - +19.3 (SS)
     - 0
     - +8.7 (FF)
     - 352
     - 0
     - 14,678
     - 5602892
     - 19_three_releases_run
   * - 37
     - release 1.2 rebuilt in the same run, sign-off run (recorded, SIGNOFF PASS), own checks (idle ratio at SS fails)
     - +6.4 (SS)
     - 0
     - +8.7 (FF)
     - n/r
     - 0
     - 14,720
     - 5602892
     - 19_three_releases_run
   * - 37
     - release 1.3 rebuilt in the same run, sign-off run (recorded, SIGNOFF PASS), own checks (leakage check rerun after 17c9d6b)
     - +16.0 (SS)
     - 0
     - +8.7 (FF)
     - n/r
     - 0
     - 14,720
     - 5602892
     - 19_three_releases_run
   * - 38
     - release 2.0 (``l2_slice_compact``), first layout to the ECO stage; 27 slew misses left (log column closes the corridor)
     - +45.5 (ECO stage)
     - 0
     - +13.9
     - 321
     - 0
     - n/r
     - f65cc3e, working tree
     - 20_compact_layout
   * - 39
     - release 2.0, log column split at the corridor, far part buffers grouped; one clock pin at 63.6 ps left
     - +16.2 (ECO stage)
     - 0
     - +13.6
     - 246
     - 0
     - n/r
     - f65cc3e, working tree
     - 20_compact_layout
   * - 40
     - release 2.0, part groups down to pairs; ECO stage clean, Vt recovery stage (30,165 cells)
     - +25.0 (Vt stage)
     - 0
     - +14.6 (FF)
     - 231
     - 0
     - n/r
     - b94ea27
     - 20_compact_layout
   * - 41
     - release 2.0, sign-off run (recorded, SIGNOFF PASS) and own checks on run 40's database
     - +24.8 (SS)
     - 0
     - +14.6 (FF)
     - 231
     - 0
     - 14,642
     - b94ea27
     - 20_compact_layout
   * - 42
     - release 2.0 trial with LVT leaf buffers, to the Vt stage; not signed off
     - +25.0 (Vt stage)
     - 0
     - +10.1 (FF)
     - 312
     - 0
     - n/r
     - 8d57b57, command line
     - 20_compact_layout
   * - 43
     - ``make signoff`` of releases 1.3 and 2.0 without swap, stopped after 65 min of its sign-off runs (peak 34.8 GB)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 1fad3e6
     - 21_make_signoff_memory
   * - 44
     - release 2.1 trial of the derivative from the mended RTL, to the Vt stage; ECO stage with 11 halfway buffers in the clock tree (skew 268.9 ps at SS)
     - -7.7 (Vt stage)
     - n/r
     - +14.6 (FF)
     - 312
     - 0
     - n/r
     - 0cc6e6f, scratch clone
     - 22_replay_and_clock_network
   * - 45
     - releases 1.4 and 2.1, first layouts; ECO stage with the clock nets traced, two rounds
     - -51.9 and -0.3 (ECO stage)
     - n/r
     - +6.9 and +14.6 (FF)
     - 407 and 312
     - 0
     - n/r
     - 0cc6e6f, working tree
     - 22_replay_and_clock_network
   * - 46
     - the same with four ECO rounds
     - -47.3 and 0.0 (ECO stage)
     - n/r
     - +6.9 and +14.6 (FF)
     - 407 and 312
     - 0
     - n/r
     - 0cc6e6f, working tree
     - 22_replay_and_clock_network
   * - 47
     - no halfway buffer over a macro; clock drivers of the largest size cloned (dropped)
     - -58.0 and +4.6 (ECO stage)
     - n/r
     - +4.1 and +4.7 (FF)
     - 407 and 312
     - 0
     - n/r
     - 0cc6e6f, working tree
     - 22_replay_and_clock_network
   * - 48
     - releases 1.4 and 2.1, final layouts to the Vt stage (6 data and 4 clock slew misses after the ECO stage)
     - +17.7 and +25.0 (Vt stage)
     - n/r
     - +12.4 and +14.7 (FF)
     - 407 and 312
     - 0
     - n/r
     - c6829f9, 00c3a09
     - 22_replay_and_clock_network
   * - 49
     - ``make signoff`` of releases 1.4 and 2.1: views built, sign-off runs not ended when the work landed; own checks in part
     - n/r
     - n/r
     - n/r
     - 407 and 312
     - n/r
     - n/r
     - 00c3a09
     - 22_replay_and_clock_network
   * - 50
     - release 1.4 trial, ECO stage: halfway buffers on the routed wire round the macros (dropped)
     - -55.3 (ECO stage)
     - n/r
     - +6.9 (FF)
     - 407
     - n/r
     - n/r
     - 6154d5d, scratch clone
     - 23_clock_repairs_and_crossing_nets
   * - 51
     - release 2.1 trials of the tree, to the ECO stage at four threads: no part span, part span 60 um, tree bound 40 ps
     - +17.2, +22.2 and +0.5 (ECO stage)
     - n/r
     - +12.2, +12.0 and +6.2 (FF)
     - 268, 291 and 294
     - n/r
     - n/r
     - 6154d5d, scratch clones
     - 23_clock_repairs_and_crossing_nets
   * - 52
     - ECO stage with halfway buffers behind the largest clock drivers, on run 48's ``l2_slice`` and the 40 ps tree of run 51
     - +2.6 and +0.4 (ECO stage)
     - n/r
     - +6.9 and +6.2 (FF)
     - 407 and 294
     - n/r
     - n/r
     - 6154d5d, scratch clones
     - 23_clock_repairs_and_crossing_nets
   * - 53
     - releases 1.4 and 2.1 to the Vt stage; release 1.4's one halfway clock buffer gave 84.6 ps of skew at SS (superseded by run 54)
     - +17.1 and +25.0 (Vt stage)
     - n/r
     - +12.4 and +13.7 (FF)
     - 407 and 294
     - 0
     - n/r
     - 13a10d6
     - 23_clock_repairs_and_crossing_nets
   * - 54
     - release 1.4's ECO and Vt stages without halfway clock buffers: run 48's database byte for byte
     - +17.7 (Vt stage)
     - n/r
     - +12.4 (FF)
     - 407
     - 0
     - n/r
     - 81dddbd
     - 23_clock_repairs_and_crossing_nets
   * - 55
     - sign-off runs of release 2.1 (run 53) and 1.4 (run 54), with own checks; not ended when the work landed (release 1.4 open on electrical, release 2.1 passing so far)
     - +17.4 and +24.9 (grade, SS)
     - 0
     - +12.5 and +13.7 (grade, FF)
     - 407 and 294
     - none beyond a stock block's (2.1, 159 windows); 1.4 not ended
     - n/r
     - 13a10d6 and 81dddbd
     - 23_clock_repairs_and_crossing_nets
   * - 56
     - sign-off runs of runs 53 and 48's databases, stopped (release 2.1's sign-off process ended by the out-of-memory killer)
     - n/r
     - n/r
     - n/r
     - 407 and 294
     - not ended
     - n/r
     - e1f2f03 and 8503f74
     - 24_leaf_buffers_in_lvt
   * - 57
     - trials: part buffers in LVT from the tree step (release 2.1, skew 98.8 ps at SS), and synthesis without the full adder (dropped)
     - +17.9 and -38.1 (ECO stage, release 2.1)
     - n/r
     - +9.8 and +14.5 (ECO stage)
     - n/r
     - n/r
     - n/r
     - 8503f74, scratch clones
     - 24_leaf_buffers_in_lvt
   * - 58
     - releases 1.4 and 2.1: the Vt stage takes part buffers to LVT where the skew allows
     - +17.0 and +21.8 (grade, SS)
     - 0
     - +12.0 and +12.8 (grade, FF)
     - 407 and 294
     - n/r
     - n/r
     - 87a0f23, scratch clones
     - 24_leaf_buffers_in_lvt
   * - 59
     - sign-off runs of run 58's databases: release 1.4 SIGNOFF OPEN (electrical, pending), release 2.1 SIGNOFF PASS
     - +17.0 and +21.8 (grade, SS)
     - 0
     - +12.0 and +12.8 (grade, FF)
     - 407 and 294
     - none beyond a stock block's (175 and 159 windows)
     - n/r
     - 87a0f23
     - 24_leaf_buffers_in_lvt
   * - 60
     - release 1.4, log column split at the corridor, four trials (60a to 60d); 60d to the Vt stage, no data pin over 90 ps
     - +25.0 (60d, Vt stage)
     - 0
     - +14.0 (60d, Vt stage, FF)
     - 172 (60b, 60d)
     - n/r
     - n/r
     - 502bb26, scratch clone
     - 25_split_log_column
   * - 61
     - release 1.4, run 60d's ECO database with the group drivers in LVT in the Vt stage; release 2.1 laid out again, run 58's byte for byte
     - +24.8 (grade, SS)
     - 0
     - +14.0 (grade, FF)
     - 172
     - n/r
     - n/r
     - 2a3c04e, scratch clone
     - 26_group_drivers_in_lvt
   * - 62
     - sign-off run of run 61's release 1.4 database: SIGNOFF PASS (28 passed)
     - +24.8 (sign-off, SS)
     - 0
     - +14.0 (sign-off, FF)
     - 172
     - none beyond a stock block's (175 windows)
     - 15,389
     - 5c15a21
     - 26_group_drivers_in_lvt
   * - 63
     - release run of run 61's release 1.4 database: SIGNOFF PASS (29 passed, record 23 of 23)
     - +24.8 (sign-off, SS)
     - 0
     - +14.0 (sign-off, FF)
     - 172
     - none beyond a stock block's (175 windows)
     - 15,389
     - 5c15a21
     - 26_group_drivers_in_lvt

Synthesis and placement of run 0 took 77 s together (``make place``), and ``make ci-flow`` 3 min 55 s. The tree and
its repair take about 50 s, and a global route about 25 s.

Runs 7 to 14 were judged at global routing in scratch copies of the tree; run 15 went to the GDS and through the
whole sign-off command. Timing of runs 10 to 14 is the post-tree estimate; that of run 15 is the sign-off command's,
on extracted parasitics. Area was not recorded for runs 1 to 22 (the sign-off placement figures of run 15 are in its
report); that of run 23 is the sign-off command's cell area. Runs 16 to 23 were made in worktrees of the commit named,
run 20 and later from an empty build folder. The second row of run 15 is our own timing checks on the same layout and parasitics, run again once their
sessions were built as the sign-off builds its own. Runs 31 to 33 are the functional ECO of release 1.2 on run 30's database, and runs 34 and 35 are release runs of both releases; run 35 rebuilt run 34's databases byte for byte and signed off both. Run 36 is release 1.3's leakage ECO on run 35's release 1.2 database; its area is the same cells' area, since the implants share their footprint. Run 37 is one ``make signoff`` of all three releases from a fresh clone and an empty build folder (3 h 46 min); its DEFs and databases are run 35's and 36's byte for byte. Runs 38 to 40 are the first layouts of release 2.0, the level ``l2_slice_compact``; their timing is the ECO stage's session on the open timer's extraction (run 40: the Vt recovery stage's), run 40's databases were rebuilt byte for byte from clean clones of commits b94ea27 and 8d57b57, run 41 is its sign-off run, and run 42 a trial at four threads in a scratch build folder. Run 43 measured the memory of ``make signoff`` without swap and was stopped before its sign-off runs ended. Runs 44 to 49 are releases 1.4 and 2.1 from the patched sources, with two figures where both levels ran (``l2_slice`` first); the timing of runs 45 to 47 is the ECO stage's session, with its 5 ps margin kept in hand, that of run 48 the Vt recovery stage's. Run 44 was made in a scratch clone with the mended RTL in place. Runs 50 to 52 were trials in scratch clones at four threads, runs 51 and 52 judged on the clock checks at SS (runs record 23); the timing of runs 53 and 54 is the Vt recovery stage's session. Run 56's sign-off runs were stopped; run 57 was made of trials in scratch clones, and its timing is the ECO stage's session; run 58's timing is that of the grade check (``make check-grade``) on the open timer's extraction of each final DEF. Run 60's timing is the ECO and Vt stages' sessions on the open timer's extraction. Run 61's timing is that of the grade check on the open timer's extraction of its final DEF, and run 62's the sign-off command's.
