r23 and r24: the repaired RTL from an empty build folder
========================================================

The RTL changed in four places since r19 (``doc/design_review.rst``, rows 21 to 24): the posted hash, the oldest
queued stamp, expiry of the pending-match table with its report queue, and the reset crossing of the ring bridge. Both
runs start from synthesis in an empty build folder, with ``make global-route`` at 8 threads and nothing else of size
running beside them.

No simulation fails before the bridge's reset repair for the defect itself, because it needs a reset edge within tens
of picoseconds of a clock edge. The bridge's crossing entries in ``signoff/orc.toml`` state what the RTL now does, and
the crossing check reads them only on a finished layout.

r23: two paths that the repairs lengthened
------------------------------------------

r23 ran the RTL of b7f03ad. Its first synthesis read -682.3 ps at the floorplan with ideal clocks (TNS -120.7 ns),
on ``egress_tap_header`` to ``egress_record``. The posted hash was written as a division loop, and synthesis built it
as a chain of 58 dependent steps. With each hash bit written as the XOR of the input bits of its constant column, and
the counters' second increment summed where the increments are registered (9ce7848), the floorplan was met.

r23 was then carried to global route:

.. code-block:: text

   stage 3_place   setup_wns_ps -89.1   setup_tns_ps -311.1
   stage 4_cts     setup_wns_ps -134.4  setup_tns_ps -13433.4
   gates_open$_DFF_P_/D  required 1296.44  actual 1430.82  slack -134.38 (VIOLATED)

The worst path ran from ``ingress_valid[1]``, which arrives 400 ps into the cycle, through ten AND4 gates of the units'
busy terms to ``gates_open``. ABC sees every input at time 0, so it put the late port term at the far end of the
chain. The tap inputs' busy bits now hold their registered valid bits only, and the port valid bits wake the gates
through a flop of their own beside the root gates, ORed after the register (635e53e). r23 was stopped during its
global route repair.

r24: the repaired RTL to global route
-------------------------------------

r24 ran the RTL of 635e53e with the flow of 635e53e, to global route at 8 threads, then ``make route`` at 14 threads,
then ``make finish FINISH_FROM=5_route`` (the route as it stands, without the ECO) and a whole ``signoff run -j 10
--record``, with ``make views``, ``make four-state-reset`` and ``make final-checks`` at 4 threads beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Cells
     - Utilization
     - Setup at SS
   * - Synthesis and floorplan
     - 2 min
     - 72,663
     - 54.18%
     - met with ideal clocks
   * - Global placement
     - 13 min
     -
     -
     -
   * - Detailed placement and repair
     - 3 min
     - 71,843
     - 57.81%
     - met
   * - Tree, hold repair and clock reports
     - 15 min
     - 79,888 (6,907 hold buffers)
     - 60.80%
     - -16.0 ps, one endpoint (``open_held``)
   * - Global route
     - 4 min, and 9 min of repair
     -
     -
     - -22.7 ps before repair, TNS -0.60 ns; -35.3 ps and -5.09 ns after it; overflow 0
   * - Detailed route and extraction, 14 threads
     - 52 min
     - 80,104
     - 60.86%
     - -63.9 ps, TNS -15.91 ns at 748 endpoints
   * - Fill and GDS
     - 1 min
     -
     -
     -

The synthesized netlist has 4,900 more cells than r19's (67,763): the report queue of the pending-match table (512
flops), the eight expiry compares and the posted hash's XOR trees. Utilization at the floorplan rose from 51.82% to
54.18%, within the floorplan check's 3 points of 52% on the same outline.

The global route used 875,394 um of wire (r19: 915,784 um), with no overflow and M2 at 64.5% of its capacity.

Detailed route
--------------

.. list-table:: Router markers and time of each pass, 14 threads
   :header-rows: 1

   * - Pass
     - Markers
     - Wall time
     - CPU time
   * - 0
     - 30,228
     - 12 min
     - 2 h 34 min
   * - 1
     - 4,327
     - 17 min
     - 3 h 42 min
   * - 2
     - 3,182
     - 12 min
     - 2 h 19 min
   * - 3
     - 55
     - 6 min
     - 1 h 10 min
   * - 4 and 5 (guide tiles)
     - 7
     - 1 min
     - 3 min

The route took 48.6 min with a peak of 35.8 GB, against r19's 3 h 14 min at 8 threads for about the same marker
counts. Its CPU time was 9 h 49 min, about 74 min at 8 threads. r19's route ran beside other runs and its CPU time
was not recorded, so how much of its time they took is not known. From synthesis to GDS r24 took 1 h 39 min, with
nothing else of size running.

The repair at global route made setup worse there (-22.7 to -35.3 ps, TNS -0.60 to -5.09 ns), as at r19 (-4.6 to
-10.0 ps). The reason was not read. The route then missed by -63.9 ps, on the staged keys into the retire unit's
registered head compares (``staged_next_key`` to ``key_equal``) and on the queue heads' records, which are the
paths that the ECO's early launch and threshold swaps took from -60.9 to -7.4 ps on r19 (``runs/r21_eco.rst``).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL orc (not signed off): 22 passed; failed: crossings, drc, lvs, slack, electrical, record;
   open: routing; not applicable: frozen, antenna, rebuilt, levels, faults

* crossings: one crossing had no entry, ``u_ring_bridge.served`` into the enable of the clock gate of the ring node's
  data register. Synthesis folds "keep the request's data when the answer is 01" into that gate's enable. The
  qualified entry of the bridge's held data now lists no destinations, and with it ``signoff run --only crossings``
  on r24's database passes: the gate's enable follows from the synchronized acknowledge.
* drc and lvs passed on every item but the pending rows of r19r1, which are removed. record failed the same way;
  this run wrote ``runs/signoff.csv``.
* slack: setup -63.9 ps in func at SS (748 endpoints, TNS -15.91 ns), and hold -2.4 ps at FF in shift and capture
  on six endpoints from ``ring_in_frame`` into the ring node, against ``test_clk_g3``. Every other mode and corner
  met, hold in func at FF included.
* electrical: one net, the output of ``_080901_``, is over its capacitance limit (25.6 fF against 23.04 fF) and its
  two pins over 320 ps of slew (333.6 ps).
* routing (open): 7 markers, the router's own 7. Six are M3 spacing or end-of-line keep-out between signal nets
  and VSS, one is M4 spacing between the completion queue's odd regfile and one of its head candidates.
* Passed, among others: bench, mutants, coverage, gatesim, equiv, rtl, structure, placement, grid, ir, power,
  parasitics, corners, macros, size.

The project's own checks on the final database:

.. code-block:: text

   FIGURE scan_chains_flushed 16
   FIGURE shift_ir_drop_pct 1.51
   FIGURE functional_ir_drop_pct 2.94
   FIGURE idle_ratio_pct 11.06
   FIGURE slvt_share_pct 3.56
   FIGURE floorplan_utilization_pct 54.18
   MISS utilization 54.18% is off the 52% target
   FIGURE unknown_outputs_rtl 0
   FIGURE unknown_outputs_synth 0

``make final-checks`` therefore fails, on the utilization alone. The memory test on the final netlist read
``BIST_STATUS`` 00000006 for each finished test with good macros, and 00000802 with the stuck bit, naming the
non-posted queue's odd regfile. The clock report at SS gives a mean insertion of 372.0 ps over the core's 9,974
register and macro clock pins, group means within 13.8 ps and 66.0 ps between the earliest and latest pin; 225.3 ps
at FF.

Not run on r24: the ECO, so no figure here is after timing repair on the routed database.

The ECO on r24's route
----------------------

The ECO's first session (``make build/r24/objects/5_eco_patched_1.def``, 6 threads, 13 min) ran with the flow of
0a37c80, whose threshold-swap passes skip the repair's last phase and whose hold margin is 6 ps:

.. code-block:: text

   Early launch u_checker.staged_next_key[18]$_DFF_P_: 468 failing paths start here, 761.8 ps setup room,
     41.5 ps hold room, moved 35.1 ps
   setup_slow_wns_ps -63.9   setup_slow_tns_ps -14143.2      (after early launch)
   [INFO RSZ-0051] Resized 183 instances: 0 up, 0 up match, 0 down, 183 VT
   setup_slow_wns_ps 0.0     setup_slow_tns_ps 0.0           (route's SPEF read again)
   Skew buffers: 0
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO nets named by the router's markers: 6
   ECO nets routed again: 16

One early launch and 183 threshold swaps took setup from -63.9 ps to met against the route's extraction, read again
after the pass. Hold at FF in func needed 3 buffers, and one buffer repairs the net over its capacitance and slew
limits. 16 nets are routed again, 6 of them for the route's markers. The flow's constraints declare the ring inputs false
to ``core_clk``, the clock that the ring flops take through the ring mux when ``test_mode`` is free, so no stage of
the flow times the hold of ``ring_in_frame`` against the test clock, and the ECO does not repair its miss in shift
and capture.

Its routing pass, at 14 threads, started with 30,095 nets near the changed ones as routed nets and 50,633 held. The
router counted 7,313 markers after iteration 0 and 3,559 after iteration 1, about 10 minutes each against the route's
7 markers, and iteration 2 reached 20% in 10 minutes. The pass could not end, be checked, finished and signed off in
the time left, so it was stopped and saved nothing. The first session's DEF and guides are kept in r24's build
folder, so ``make build/r24/5_eco.odb FLOW_BUILD=build/r24`` takes up again at the routing pass while the ECO's
files are unchanged. For 16 changed nets the router again works over the whole die, and the thousands of markers in
its first iterations fall on nets that were clean after the route.

The ECO on r24's route, with every wire kept
--------------------------------------------

The next attempt (686dfed, 8 threads) changed two things. The routing pass loaded every net with its wires as a
routed net of the router's own, and held none as special nets. The ECO also timed the ring inputs' hold against
``core_clk``'s mean arrival (``blocks/orc/eco.tcl``, section RING INPUTS IN SCAN TEST), which the flow's constraints
leave false. The first session, 12 minutes:

.. code-block:: text

   setup_slow_wns_ps 0.0     (after one early launch and the threshold swaps, route's SPEF read again)
   hold_slow_wns_ps -18.3    hold_slow_tns_ps -259.7   (ring inputs timed against core_clk)
   hold_fast_wns_ps -9.5     hold_fast_tns_ps -134.7
   [INFO RSZ-0046] Found 58 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 74 hold buffers.
   Hold buffers at left-over endpoints: 0
   ECO nets named by the router's markers: 6
   ECO nets routed again: 158

The path that sign-off found 2.4 ps short, ``ring_in_frame[11]`` into ``u_ring_node.forward_frame[11]`` at FF,
read -9.5 ps here, because ``core_clk``'s mean arrival lies about 7 ps before group 3's. The 74 buffers are the
hold repair's, at the 6 ps margin, on the ring input paths.

The routing pass did not route only the changed nets. Its track assignment covered all 1.3 million guides, as
the route stage's does:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4666.     (iteration 0, 20 min 44 s)
   [INFO DRT-0199]   Number of violations = 553.      (iteration 1, 20 min 32 s)
   [ERROR DRT-1231] Pin egress_tap_header\[188\]$_DFF_P_/D does not have access point

The error came 4 minutes into iteration 2 and ended the stage. The flop, its net from ``hold15167`` and its
neighbours are where the route left them, and the route stage met no such error from the same placement. One
reading, not confirmed: the router kept the wires that it read through its first iterations, and needed the pin's
access point only when it ripped that net up near a marker. Why the pin has no access point in the ECO's session
was not read.

The routing pass now destroys every signal wire and routes from the ECO's global route, as the route stage does,
with ten iterations, and saves the stage itself (ea7e6d6). The rule check of the saved database in strips and the
second routing pass are gone, since they served nets held as special nets. A threshold-swap stage on the ECO's
own extraction (``make eco-swap``, a7fcacf) follows it, for the slack that a new route moves, and the finish stage
starts there by default.

The ECO on r24's route, routed again from its global route
----------------------------------------------------------

The third attempt ran the flow of ea7e6d6: the first session as in the second attempt (13 minutes, 8 threads, the
same edits: one early launch, the threshold swaps, 74 hold buffers on the ring inputs, one slew buffer, 158 nets with
new pins or places), then the routing pass at 14 threads, with every signal wire destroyed (80,657 nets) and routed
from the ECO's global route.

.. list-table:: Router markers and time of each pass, 14 threads
   :header-rows: 1

   * - Pass
     - Markers
     - Wall time
     - CPU time
   * - 0
     - 29,625
     - 13 min
     - 2 h 44 min
   * - 1
     - 4,178
     - 18 min
     - 3 h 43 min
   * - 2
     - 3,034
     - 13 min
     - 2 h 40 min
   * - 3
     - 84
     - 7 min
     - 1 h 20 min
   * - 4 and 5 (guide tiles)
     - 3
     - 2 min
     - 4 min
   * - 6
     - 0
     - 1 min
     - 10 min

The pass took 53.7 min (10 h 40 min of CPU, peak 34.8 GB) and ended with no marker. Its sixth pass, which the
route stage does not run, cleared the last three. No DRT-1231 came up.

The new wires moved setup: the ECO's own extraction read -36.4 ps and TNS -2.24 ns at 250 endpoints, worst at
``u_checker.u_retire.key_equal[1]``, where the edits had met against the route's extraction. The swap stage
(``make eco-swap``) first crashed on its first swap in the global router's callback (``GlobalRouter::addDirtyNet``
from ``dbInst::swapMaster``), because no global route had been set up in its session, as on r11's database in the
ECO's first session. With ``global_route`` run first (a2462b5), 113 threshold swaps met setup against the
ECO's extraction, read again after the pass (below). That database was finished, and sign-off's LVS found 418 of
81,481 nets open, each an M1 pin of a swapped cell that no longer reached the rest of its net: in that session
every net on a swapped cell had lost its wire (``net11418``: 658 um of wire in ``5_eco.odb``, none in
``5_eco_swap.odb``). A plain session with the database alone and ``dbInst::swapMaster`` kept the wires. The swap
stage now chooses the swaps in the timing session, writes them to a list, and makes them in a session of its own,
which stops if any net's wire changed (1d07610). The first swap stage's sign-off was stopped after LVS.

The new stage made the 113 swaps with every wire kept. Its wire check was run once on a bad input, a copy of the
script that destroys ``net11418``'s wire after the swaps, and stopped with "A net's wire changed with the swaps."
A copy that set the global router up before the swaps, as the timing session does, kept every wire too, so the
loss in the timing session comes from the resizer's own swap, not from the router's callback alone; its cause was
not read.

.. code-block:: text

   setup_slow_wns_ps -36.4   setup_slow_tns_ps -2243.3      (5_eco.spef)
   [INFO RSZ-0051] Resized 113 instances: 0 up, 0 up match, 0 down, 113 VT
   setup_slow_wns_ps 0.0     setup_slow_tns_ps 0.0          (5_eco.spef read again)
   Threshold swaps: 113
   cells 80179   slvt_share_pct 3.9   utilization_pct 60.88

With the stage's slew swap (2206475: 114 swaps, one of them the SLVT driver of the net over the slew limit), the
finish and a whole ``signoff run --record`` at ``-j 12`` (42.5 min) gave:

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed, 2183 s
   OPEN  clocks       slew/func/TT: 81.559 ps (at most 60), u_checker.staged_next_key[18]$_DFF_P_/CLK;
                      1 of 10134 pins over (the same in shift and capture)
   SIGNOFF OPEN orc (not signed off): 27 passed; open: clocks

Setup slack is 0.4 ps and hold slack 2.1 ps in sign-off's figures, written to ``runs/signoff.csv``. The one open
item is the register that the ECO's early launch moved: its clock pin now hangs on the input net of its former leaf
buffer, driven by a BUFx12f with 14 leaf buffers on 598 um of wire, and sees 81.6 ps of slew at TT against the
specification's 60 ps. The early launch checks the register's setup and hold room, not the clock slew limit. The
run before the slew swap (1d07610, 113 swaps) had found the same pin, and the pending row was written from
it. ``make views`` for this database wrote the functional IR report (2.94% VDD, 2.60% VSS at 1.25 times 57.00 mW);
``make final-checks`` had not ended when these records were written, so its other figures are r24 route's.
