r19: ECO in two rounds, finish and sign-off
===========================================

r19's routed database (``runs/r19_routed.rst``, 42 markers, -60.9 ps setup at SS with the route stage's SPEF) was
carried through the ECO with the split router session of 7b867ff, then with the ECO of 543dba2 in two rounds, fill,
GDS and a whole ``signoff run``. Every flow stage ran at 8 threads.

First ECO with the split router session
---------------------------------------

The ECO of 7b867ff made the same edits as the ECO that had crashed: 4 slew buffers, 492 cells resized (478 threshold
swaps, 14 larger) and 26 pin swaps for -9.3 ps in its own timing, and 437 hold buffers. It routed 2,300 nets again
against 75,009 held ones in a session read from DEF. The router no longer crashed. It took 76 min with a peak of
37.1 GB, and left 28 markers (23 shorts, 3 end-of-line keep-outs and 2 spacing markers, about half of them at the
completion queue's odd regfile):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5449.      (pass 0)
   [INFO DRT-0199]   Number of violations = 28.        (pass 10)
   ECO detailed route markers: 28

Its own extraction then read -73.2 ps, TNS -34.6 ns at SS, worse than before the ECO. The worst path, from the
appended record (``append_record[82]``) to a queue head of the non-posted queue (``head_record[96]``), had the same
cells as before, but its first net now carried 8.6 fF where the route had left 4.4 fF. Every net of a resized cell
had lost its wires, the threshold swaps included, and the new wires were longer than the route's.

A finish stage and a sign-off run were tried on this database outside the flow. Sign-off's grid check failed:

.. code-block:: text

   fail pins: 792552 supply pins are on no net of their kind (global_connect ties cells that were added late)

A database read from DEF has no global connection rules, so the finish stage's ``global_connect`` tied nothing
(ODB-0378 in its log). The sign-off run was stopped, partly because it ran in a memory cgroup of 16 GB where three of
its processes were killed, so none of its other results are used.

Changes (543dba2)
-----------------

* A swap between threshold flavours of one cell (``_R``, ``_L``, ``_SL``) leaves the cell locked in detailed
  placement and its nets' wires in place. The flavours share their layout, so no pin moves.
* A register that sizing leaves short of setup gets one BUFx2 (LVT) ahead of its clock pin, where its own paths out
  and hold at its data input have 40 ps to spare. On the route stage's timing one such buffer added 17.5 ps to the
  capture clock and took the worst path from -38.3 to -23.1 ps.
* The router session sets the VDD and VSS global connection rules again after reading the DEF.
* The ECO runs in two rounds. The second starts from the first's database with its own extraction
  (``flow/stages/extract.tcl``) and routes its own changes and the first round's markers.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Round 1 (from 5_route)
     - Round 2 (from 5_eco_1)
   * - Setup at the start (own extraction)
     - -60.9 ps, 735 endpoints, TNS -11.3 ns
     - -48.4 ps, 861 endpoints, TNS -16.0 ns
   * - Slew and capacitance
     - 7 nets, 4 buffers
     - 8 nets, 3 buffers
   * - Setup, sizing and swaps (100 moves)
     - 492 resized (478 threshold swaps), 26 pin swaps, -9.3 ps left at 5 endpoints
     - 23 resized (17 threshold swaps), 26 pin swaps, met
   * - Skew buffers
     - 5, setup met
     - none needed
   * - Hold (15 ps margin, both corners)
     - 404 endpoints, 438 buffers
     - 37 endpoints, 37 buffers
   * - Nets routed again (of them named by markers)
     - 988 (32)
     - 213 (69)
   * - Router
     - 5,494 markers after pass 0, 62 after pass 10, 50 min, peak 28.4 GB
     - 905 markers after pass 0, 3 after pass 10, 24 min, peak 20.8 GB, then stopped on unrouted nets
   * - Setup after routing (own extraction)
     - -48.4 ps, 861 endpoints, TNS -16.0 ns
     - none (no database); -63.0 ps, TNS -7.9 ns when run again with fe86559

With the threshold swaps kept on their wires, round 1 routed 988 nets instead of 2,300 and its extraction read -48.4
ps instead of -73.2. The worst path is the same appended record into the non-posted queue's heads, and most of its
loss is now at the last cell, an AO221x1 behind a BUFx6f that drives 28 loads (73.3 ps for the cell and its wire).

Each round's own timing is optimistic. Both rounds warned ``EST-0027 no estimated parasitics. Using wire load
models`` as repair began. The ECO reads the route's SPEF but never calls ``estimate_parasitics``, so a net whose
driver or loads the resizer changes loses its parasitics and is timed without wires until the next extraction. Round
1 read setup met in its own timing and -48.4 ps after its routing, and round 2 took the same -48.4 ps to met with 23
resized cells, which is only possible if the wires of the changed nets were no longer counted. This cause is inferred
from the warning and the figures; no run has tested a fix (for example ``estimate_parasitics -global_routing`` ahead
of ``read_spef``, so that a changed net gets its global route's estimate).

Unrouted nets in round 2
------------------------

Round 2's router stopped at the stage's own check, ``The ECO left nets unrouted.``, so it saved no database. Its
patched DEF held 189 nets with several pins and neither wires nor guides, such as ``_003802_``, a register output
with seven loads, which the first round's database still had routed. ``global_route`` leaves every net that has
wires alone: run on the first round's database it made no guide at all, and with every guide cleared first it wrote
none either. The ECO's full global route at its start had therefore never routed anything. The guides that the route
stage had left in its database served round 1, and the incremental route made guides only for nets whose pins
changed. In round 2, nets that lost their wires for a marker or a moved cell had no guide, because the router
session clears the guides of the nets that it holds.

The ECO now runs a full ``global_route`` after the incremental one, which routes exactly the nets left without wires,
and stops before the router if a net still has neither wires nor guides (fe86559). In a scratch session on the first
round's database, three nets stripped of wires and guides were still unguided after the incremental route and had
guides after the full one. Round 1 as recorded above ran before this change, so its marker nets were routed on the
route stage's old guides.

Finish and sign-off on round 1's database (r19r1)
-------------------------------------------------

Round 1's database was copied into a build folder of its own (r19r1) as ``5_eco.odb`` and carried through the
finish stage, ``signoff run`` at ``-j 8`` and the project's own scripts on the final database. Sign-off's grid check
passed, so the supply rules in the router session work. Its slack agrees with the ECO's extraction to 0.1 ps:

.. code-block:: text

   Endpoint: u_checker.g_queue[1].u_queue.head_record[77]$_DFF_P_
                                          -0.0484   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Check
     - r19r1
   * - Setup, func at SS
     - -48.4 ps, the non-posted queue's heads; met at TT and FF and in shift and capture
   * - Hold
     - met in every mode and corner, worst +7.5 ps in func at FF
   * - Slew at SS
     - 10 pins over 320 ps, worst 343 ps
   * - Sign-off's routing check
     - 5,385 markers over its tiles (2,698 corner spacing, 1,938 end-of-line keep-out, 414 end-of-line spacing, 195
       metal spacing, 112 shorts), mostly on M2 and M3 between ordinary nets all over the die
   * - Sign-off's DRC deck
     - 86,596 violations, 74,255 of them the via-width rules V7.M8.AUX.2, V5.M6.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2 and
       V2.M3.AUX.2 ("V7 must exactly be the same width as M8 along the direction perpendicular to the M8 length")
   * - Functional IR, 1.25 times 57.05 mW
     - 2.83% VDD (the violation log's low SRAM), 2.23% VSS, within 3%
   * - Shift IR, group 0 at 12.5 mW
     - 0.99% VDD, 1.10% VSS
   * - Idle ratio
     - 11.11%
   * - Clock tree at SS (FF)
     - mean 387.9 ps (235.8), group means within 13.7 ps (14.5), 60.5 ps over the core registers (47.3)
   * - Scan shift, memory test, four-state reset
     - 16 chains flushed without mismatch; memory test passes and names the stuck regfile; no unknown output

The router's own count after round 1 was 62 markers. Sign-off's routing check finds two orders of magnitude more, on
nets that neither round touched, and its DRC deck finds via-width violations of the kind that the power grid's via
arrays and the router's vias would both make. No routed database of r19's grid had been through sign-off before, and
the DRC check on a finish made straight from ``5_route.odb`` passed (see below), so the ECO's first round made
r19r1's DRC violations. The routing check was not run on that database.

The project's functional IR run first failed with "Verilator cannot build netlist_runs", because the memory test and
the workload simulation built the same netlist model in one folder at the same time. It was run again after the
idle-ratio script had built the model and passed. ``make final-checks`` runs them one after the other, so only the
side-by-side script of this run was affected.

Round 2 again (fe86559)
-----------------------

Round 2 was run again from the same first-round database with the full global route in place, beside the sign-off
run. Its edits were those of the stopped try (3 slew buffers, 23 cells resized, 26 pin swaps, no skew buffer, 37
hold buffers), and the check for nets without wires or guides passed. The router took 213 nets (69 of them named by
markers) from 1,508 markers after pass 0 to 3 after pass 10 in 27 min (peak 21.7 GB), all three end-of-line
keep-outs on M2 at one spot (61.33, 118.95) um, and saved ``5_eco.odb``. Its own extraction then read:

.. code-block:: text

   setup_slow_wns_ps -63.0
   setup_slow_tns_ps -7928.2
   hold_slow_wns_ps 0.0
   hold_fast_wns_ps 0.0

Total negative slack halved against round 1 (-15.95 ns), but the worst path got 14.6 ps worse, again the appended
record into the non-posted queue's heads. Its last stage is now an AO221x1 that takes 88.9 ps behind a BUFx12f
driving 26.1 fF over the queue band. The round read this path as met before its router, so the same optimism of the
ECO's own timing holds in both rounds. Neither this database nor a finish from it has been through sign-off.

What is next, from this record:

* Time the ECO's changed nets with an estimate of their wires, not without any, and judge a round by its extraction.
* Find what in the ECO breaks the spacing rules. Sign-off's DRC check on a finish made straight from the route
  stage's database (``signoff run --only drc`` at ``-j 4``, the same 62 of 308 windows) passed 3 of 3 items, where
  r19r1's had 206 violations of four spacing rules, so the ECO's first round made them. Its routing check was not
  run on that database.
* The appended record's long fanout across the queue band, which every round of repair meets again, is a placement
  and buffering matter ahead of routing.
