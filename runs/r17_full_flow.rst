r17: r16's RTL through the present flow from an empty build folder, to global route
===================================================================================

RTL of f6483a2 with the flow of 97cc32a, from synthesis in an empty build folder: ``make global-route
FLOW_BUILD=build/r17 THREADS=6``. It differs from r16 in the flow only: repair at placement and global route with 20%
slew and 10% capacitance margins, the clock gates kept from setup repair at placement, the root gates swapped to LVT
before they are set in their row, and the per-layer global route adjustments of r16g. r16g's detailed route ran beside
it on 8 threads the whole time.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Synthesis and floorplan
     - 3 min
   * - Global placement (timing- and routability-driven)
     - 36 min
   * - Detailed placement and repair
     - 8 min
   * - Tree, hold repair and clock reports
     - 46 min
   * - Global route and repair
     - 43 min

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - Cells placed
     - 67,325
     - 67,367
   * - Utilization placed
     - 55.36%
     - 55.39%
   * - Setup at SS after placement, tree and hold repair
     - no miss
     - no miss
   * - Hold endpoints before repair, hold buffers
     - 3,937, 7,730
     - 3,939, 7,731
   * - Groups' mean clock arrivals at SS (placement parasitics)
     - 420.0 to 426.6 ps
     - 419.7 to 427.5 ps
   * - Global route overflow
     - 0
     - 0
   * - Setup at SS, repaired global route
     - -18.6 ps, TNS -0.19 ns
     - -27.2 ps, TNS -0.55 ns
   * - Hold at SS and FF, repaired global route
     - met
     - met

The repaired global route has 28 failing endpoints (read with a probe script): 12 at ``violation_data`` and 9 at the
log's write data, the two paths that r16g also reports, and 7 at ``shift_two`` in the checker. The global route stage
repairs no setup (``route_setup_moves`` is 0), so its WNS is the route's own.

Global placement trial
----------------------

r17's global placement ran 15 routability passes. The weighted congestion reached 1.1307 in the third and its best,
1.1149, in the twelfth, and the placer then reverted to that pass because it never reached its own target. A trial
from r17's floorplan with ``-routability_target_rc_metric 1.13`` (the same script otherwise, 6 threads, with the
detailed route beside it) stopped after four passes:

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - Trial
   * - Wall time
     - 36 min
     - 29 min
   * - Nesterov iterations
     - 1,650
     - 651
   * - Final weighted congestion
     - 1.1297
     - 1.1275
   * - HPWL (database units)
     - 502,202,053
     - 497,323,142

Most of the remaining time is in the two timing-driven passes, whose repair runs on one thread. The trial was not
carried through placement, so its timing is not known, and the option is not in the flow. It would save about 7 of
the 40 minutes of a CI run, which stays over the 20 minutes aimed at.

Not run
-------

Detailed route, fill, views and sign-off were not run on r17. Its database is kept for a detailed route.
