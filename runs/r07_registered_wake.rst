r07: registered gate enable, funnel strip, clock tree
=====================================================

Commit 4495141, twelve threads throughout (``make floorplan place cts route finish THREADS=12``). Two changes since
r05, each taken from a report:

* RTL: the enable of the group root gates is now one register on ``clk_aon`` beside the gates (r06 missed setup by
  520 ps at the gates' enables, whose wake term started at leaf registers 590 ps into the tree). The terms that can
  rise while the gates are closed enter a cycle early (see the specification's wake conditions). Bench, coverage and
  mutants pass on this RTL (``signoff run --only lock,design,bench,mutants,coverage``: 28 of 30 mutants, 16 of 20 in
  control; the bench's idle interval is now the specified 10,000 cycles).
* Floorplan: r05's trial global route overflowed at 271 horizontal points along x = 65 to 80 um, the window band's
  west edge, where everything that crosses the queue stacks on M6 (the only horizontal signal layer over them) comes
  down. On r05's floorplan, trial placements gave 261 points with routability-driven placement and 200 with a
  half-density strip 12 um wide at that edge as well. Both went in.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r07
   * - Synthesized cells
     - 59,385
     - 60,262
   * - Core
     - 198.774 x 124.470 um
     - 199.476 x 124.740 um
   * - Utilization at the floorplan
     - 52.00%
     - 52.00%
   * - Trial global-route overflow at the floorplan
     - 300 (M4 133, M6 105, M2 58)
     - 2 (M2 1, M5 1)
   * - Cells after placement (taps excluded)
     - 60,620
     - 60,775
   * - Utilization after placement
     - 56.39%
     - 55.51%
   * - SLVT share
     - 2.0%
     - 1.7%
   * - WNS / TNS at SS after placement (ideal clock)
     - -31.4 ps / -6.2 ns
     - -49.1 ps / -28.9 ns

The worst placed path runs from a head record of the non-posted queue through the retire unit's age compare to a
read-ahead slot of the posted queue (24 levels). The sixteen chains hold 583 or 584 flops in group 0, 460 or 461 in
group 1, 851 in group 2 and 467 or 468 in group 3. On this database ``signoff run --early``, ``make check-placed``
and ``make check-floorplan`` pass, and ``make four-state-reset`` finds no unknown control output after reset on the
RTL or the synthesized netlist.

Clock tree (stopped)
--------------------

The tree was built: the five groups' mean clock arrivals at SS lie between 625.4 and 639.8 ps (aimed at 632.2 ps),
and the ten macros hang on their gates' register trees within 23 ps of their nearest leaf. With the registered enable
the root gates no longer limit setup: after the tree and port budgets, setup at SS was -143.5 ps at 1,514 endpoints
(``result_j_record``, then the posted queue's read-ahead slots), against -520.5 ps in r06.

Setup repair (``repair_timing -setup -repair_tns 100``) then ran for over three hours and reached only -122.7 ps
after 1,400 moves, so the run was stopped there. No clock-tree database was saved; hold repair, global and detailed
routing, GDS and the sign-off run were not reached. What it leaves to do:

* Shorten the path from the queue heads through the retire unit's age compare to the read-ahead slots (24 levels at
  placement), which both placement and the tree name as the worst; an RTL change with this report as its reason.
* Bound setup repair after the tree (a smaller ``-repair_tns`` share, or a time limit), so that the stage ends.
