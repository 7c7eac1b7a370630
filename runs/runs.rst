Runs
====

Every run that decided something is listed here, failed ones too. Slack
is setup slack at the slow corner (SS, 0.63 V, 100 C) from the flow's own
reports, with the uncertainty and 5% derates of the functional SDC. Hold
is the worst hold slack at the fast corner. Area is standard-cell area
without macros. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 8 10 8 9 9 16

   * - Run
     - Design
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-4
     - 4 pipes, 38dc269 before the default changed
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 11,620 (86,822 cells)
   * - synth-3
     - 3 pipes, 7abb376
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 9,030 (68,454 cells)
   * - place-1
     - 3 pipes, 7abb376
     - detailed placement
     - 0
     - 0
     - -
     - -
     - -
     - 10,614 at the start of placement
   * - cts-1
     - 3 pipes, 7abb376
     - clock tree, repair stopped
     - -415 before repair
     - -143,560 before repair
     - -48 after 9,000 buffers
     - -
     - -
     - -
   * - place-2
     - 3 pipes, 1d751de, chains by clock group
     - detailed placement
     - 0 (worst +3.9)
     - 0
     - -
     - -
     - -
     - 10,614 at the start of placement
   * - cts-2
     - 3 pipes, chains by clock group
     - clock tree and repair
     - -26.9
     - -65.6 (5 endpoints)
     - +20.0 after 6,523 buffers
     - -
     - -
     - -
   * - route-2
     - same database
     - global route and repair
     - -19.1
     - -44.2 (4 endpoints)
     - -
     - 0
     - -
     - -
   * - route-2 detail
     - same database
     - detailed route, crashed (signal 11)
     - -
     - -
     - -
     - -
     - -
     - -
   * - place-3
     - 3 pipes, 9270476, platform without V9 and Pad, wider grid
     - detailed placement
     - 0 (worst +27.4)
     - 0
     - -
     - -
     - -
     - 10,614 at the start of placement
   * - run 5
     - 3 pipes, 88bca1c, clean clone, ``make signoff``
     - placement
     - 0 (worst +21.6)
     - 0
     - -
     - -
     - -
     - 10,662 at the start of placement
   * - run 5
     - same
     - clock tree and repair
     - -33.8
     - -
     - -38.5
     - -
     - -
     - -
   * - run 5
     - same
     - global route and repair
     - 0 (worst +0.07)
     - 0
     - +4.1
     - 0
     - -
     - -
   * - run 5
     - same
     - detailed route, GDS, sign-off (FAIL, ``first_full_pass``)
     - +14.4 at sign-off
     - 0
     - +7.3 at sign-off
     - -
     - 0
     - 11,678
   * - run 6
     - 3 pipes, b71a36b to 4e7db7e, new grid and tree
     - placement
     - 0 (worst +24.2)
     - 0
     - -
     - -
     - -
     - 10,662 at the start of placement
   * - run 6
     - same
     - clock tree and repair
     - -22.1
     - -
     - -7.6
     - -
     - -
     - -
   * - run 6
     - same
     - global route and repair
     - 0 (worst +0.30)
     - 0
     - +20.0
     - 0
     - -
     - -
   * - run 6
     - same
     - detailed route, GDS, sign-off (OPEN, ``second_pass``)
     - +4.3 at sign-off
     - 0
     - +8.4 at sign-off
     - -
     - 0
     - 11,634
   * - run 7
     - 3 pipes, f8bc54e, clean clone, frozen RTL
     - placement
     - 0 (worst +23.3)
     - 0
     - -
     - -
     - -
     - 10,655 at the start of placement
   * - run 7
     - same
     - clock tree and repair
     - 0 (worst +1.0)
     - 0
     - -21.2
     - -
     - -
     - -
   * - run 7
     - same
     - global route and repair
     - 0 (worst +0.02)
     - 0
     - +20.0
     - 0
     - -
     - -
   * - run 7
     - same
     - detailed route, GDS, sign-off (FAIL, ``second_pass``)
     - +0.9 at sign-off
     - 0
     - +1.6 at sign-off
     - -
     - 0
     - 11,641
   * - eco-7
     - run 7's routed database, flow/eco.tcl of 6e6b7da
     - repair stage, incremental detailed route (stopped)
     - +0.1 after repair, before routing
     - -
     - -
     - -
     - 2,534,160 markers after the first pass
     - -
   * - eco-7
     - same, full detailed route, 869fb99 with the fanout limit
     - repair stage, 880 cells added, routed again
     - -84.6 (flow)
     - -
     - +11.3 (flow)
     - -
     - 0 (router)
     - -
   * - run 8
     - c1f99d6, moved to 869fb99 before the repair stage
     - placement
     - -
     - -
     - -
     - -
     - -
     - 70,521 cells
   * - run 8
     - same
     - clock tree and repair (flow)
     - +16.8
     - 0
     - -8.3
     - -
     - -
     - -
   * - run 8
     - same
     - global route and repair (flow)
     - +16.6
     - 0
     - +20.0
     - 0
     - -
     - -
   * - run 8
     - same
     - detailed route, repair stage (19 cells, routed again), sign-off (FAIL, ``closure``)
     - +29.9 at sign-off
     - 0
     - +8.6 at sign-off
     - -
     - 24,126 (sign-off deck)
     - 11,559
   * - run 9
     - 2d58c0a, moved forward to eb05503 before the last run of its repair stage
     - placement
     - -
     - -
     - -
     - -
     - -
     - 70,521 cells
   * - run 9
     - same
     - clock tree and repair (flow)
     - +16.8
     - 0
     - -8.3
     - -
     - -
     - -
   * - run 9
     - same
     - global route and repair (flow)
     - +15.9
     - 0
     - +18.4
     - 0
     - -
     - -
   * - run 9
     - same
     - detailed route (29 minutes), repair stage (three threshold-voltage swaps), sign-off (PASS, ``closure``)
     - +25.5 at sign-off
     - 0
     - +10.9 at sign-off
     - -
     - 0
     - 11,556
   * - tree-1
     - run 9's placement, c04adbd without the SRAM step, 4 threads
     - clock tree and repair (flow), 1,877 hold buffers
     - -
     - -
     - -
     - -
     - -
     - -
   * - tree-1
     - same
     - global route and repair (flow), 2,476 hold buffers
     - +14.9
     - 0
     - +7.3
     - 0
     - -
     - 11,510
   * - tree-1
     - same
     - detailed route (32 minutes, 6 threads), timed with the cut rules
     - +35.1
     - -
     - -3.8 at FF
     - -
     - 0
     - -
   * - tree-3
     - run 9's placement, c04adbd
     - clock tree and repair (flow), 1,585 hold buffers
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco-9
     - run 9's routed database, margins 20 ps hold and 40 ps setup
     - repair stage (264 hold buffers, 27 resized), kept wires, stopped twice with DRT-1231
     - +40.9 (repair's estimate)
     - -
     - +20.0 (repair's estimate)
     - -
     - 232 when stopped
     - -
   * - eco-11
     - tree-1's routed database, 5b9ac4b
     - repair stage (60 cells), kept wires stopped with DRT-1231, then every wire removed and routed again (36 minutes, 8 threads)
     - +31.7 (flow)
     - -
     - +3.8 (flow)
     - -
     - 0
     - -
   * - run 11
     - 5b9ac4b, clean clone, release 1.1
     - placement (equal to run 9's)
     - -
     - -
     - -
     - -
     - -
     - 70,521 cells
   * - run 11
     - same
     - clock tree and repair (flow), 1,585 hold buffers
     - -
     - -
     - -
     - -
     - -
     - -
   * - run 11
     - same
     - global route and repair (flow), 2,162 hold buffers
     - +15.4
     - 0
     - +7.6
     - 0
     - -
     - 11,488
   * - run 11
     - same
     - detailed route, repair stage (45 cells, routed again), sign-off (PASS, ``hold_recovery``); routed-cell target missed by 5
     - +29.8 at sign-off
     - 0
     - +3.8 at sign-off
     - -
     - 0
     - 11,249
   * - t12a
     - run 11's placement, leaves ordered by distance and flip-flops by nearest neighbour inside each leaf
     - clock tree (28 slew repair buffers, 1,660 hold buffers), global route; stopped in hold repair at -4.6 ps against the 8 ps margin after 494 buffers
     - -
     - -
     - -
     - -
     - -
     - -
   * - t12b
     - run 11's placement, f481876 (leaves ordered by distance, order inside each leaf kept)
     - global route and repair (flow), 25 and 18 slew repair buffers against 206 and 41
     - +15.8
     - 0
     - +7.8
     - 0
     - -
     - 11,465 (74,459 cells)
   * - run 12
     - f481876, clean clone
     - clock tree and repair (flow), equal to trial t12b
     - -
     - -
     - -
     - -
     - -
     - -
   * - run 12
     - same
     - detailed route, repair stage (110 cells, routed again), sign-off FAIL on one crossing item (a chain ended on a synchronizer's first stage); release targets met (``hold_recovery``)
     - +26.8 at sign-off
     - 0
     - +2.8 at sign-off
     - -
     - 0
     - 11,231
   * - t12c
     - run 11's placement, 7621439 (synchronizer stages kept together)
     - global route and repair (flow), every first stage followed by its second, cell counts equal to t12b's
     - +15.8
     - 0
     - +7.8
     - 0
     - -
     - 11,465 (74,459 cells)
   * - run 13
     - 25e2d6b, clean clone (chain order with synchronizer stages kept together)
     - clock tree and global route (flow), equal to trial t12c
     - +15.8
     - 0
     - +7.8
     - 0
     - -
     - 11,465
   * - run 13
     - same
     - detailed route, repair stage (111 cells, routed again), sign-off PASS, every project check and release target met; release 1.1 (``hold_recovery``)
     - +22.8 at sign-off
     - 0
     - +4.1 at sign-off
     - -
     - 0
     - 11,231
   * - t13c
     - t12c's tree database, clock nets on M5 to M7 instead of M4 to M7
     - global route and repair (flow), 44 slew and 792 hold buffers against 18 and 217, worst clock-pin slew estimate unchanged at 53.1 ps (TT); not adopted
     - +15.9
     - 0
     - +7.8
     - 0
     - -
     - 11,489 (74,737 cells)
   * - run 14
     - 4 pipes (``gavle_lmcs_p4``), 1e5d413 and c8daa0e, first pass of the derivative (``derivative_p4``)
     - synthesis, 86,797 cells; first floorplan on a 168.75 x 337.5 um estimate, 47.6%
     - -
     - -
     - -
     - -
     - -
     - 11,541
   * - run 14
     - same, die 167.94 x 335.88 um
     - floorplan (48.1%), IR estimate 3.83% VDD and 3.42% VSS, placement (88,730 cells)
     - -12.2
     - -12.2
     - -
     - -
     - -
     - 13,523
   * - run 14
     - same
     - clock tree (2,654 hold buffers) and global route (177 more), worst setup at a table clock gate's enable from ``rec_pic_start[3]``
     - -33.8
     - -33.8
     - +8.0
     - 0
     - -
     - -
   * - run 14
     - same
     - detailed route (0 violations), repair stage (73 cells, routed again), GDS, sign-off FAIL on shift setup (scan-enable chain), one clock pin's slew, two data pins' slew and the record (``derivative_p4``)
     - +0.5 at sign-off (func), -418 in shift
     - -52,800 in shift
     - +0.5 at sign-off
     - -
     - 0
     - 14,180 (93,844 cells)
   * - run 15
     - 4 pipes, run 14's synthesis, floorplan and global placement; scan-enable tree, gate enables and output repeaters from 39b6190
     - placement (89,103 cells, scan-enable setup in shift +5,286.5 ps at SS against -182.3)
     - -14.0
     - -14.0
     - -
     - -
     - -
     - 13,594
   * - run 15 (15a)
     - same, SRAM clock lead and leaf split from 614151c
     - clock tree (2,498 hold buffers), global route, detailed route, incremental repair route, GDS; sign-off FAIL on a clock gate that the tree builder left unclocked and on ``hclk`` routed open by the repair (``derivative_closure``)
     - +22.4 at sign-off
     - 0
     - +4.7 at sign-off
     - 0
     - 0
     - 14,364
   * - run 15 (15b)
     - same, 2e9506d: clock pins reconnected after the tree, nets without a pin routed again, routed hold margin 7 ps
     - clock tree, routing (0 violations), repair stage (649 cells, 3 routing sessions), GDS; sign-off 25 passed, the 4 failed items being pending rows to remove, then SIGNOFF PASS (29 passed) without them; hold buffers 3,450 (``derivative_closure``)
     - +29.5 at sign-off (func), +426.9 in shift
     - 0
     - +6.3 at sign-off
     - 0
     - 0
     - 14,282 (94,735 cells)
   * - run 16
     - 3 pipes, clean clone of 7e76fbf, 6 threads: strap pairs on the track grid, crossing hold exceptions from registers
     - GDS (2 h 15 min), sign-off on the same database at d89768c: SIGNOFF PASS (28 passed); hold buffers 1,823 (``strap_spacing``)
     - +41.0 at sign-off (func), +456.4 in shift
     - 0
     - +4.4 at sign-off
     - 0
     - 0
     - 11,192 (74,039 cells)
   * - run 17
     - 4 pipes, clean clone of 7e76fbf, 7 threads, same changes
     - GDS (2 h 33 min), sign-off on the same database at d89768c: SIGNOFF PASS (28 passed); hold buffers 6,590, the LMCS tables' active copies clocked after their shadow copies in three pipes (``strap_spacing``)
     - +20.4 at sign-off (func), +425.2 in shift
     - 0
     - +2.9 at sign-off
     - 0
     - 0
     - 14,517 (97,906 cells)

Records
-------

.. toctree::

   size_and_pipes
   placement
   clock_tree
   route_crash
   first_full_pass
   grid_and_tree
   second_pass
   handoff_views
   closure
   hold_recovery
   derivative_p4
   mutant_proofs
   derivative_closure
   strap_spacing
