r19: detailed route, and an ECO whose router crashed
====================================================

r19 (the power grid of e780fe9, from r18's netlist) was carried on from its saved global route
(``runs/r19_power_grid.rst``) with the flow of 3442a5b: detailed route and ECO at 8 threads. Fill, GDS and
``signoff run`` were to follow, but the ECO saved no database.

Detailed route
--------------

.. list-table:: Markers after each pass, 8 threads
   :header-rows: 1

   * - Pass
     - r18
     - r19
     - r19 time
   * - 0
     - 30,446
     - 30,758
     - 50 min
   * - 1
     - 4,125
     - 4,275
     - 55 min
   * - 2
     - 3,138
     - 2,890
     - 41 min
   * - 3
     - 155
     - 90
     - 19 min
   * - 4
     - 69
     - 43
     - 17 min
   * - 5 (the router's guide-tile pass)
     - 55
     - 42
     - 12 min

The route took 3 h 14 min with a peak of 33.1 GB. Its last markers are again at the completion queue's odd regfile,
on M6 and M4 at its pin edge (x = 80.6 to 81.2 um, y = 69 to 71 um), between the queue's head candidates, the
regfile's pins and nets crossing the column: 22 shorts, 10 end-of-line keep-outs, 6 spacing markers, 2 cut spacing
markers, one cut short and one end-of-line spacing marker.

.. code-block:: text

   Detailed route markers: 42
   setup_slow_wns_ps -60.9
   setup_slow_tns_ps -11282.6
   hold_fast_wns_ps -1.6
   hold_fast_tns_ps -1.9

With its wires read, the routed database misses setup by -60.9 ps at SS at 735 endpoints (TNS -11.3 ns), against
-10.0 ps and 0.02 ns at global route and r18's -38.0 ps at 40 endpoints after its second route. A count of the
failing endpoints by start and end register (a short script outside the repository, on the route stage's SPEF) puts
590 of them on the appended record into the queue heads (``append_record`` to ``g_queue``), and 69 more on the same
record into the result records. These are the nets that leave the west band and cross the queue columns, where
detailed routing has to leave the global route's M6 tracks over the completion column. The worst path,
``egress_record`` to ``e3_candidate``, has 36 ps of launch-to-capture skew and an AO21x1 driving 15.4 fF at a 199 ps
slew. Why r19's routes are so much slower than r18's at the same global route figures was not read further.

ECO
---

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slew and capacitance
     - 7 slew violations, 4 buffers on 7 nets
   * - Setup (sizing, threshold and pin swaps only, 5% of the failing endpoints per round, 100 moves)
     - 492 cells resized (478 threshold swaps, 14 larger), 26 pin swaps: -60.9 ps at 735 endpoints to -9.3 ps at 5
       endpoints, TNS -22.2 ps, in the ECO's own timing
   * - Hold
     - 403 endpoints, 437 buffers; none left for the buffers at single pins
   * - Nets routed again
     - 2,300 (32 of them named by the route's markers), 75,009 held
   * - Router, ten passes and its own guide-tile pass
     - 5,479, 906, 788, 139, 85, 80, 76, 76, 29, 26 and 20 markers in 53 min (peak 41.8 GB), then a crash

The ECO's repair worked: sizing and threshold swaps alone took the 735 endpoints to 5 in its own timing. Its router
did not. With 2,300 nets routed again, against r18's 615, the first pass left 5,479 markers (r18: 1,072), and the
stubborn-tile pass 8 grew to 41.8 GB on a 47 GB machine. After the last pass the router crashed while writing its pin
access points back into the database, so no ECO database was saved:

.. code-block:: text

   [INFO DRT-0267] cpu time = 05:47:01, elapsed time = 00:53:15, memory = 39888.77 (MB), peak = 41799.98 (MB)
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin
    4# drt::io::Writer::updateDb(odb::dbDatabase*, drt::RouterConfiguration*, bool, bool) in /usr/local/bin/openroad.bin
    5# drt::TritonRoute::endFR() in /usr/local/bin/openroad.bin

r18's held-net ECO never reached this point, since it was stopped at pass 16, and the route stage, which holds no
nets, writes its access points without a crash. The crash therefore most likely comes from the held nets, whose
wires are detached and whose shapes are special wires while the router runs, loaded from the .odb in the same
session. The ECO notes of ``signoff help closing`` describe the same limit: held nets made special in a session read
from the .odb crash the router, and the working way is a scratch session read from the DEF, whose routed changed nets
are then spliced into the patched DEF.

A short script outside the repository reproduced the crash in 11 minutes: r19's routed database, the wires of the 32
nets named by the route's markers removed, global route, every other net held as in the ECO stage, and one router
pass (503 and 70 markers), then the same signal 11 in ``dbITerm::setAccessPoint``. No cell was changed, so the held
nets alone cause it. The same routing in a session read from a DEF and the guides
written by the first session (``read_lef``, ``read_def``, ``read_guides``, the same holding) ended cleanly with 502 and
66 markers, held and released 76,836 nets, and took 9 minutes.

The ECO stage is now split in two. ``flow/stages/eco.tcl`` makes the edits and the changed nets' global routes as
before and writes the patched database as DEF with its guides. ``flow/stages/eco_route.tcl`` reads them in a session
of its own, holds the other nets, routes, checks antennas and saves ``5_eco.odb`` from there, instead of splicing the
routed nets back. The stage's database then comes from DEF, which keeps rows, blockages, regions, special nets and
non-default rules but not the cells' dont-touch flags, which the finish stage clears anyway. The router session was run once on
the test's DEF (the 32 marker nets unrouted, no cell changed): 502, 66, 48, 13, 13 and 0 markers in six passes and
10 min (peak 13.9 GB), no antenna violation, and ``5_eco.odb`` saved. It ended with a Tcl error after the save,
because its script was edited while it ran and OpenROAD reads a script as it goes. A whole ECO with the split stage
has not been run. With no cell changed, routing only the 32 named nets again cleared all 42 of the route's markers,
where the whole ECO, with 2,300 nets to route, ended at 20.

Consequences
------------

* r19 has no ECO database, fill, GDS or final views, so no ``signoff run`` and none of the project's final-database
  checks were run this time. The four-state reset simulation ran on r19's synthesized netlist and passed (no unknown
  output in 400 samples).
* The route stage's markers sit where r18's did. The ECO's router brought them to 20, more than r18's 9, because it
  rerouted four times as many nets.
* The timing after detailed route (-60.9 ps, 735 endpoints) was far worse than r18's (-38.0 ps, 40 endpoints) from
  the same netlist and an equal global route, almost all on the appended record's long nets across the queue band.
  The ECO's sizing recovers it, but every resized cell adds nets for the ECO's router.

The ECO was run again with its split router session, in two rounds, and is recorded in ``runs/r19_eco.rst``.
