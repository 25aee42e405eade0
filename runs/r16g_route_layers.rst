r16g: global route with per-layer adjustments, and r16's first detailed route
=============================================================================

r16's tree database (RTL of f6483a2) routed again from global route with the scripts of ef2c6a8: ``global_route.tcl``
at 6 threads into ``build/r16g``, then ``route.tcl`` at 8 threads. r16's own detailed route, from its global route as
recorded in r16's record, ran first and was stopped in its first pass. r17, a run of the same RTL from an empty build
folder with the flow of 97cc32a, ran beside both at 6 threads.

Cause
-----

r15b's detailed route took 4 h 47 min for 19 passes and stopped with 93 markers. Its first pass left 33,399 markers,
most of them on M2 (eolKeepOut 10,008, Recheck 2,513, EOL 1,269, Short 1,065). The global route had left M2 at 56%
of its capacity after a 25% adjustment, while M5 to M7 stayed at 6 to 26%. M2 carries the cells' pin access, so the
router spent its passes on M2 and V2 around pins. r16's detailed route followed r15b closely (7,714 markers at 30% of
its first pass against 7,806, and 19,833 at 80% against 20,202), so it was stopped after 39 minutes.

Fix
---

Each layer's adjustment is set on its own (``route_adjustments`` in the block's setup): M2 0.55, M3 0.40, M4 0.30 and
M5 to M7 0.10. Placement's congestion estimate and the floorplan trial keep the old 0.25, so that their figures stay
comparable with earlier runs.

.. list-table:: Global route of r16's tree database, final congestion report
   :header-rows: 1

   * - Layer
     - r16 demand
     - r16 usage
     - r16g demand
     - r16g usage
   * - M2
     - 340,743
     - 56.3%
     - 218,205
     - 65.0%
   * - M3
     - 386,525
     - 47.1%
     - 334,788
     - 53.2%
   * - M4
     - 216,193
     - 34.1%
     - 277,849
     - 49.0%
   * - M5
     - 122,912
     - 16.7%
     - 183,014
     - 24.9%
   * - M6
     - 169,021
     - 26.2%
     - 227,600
     - 35.3%
   * - M7
     - 34,199
     - 5.8%
     - 55,587
     - 9.4%
   * - Total
     - 1,269,593
     - 31.5%
     - 1,297,043
     - 37.0%

The first global route overflowed on M2 and the router's extra iterations removed it (10 of 30). Timing at SS:
-23.7 ps, TNS -0.36 ns at global route, -18.1 ps, TNS -0.35 ns repaired (r16: -25.8 and -18.6 ps, TNS -0.23 and
-0.19 ns). Repair found 111 slew misses with the 20% margin (212 buffers) and 193 hold endpoints (187 buffers). Hold
met at SS and FF.

Failing endpoints of the repaired global route (63, read with a probe script): 53 at ``violation_data`` from
``violation_ready`` (worst -21.9 ps: input buffer, OR2 and NAND2 of the output register's load, a BUFx10 with fanout 90,
NOR2 and AO21), 8 at the log's write data from the FIFO head (worst -18.1 ps: head decode, four placement buffers in
series with fanouts 39, 32, 38 and 30, the 8:1 record select and five hold buffers), one at ``e4_violating`` and one
at a queue's ``next_candidate``.

Detailed route
--------------

.. list-table:: Markers after each pass, 8 threads
   :header-rows: 1

   * - Pass
     - r15b
     - r16g
     - r15b time
     - r16g time
   * - 0
     - 33,399
     - 31,625
     - 56 min
     - 51 min
   * - 1
     - 6,535
     - 5,115
     - 67 min
     - 67 min
   * - 2
     - 5,681
     - 4,168
     - 36 min
     - 42 min
   * - 3
     - 1,175
     - 574
     - 21 min
     - 20 min
   * - 4
     - 796
     - 362
     - 5 min
     - 4 min
   * - 9
     - 361
     - 97
     - 9 min
     - 3 min
   * - 16
     - 144
     - 0 (after pass 16)
     - 6 min
     - 3 min

r16g's detailed route ended clean after 17 passes in 3 h 32 min (r15b: stopped after 19 passes and 4 h 47 min with 93
markers), with 749,214 um of wire (M2 80,676 um against r15b's 108,154) and 1,152,556 vias. Passes 0 to 2 took as
long as r15b's, so the lower M2 demand shortened the tail and not the first passes.

After pass 4, 313 of the 362 markers lay in x = 0 to 10 um, y = 80 to 100 um, beside the ingress tap pins, where
the placer had put the non-posted queue's compare logic (OA222, AO222 and MAJ cells, 113 cells in 6 x 7 um) and
the tap pins sit at two tracks' pitch (104 pins in each 10 um from y = 40 to 90 um). r15b's last 93 markers were in
the same place. For r18 a half-density strip 10 um wide runs along the west edge (0bee3e0). Spreading the tap pins
over the whole of each half of the edge was written and passed the floorplan check on r18's netlist, but is not in
the flow, because r18 had started.

ECO on the routed database
--------------------------

The ECO stage (c31e342) ran on r16g's ``5_route`` with the route stage's extraction read at both corners:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Start (route stage's extraction)
     - setup -65.2 ps, TNS -0.97 ns at SS, 71 endpoints; hold met
   * - ``repair_design``
     - 1 slew miss, 1 net repaired
   * - Setup, sizing, threshold and pin swaps only
     - 42 cells resized (14 up, 28 to a lower threshold), 8 pin swaps; setup met (+0.021 ns)
   * - Hold
     - 235 endpoints, 236 buffers; no endpoint left for the pin buffers
   * - Nets routed again
     - 499

Setup repair ran without RSZ-0074. On r11 it had stopped there on its first move, because a new buffer is planned on
the net's global route and the routes made again at the ECO's start do not cover every pin of a routed net. Sizing
and swaps need no new route, so the ECO leaves buffering out.

The route stage's own report after extraction read setup met and hold -59.1 ps at SS and -35.5 ps at FF, where the
ECO, reading the SPEF that the same stage wrote into both corners, read setup -65.2 ps and hold met. The two readings
disagree and the cause was not read. The route stage's report is not used for decisions until it is.

The ECO's detailed route of 499 changed nets ran a full first pass over the whole design: track assignment of
568,777 vertical and 458,657 horizontal wires, then pass 0 at 33 GB, 888 markers at 70% after 34 minutes on 8
threads. The cause is the global route made again at the ECO's start for every net, whose guides the detailed router
takes as work for every net. It was still in its first pass when the work was landed, so the ECO has no routed database. Routing only
the changed nets needs the global routes of the untouched nets kept from the route stage (for example saved as
guides with the global route database) instead of a new global route.

Sign-off timing on the routed database
--------------------------------------

The finish stage (fill and GDS) was run on r16g's ``5_route`` without the ECO, in a folder of its own, and
``signoff run --only slack,clocks,electrical`` read it with sign-off's extraction:

* Setup at SS in func -65.2 ps, 43 of 19,879 endpoints, TNS -0.69 ns, worst ``outstanding[10]`` to
  ``e4_violating[65]`` (the select loop), the figure the ECO read from the flow's extraction. Setup at TT met.
* Hold in func -9.1 ps at SS, -4.1 ps at TT, -1.4 ps at FF, one endpoint (``scan_in[7]`` to a record flop's scan
  input). Hold met in shift and capture.
* Slew: 2 pins over 320 ps at SS in every mode (worst 336 ps). Port buffers pass.
* The clocks check had not ended when the work was landed.

The whole sign-off run, DRC, LVS, IR and the project's own scripts were not run on r16g.
