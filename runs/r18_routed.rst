r18: the one-hot FIFO head, the logger's ready select and the west edge strip, routed
=====================================================================================

r18 ran from an empty build folder with the flow and RTL of 3538aa9 (RTL of f572f66): synthesis to the tree at 6
threads beside other runs, global route and detailed route at 8 threads. Stage times: synthesis and floorplan 4 min,
global placement 29 min, placement 5 min, tree 33 min, global route 37 min, detailed route (see below).

Tree and global route
---------------------

The tree reached the specification's aim without a change to its scripts, since r16's outline and tree settings carry
over. From the project's clock report after the tree (placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Mean insertion, core registers
     - 392.1 ps
     - 240.8 ps
   * - Spread of the five group means
     - 6.5 ps
     - 6.9 ps
   * - Skew over the core registers
     - 53.8 ps
     - 41.9 ps
   * - Largest clock slew at a register or macro
     - 56.4 ps
     - 52.3 ps

The groups part at the trunk's first buffer (88.3 ps at SS) and each has 301 to 308 ps of unshared branch. Hold repair
after the tree found 3,924 endpoints and inserted 7,333 buffers (r16: 7,730).

Global route with the per-layer adjustments ended without overflow (M2 at 64.4% of its capacity, M3 52.1%, M4 47.9%).
Setup at SS read -9.8 ps, TNS -26.2 ps, before repair and -10.1 ps, TNS -13.6 ps after it, with hold met at both
corners (r16g: -18.1 ps, TNS -0.35 ns repaired). Repair inserted 220 buffers on 110 nets for slew and 342 hold
buffers. The RTL changes for r16g's two worst groups of paths (``violation_ready`` to ``violation_data`` and the FIFO
head to the log's write data) removed them from the failing set, and the repaired global route was within 2% of the
period, so detailed routing was started.

Detailed route
--------------

.. list-table:: Markers after each pass, 8 threads
   :header-rows: 1

   * - Pass
     - r16g
     - r18
     - r16g time
     - r18 time
   * - 0
     - 31,625
     - 30,446
     - 51 min
     - 50 min
   * - 1
     - 5,115
     - 4,125
     - 67 min
     - 69 min
   * - 2
     - 4,168
     - 3,138
     - 42 min
     - 42 min
   * - 3
     - 574
     - 155
     - 20 min
     - 22 min
   * - 4
     - 362
     - 69
     - 4 min
     - 4 min
   * - 5
     - 
     - 55
     - 
     - 18 min
   * - 6
     - 
     - 53
     - 
     - 21 min

The west edge strip removed the markers beside the tap pins: after pass 4 none of r18's 69 markers lie west of
x = 70 um, where r16g had 313 of 362 in x = 0 to 10 um. r18's last markers are over the completion queue's column
(x = 70 to 90 um, y = 60 to 110 um): shorts and spacing on M6 and M4 between nets crossing the queue's odd regfile
and the regfile's own shapes. From pass 5 the router works in its guide-tile mode, which ran on one core (18 min of
CPU for 18 min), so the last markers cost far more per marker than the first passes. Pass 7 was running when the work
was landed, and the run's routed database was not saved, since the route stage writes it only at the router's end.

The markers' layers point at the queue macros' own grid. Over each regfile the grid adds M5 straps at a 1.08 um pitch
and M7 straps at 2.7 um, so a net that crosses a queue column has few places to drop from M6, and 21 of the 69
markers after pass 4 are M6 shorts between signal nets, with V5 cut spacing and M5 end-of-line markers beside them.
This was read from the grid settings and the marker report, not tried. The completion column is the one nearest the
window band, so the most nets cross it.

ECO detailed route at its cause
-------------------------------

r16g's ECO spent 34 minutes and 33 GB on 70% of its first detailed-route pass for 499 changed nets. The router
treats an ECO as incremental when nets keep their wires, but its first three passes still cover the whole die with
every net loaded, and each worker builds its grid and checks every wire in its box, so a pass costs about as much as
the route stage's own first pass. With 510 nets' wires removed from r16g's routed database and every other net held as
a special net, the router's first pass reached 10% of its workers in 1 min 29 s on 4 threads, against 2 min 34 s on 8
threads in the route stage's own first pass.

The ECO stage (7ef7a07) now hands the router only the changed nets. Every routed net that the ECO left alone is turned
into a special net for the router, its wire shapes copied into special wires and its own wire detached, its guides
cleared, and after the router it gets its own wire back. Holding and releasing every net of r16g's routed database
leaves its DEF byte for byte the same. A cell that took another master now counts as changed too, since its pin shapes
differ; before, only moved cells and changed pin lists did, so r16g's 42 resized cells kept their old wires.

The held first pass still needed about 10 GB at 10% of the die, so it could not run beside r18's detailed route on
this machine (48 GB) and was stopped by its memory limit twice. The ECO on r18's routed database will be its first full
run.

Route stage's corner report
---------------------------

The route stage's report after extraction (setup met, hold -59.1 ps at SS and -35.5 ps at FF on r16g) is read without
wire parasitics. After ``extract_parasitics`` with the one extraction corner, ``report_parasitic_annotation`` gives
77,833 unannotated drivers, which is every net. After ``read_spef`` of the stage's own SPEF into the slow and fast
corners the same OpenROAD run reads setup -65.2 ps, TNS -0.97 ns and hold met, the figures of the ECO and of sign-off.
The route stage now reads its SPEF back before its report (2cef69a, committed while r18 was in its detailed route
and not yet run).

The project's own checks on r16g's routed netlist
-------------------------------------------------

The final-database scripts ran on the finish of r16g's routed database without its ECO (``build/r16r``), 2 threads
each beside r18's detailed route, to time them and to read the routed netlist before r18's:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Time
   * - Scan shift
     - 16 chains flushed, no mismatch
     - 6 min
   * - Shift IR
     - group 0 heaviest (14.8 mW in its 2.5 ns window): 1.37% VDD, 1.51% VSS, limit 3%
     - 46 min (the traced netlist compile took 26)
   * - Idle ratio
     - 11.93% (3.33 of 27.86 mW at TT, standard cells), limit 15%
     - 37 min
   * - Functional IR
     - 71.2 mW analysed (1.25 times 57.0 mW, macros 32.0 mW at one access a cycle at least): 3.53% VDD, 2.79% VSS,
       limit 3%, over
     - 10 min
   * - Memory test
     - good macros 00000006 in three tests; a stuck read bit in the non-posted queue's odd regfile reads 00000802,
       that regfile alone
     - 1 min

The functional drop is worst at the row ends beside the east edge of the middle (non-posted) queue column (x = 57.5
um, y = 96 um, 24.7 mV), where the rails are fed from one side only (``runs/r19_power_grid.rst``). Fed
along every M9 strap instead of from the bumps the worst is 15.2 mV, so about 60% of the drop is in the grid below M9
around the queue macros, whose column takes 20 mW in 7,271 um2. The grid there is unchanged since r11. Sign-off's own
IR check read 1.16% and 1.33% on r11 at 73.4 mW, with its own sources and no 1.25 factor.

Second detailed route, five passes
----------------------------------

The route stage was run again from r18's saved global route with the flow of d373dfe: the router stops after five
passes (``-droute_end_iter 5``), its SPEF is read back into both corners before the report, and the ECO stage reroutes
every signal net named in the route's last marker report. At a fixed thread count the router repeats itself, and passes
0 to 4 gave the same 30,446, 4,125, 3,138, 155 and 69 markers as the first route. The router then ran one more pass
of its own in guide-tile mode (``Start 5th guides tiles iteration``, 18 min on one core), which the end iteration does
not stop, and ended with 55 markers after 3 h 18 min (peak 33.2 GB).

.. code-block:: text

   Detailed route markers: 55
   setup_slow_wns_ps -38.0
   setup_slow_tns_ps -339.6
   hold_slow_wns_ps 0.0
   hold_fast_wns_ps 0.0

With the wires read (the SPEF back in both corners) the routed database reads -38.0 ps and TNS -0.34 ns at SS, against
-10.1 ps at global route, worst at a clock gate's enable (``_118469_/ENA``), the interrupt counter's increment and
the retire unit's key compare, and hold met at both corners before the ECO.

ECO on the routed database
--------------------------

The ECO (``make eco``, 8 threads) is the held-net stage's first full run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slew and capacitance
     - 7 slew violations, 4 buffers on 7 nets
   * - Setup (sizing, threshold and pin swaps)
     - 40 endpoints, 21 cells resized (16 threshold swaps), one pin swap; -38.0 ps to met in the ECO's own timing
   * - Hold
     - 254 endpoints under the margin, 257 buffers; none left over
   * - Nets routed again
     - 615, of which 45 named by the route's markers; 76,723 held
   * - Router, pass 0
     - 11 min 10 s, 1,072 markers, 27.7 GB peak (the route stage's pass 0: 50 min)
   * - Router, passes 1 to 3
     - 145, 114, 33 markers (11.5 min, 1 min, 1 min)
   * - Router, tile passes 4 to 16
     - 30, 25, 25, 13, 12, 12, 12, 10, ..., 9 markers, 1 to 2 min each on one or two cores

Holding the untouched nets made the ECO's first pass 4.5 times faster than the route stage's, but not lighter: the
held nets' shapes fill the router's memory as wires do. The last markers again sit where the route's were, and the
router's tile passes took them down by about one a pass, 9 markers at pass 16 after 45 minutes of routing.

Since a held net cannot move out of the way, the ECO was then run again (d00dc6a) with every net whose global route
guide lies within 1 um of a route marker routed again as well, 290 nets beside the 45 named ones (899 in all). It
made the router's work larger where the space is short, and worse in every pass:

.. list-table:: ECO router markers by pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Named nets (615 routed again)
     - 1,072
     - 145
     - 114
     - 33
     - 30
     - 25
     - 25
   * - With neighbours (899)
     - 3,241
     - 589
     - 570
     - 150
     - 116
     - 103
     - 74

Both runs were stopped to land the work (the first at pass 16, the second at pass 7), and the neighbourhoods were
taken out of the stage again (c371c74). r18 has no ECO database, fill or GDS.

Where the crossing demand is
----------------------------

The global route's guides in r18's database give the M6 demand over the completion queue's column. Counted at its
middle (x = 76.7 um) in 2 um bands of y, 13 to 36 net guides (26 on average) cross each band from the column's foot
(y = 64.75 um) to the core's north edge, against 31 M6 tracks in 2 um at the 64 nm pitch, less the grid's M6 straps.
The column is nearly full along its whole height, not only where the markers are. Over a queue stack M6 is the only horizontal signal layer, and every net
between the two western columns' pins and the window band crosses the completion column. The markers gather at the
column's two edges (x = 72.5 and 80.8 um), where crossing nets drop from M6 past the dense M5 of the regfile grid, and
at the odd regfile's pins. A floorplan that gives the crossing nets a horizontal channel through the stacks (a gap
between the even and odd regfiles of each column, where M2 and M4 are free) would take most of that demand off M6.
This was read from the guides, not tried.

Not run
-------

Fill, GDS, views and sign-off on r18 wait for an ECO database. The clock report on the final database, the
four-state reset and the whole ``signoff run`` were not run in this record.
