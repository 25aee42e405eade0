Runs
====

One row per run of the flow. WNS and TNS are setup figures at the slow corner with 5% OCV and the 30 ps uncertainty,
hold at the fast corner. Area is standard-cell area from the stage's database, or the synthesis estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - r01a
     - a1685cb
     - synthesis, depth 64
     - -181 (no wires)
     - 
     - 
     - 
     - 
     - 65,511
     - r01_trial_synthesis.rst
   * - r01b
     - a8776e4
     - synthesis, depth 48
     - 
     - 
     - 
     - 
     - 
     - 56,248
     - r01_trial_synthesis.rst
   * - r02
     - a8776e4
     - placement
     - -178.4
     - -193.2
     - 
     - 38 (floorplan)
     - 
     - 60,828
     - r02_first_placement.rst
   * - r03
     - a8776e4
     - early IR on r02
     - 
     - 
     - 
     - 
     - 
     - 
     - r03_early_ir.rst
   * - r04
     - b8f3352
     - placement
     - -46.0
     - -33.6
     - 
     - 
     - 
     - 62,367
     - r04_placement_after_mapping.rst
   * - r05
     - 5396744
     - placement
     - -31.4
     - -6.2
     - 
     - 300 (floorplan)
     - 
     - 60,620
     - r05_placement_table_staging.rst
   * - r06
     - a8776e4
     - clock tree, global route
     - -520.5
     - -352.6
     - 0 (15 ps margin)
     - 0
     - 
     - 
     - r06_clock_tree_trial.rst
   * - r07
     - 4495141
     - placement; clock tree built, setup repair stopped
     - -49.1 (placed), -143.5 (tree, before repair)
     - -28.9 (placed)
     - 
     - 2 (floorplan)
     - 
     - 60,775
     - r07_registered_wake.rst
   * - r08
     - f04e136
     - global route and the repair after it (second try); stopped before detailed routing
     - -49.1 (placed), -143.5 (tree, core_clk), -413.5 (global route, repaired)
     - -28.9 (placed), -121.5 (tree), -419.5 (global route, repaired)
     - 0 after repair (tree), -25.5 (global route, repaired)
     - 0
     - 
     - 71,716
     - r08_first_pass.rst
   * - r09
     - f04e136 with runs/r09_result_record.patch
     - placement; clock tree and setup repair (297 iterations), hold repair unfinished
     - -49.5 (placed)
     - -19.3 (placed)
     - -125.3 before repair
     - 
     - 
     - 60,963
     - r08_first_pass.rst
   * - r10
     - fb370f3
     - clock tree on r08's placement, before repair
     - -112.6 (tree, core_clk)
     - -103.5 (tree)
     - -94.8 before repair
     - 
     - 
     - 
     - r08_first_pass.rst
   * - r11
     - db5a0b4 (tree), fa6500b (routing on)
     - detailed route clean, fill, GDS, views, whole ``signoff run``
     - -174.2 (tree and hold repair, the ``scan_in`` path), -402.0 (global route), -402 (routed, extracted)
     - -104.1 (tree), -350.9 (global route), -351.9 (routed)
     - -28.9 (global route, repaired), -23.1 (routed, FF)
     - 0
     - 0 (router markers); signoff drc passes
     - 69,744
     - r11_full_pass.rst
   * - r12
     - 4_1_tree of r11 with the scan ports in the scan-link exception
     - setup repair trial after the tree, 100 iterations
     - -112.6 before, -110.3 after
     - -103.3 before, -97.9 after
     - 
     - 
     - 
     - 
     - r11_full_pass.rst
   * - r11b
     - fe5861b (finish), ec0ca99 (sign-off configuration), RTL of 7c2601c
     - fill, GDS, views and a whole ``signoff run`` again on r11's routed database (SIGNOFF OPEN, every miss pending)
     - -402 (routed, extracted)
     - -351.9
     - -23.1 (FF)
     - 0
     - 0; ``signoff`` drc passes
     - 71,114
     - r11b_signoff_rerun.rst
   * - r13
     - 9647430 (RTL), a296bd5, e92bb56
     - global route and its repair (head claims from registered compares)
     - -9.1 (placed), -86.6 (tree and hold repair), -276.8 (global route, repaired)
     - -0.05 (placed), -50.3 (tree), -214.0 (global route, repaired)
     - -43.0 (global route, repaired, FF)
     - 0
     - 
     - 72,121
     - r13_head_compare.rst
   * - r14
     - f5eb68b (RTL), 2faccf8, 6eb99de
     - global route, stopped without converging (age compares of the queue heads a cycle ahead)
     - 0 (placed, 100 ps margin), -55.6 (tree and hold repair), -231.6 (probe global route, overflow left)
     - 0 (placed), -2.7 (tree), -49.1 (probe global route)
     - -39.4 (probe global route, FF, before repair)
     - 2 after 30 iterations; 717 in the probe
     - 
     - 78,749
     - r14_head_order.rst
   * - r15
     - 6aa938a (RTL), 49cc6fb
     - global route and its repair (age compare by parallel prefix), from an empty build folder
     - +44.4 (placed), -121.0 (tree and hold repair), -92.9 (global route), -84.4 (repaired)
     - 0 (placed), -1.4 (tree), -12.0 (global route), -11.8 (repaired)
     - 0.0 (global route, repaired, FF and SS)
     - 0
     - 
     - 77,753
     - r15_prefix_compare.rst
   * - r15b
     - 6aa938a (RTL), global route as committed after r15
     - global route and its repair on r15's tree database, M5 to M7 derated by 10%
     - -84.8 (global route), -56.4 (repaired)
     - -7.6 (global route), -6.1 (repaired)
     - 0.0 (global route, repaired, FF and SS)
     - 0
     - 
     - 77,863
     - r15_prefix_compare.rst
   * - r15b route
     - e63f074
     - detailed route of r15b's global route, stopped after 19 passes (about 4 h 47 min on eight threads)
     - 
     - 
     - 
     - 
     - 93 router markers after pass 19
     - 77,863
     - r16_tree_outline.rst
   * - t1, t2
     - 59da75e (tree script)
     - tree only on r15's placed database: LVT gates and a port buffer (t1), and leaf gates at their registers (t2)
     - 
     - 
     - 
     - 
     - 
     - 
     - r16_tree_outline.rst
   * - r16
     - f6483a2 (RTL), 9102da0, tree script of 53ee15a
     - global route and its repair (fixed outline, mirrored queue columns, shorter tree, two RTL changes), from an
       empty build folder; the first tree stage stopped on overlapping root gates
     - 0.0 (placed, 100 ps margin), 0.0 (tree and hold repair), -25.8 (global route), -18.6 (repaired)
     - 0 (placed), 0 (tree), -0.23 (global route), -0.19 (repaired)
     - 0.0 (tree and global route, repaired, FF and SS)
     - 0
     - 
     - 76,134
     - r16_tree_outline.rst
   * - r16 route
     - 9102da0, route stage of ef2c6a8
     - detailed route of r16's global route, stopped at 80% of pass 0 (39 min), following r15b's markers
     - 
     - 
     - 
     - 
     - 19,833 at 80% of pass 0
     - 76,134
     - r16g_route_layers.rst
   * - r16g
     - f6483a2 (RTL), ef2c6a8 and c31e342
     - global route with per-layer adjustments on r16's tree database, detailed route clean after 17 passes
       (3 h 32 min), ECO (sizing and hold) not finished in its detailed route
     - -18.1 (global route, repaired), -65.2 (routed, sign-off extraction)
     - -0.35 (repaired), -0.69 (routed)
     - -1.4 (routed, FF; -9.1 at SS)
     - 0
     - 0
     - 76,533
     - r16g_route_layers.rst
   * - r17
     - f6483a2 (RTL), 97cc32a
     - global route, from an empty build folder
     - 0.0 (placed, tree), -27.2 (repaired global route)
     - -0.55
     - 0.0
     - 0
     - 
     - 76,176
     - r17_full_flow.rst
   * - r18
     - 3538aa9
     - detailed route, from an empty build folder (one-hot FIFO head, logger ready select, west edge strip); 53
       markers after pass 6, still running at landing
     - -10.1 (global route, repaired)
     - -0.01
     - 0.0
     - 0
     - 53 (router, pass 6)
     - 75,874
     - r18_routed.rst
   * - r18, second route
     - d373dfe
     - detailed route of five passes from r18's global route, 55 markers; ECO (615 nets routed again, 76,723 held)
       at 9 markers in its router's pass 16, stopped; again with 290 neighbour nets, 74 markers at pass 6, stopped
     - -38.0 (routed, extracted), met in the ECO's timing
     - -0.34
     - 0.0
     - 
     - 55 (route), 9 (ECO, pass 16)
     - 75,879 (routed)
     - r18_routed.rst
   * - r19
     - a89979a
     - global route (row-end M5 pair, M5 over the violation log)
     - -10.0 (global route, repaired)
     - -0.02
     - 0.0
     - 0
     - 
     - 75,665
     - r19_power_grid.rst
   * - r19 placement trial
     - 360146f
     - global route (stopped), global placement without its timing-driven mode
     - -5.8 (placed)
     - -0.03
     - 
     - not reached
     - 
     - 78,420 (tree)
     - r19_placement_trial.rst
   * - r19 routed
     - 3442a5b
     - detailed route, then the ECO's router (crashed writing its pin access, no database)
     - -60.9 (routed), -9.3 in the ECO's timing
     - -11.28
     - -1.6
     - 0
     - 42 (route), 20 (ECO router)
     - 75,670
     - r19_routed.rst
   * - r20 trial
     - 560efd4
     - global route (5.4 um channels between the queue regfiles)
     - -3.7 (global route, repaired)
     - -0.01
     - 0.0
     - 0
     - 
     - 75,912
     - r20_stack_channel.rst
   * - r19 ECO, split router session
     - 7b867ff
     - ECO (one round, 2,300 nets routed again), then a scratch finish
     - -73.2 (ECO's extraction)
     - -34.55
     - 
     - 
     - 28 (ECO router)
     - 
     - r19_eco.rst
   * - r19r1
     - 543dba2
     - ECO round 1 (988 nets routed again), finish, GDS, ``signoff run``; round 2 stopped on unrouted nets
     - -48.4 (``signoff``)
     - -15.95 (ECO's extraction)
     - 7.5
     - 
     - 62 (ECO router)
     - 76,117
     - r19_eco.rst
   * - r19 ECO round 2
     - fe86559
     - ECO round 2 (213 nets routed again), from r19r1's round 1
     - -63.0 (ECO's extraction)
     - -7.93
     - 0.0
     - 
     - 3 (ECO router)
     - 76,157
     - r19_eco.rst
   * - r19route, routing check
     - 7c846b7
     - finish straight from r19's ``5_route.odb``, ``signoff run --only routing`` (``-j 6``)
     - 
     - 
     - 
     - 
     - about 45 (sign-off's routing check), mostly at the completion queue's odd regfile
     - 
     - r21_eco.rst
   * - r21
     - de48f72
     - ECO from r19's route: 848 threshold swaps, 171 skew buffers, 485 hold buffers, 1,387 nets; routing pass 1 and its check, then stopped
     - -29.2 (ECO's SPEF timing before skew buffers)
     - -1.20
     - 
     - 
     - 26 (ECO router), 4,277 (rule check of its database)
     - 
     - r21_eco.rst
   * - r22
     - 262e6be
     - ECO from r19's route with early launch: 481 threshold swaps, 16 skew buffers, 440 hold buffers, 997 nets; routing pass 1 with near nets as routed nets, not finished when recorded
     - -7.4 (ECO's SPEF timing before skew buffers), met in its own timing after them
     - -0.05
     - 
     - 
     - 13,934 after the router's iteration 0
     - 
     - r21_eco.rst
   * - r23
     - b7f03ad
     - RTL repairs from synthesis to global route, stopped in its repair
     - -134.4 (tree: the tap port's wake term at the far end of a chain of busy terms)
     - -13.43
     - 
     - 0
     - 
     - 81,298
     - r24_rtl_repairs.rst
   * - r24
     - 635e53e
     - RTL repairs from synthesis to GDS without the ECO (``FINISH_FROM=5_route``), whole ``signoff run``: SIGNOFF FAIL
     - -63.9
     - -15.91
     - -2.4 (shift and capture at FF; func met)
     - 0
     - 7 (router and sign-off's routing check)
     - 80,104
     - r24_rtl_repairs.rst
   * - r24 ECO
     - 0a37c80
     - ECO from r24's route: 1 early launch, 183 threshold swaps, 3 hold buffers, 1 slew buffer, 16 nets; routing pass stopped in its iteration 2
     - 0.0 (ECO's timing against the route's SPEF)
     - 0.00
     - 
     - 
     - 7,313 and 3,559 after the router's iterations 0 and 1
     - 
     - r24_rtl_repairs.rst
   * - r24 ECO b
     - 686dfed
     - ECO from r24's route with the ring inputs' test-mode hold timed (74 hold buffers, 158 nets) and every wire kept in the routing pass; stopped on DRT-1231 in the router's iteration 2
     - 0.0 (ECO's timing against the route's SPEF)
     - 0.00
     - 
     - 
     - 4,666 and 553 after the router's iterations 0 and 1
     - 
     - r24_rtl_repairs.rst
   * - r24 ECO c
     - 2206475
     - ECO from r24's route, every net routed again from the ECO's global route, then 113 threshold swaps against the ECO's extraction and one SLVT driver for slew; whole ``signoff run``: SIGNOFF OPEN, clocks open on one pin's slew at TT (81.6 ps against 60)
     - 0.0 (swap stage against the ECO's SPEF; -36.4 before it)
     - 0.00
     - 
     - 
     - 0 (router)
     - 80,179
     - r24_rtl_repairs.rst
   * - r25
     - 54e5324 (branch ``outline``)
     - core sized at 52% for r24's netlist (211.68 x 132.57 um, die 213.30 x 134.19 um), synthesis to route, and the ECO's first session (28 threshold swaps, 50 ring hold buffers)
     - -41.2
     - -0.48
     - 0.0
     - 0
     - 10 (router)
     - 80,041
     - r25_outline.rst (branch ``outline``)
