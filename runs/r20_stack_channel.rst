r20 trial: channels between the queue regfiles
===============================================

r18's detailed route and its ECO left their last markers at the completion queue's column, on M4 and M6 at its pin
edge (x = 80.8 to 81.1 um) and on M5 and M6 over its west edge, at y = 68 to 80 um, beside the odd regfile's read and
write data pins. The nets they name are mostly that regfile's write data and the queues' head candidates and read
data. Over a stack M6 is the only horizontal signal layer, and the completion queue's write data comes from the west
band across all three columns, beside the western queues' read data and heads on their way to the retire unit.

r20 opens a gap of 5.424 um (at least 5.4 um, 20 rows) between each queue column's odd and even regfiles, held free
of cells by a full placement blockage, so that M2 and M4 can cross the queue band there. The odd regfiles move down
by the gap (y = 59.376 um). Three flow changes came with it. Placement kept deleting every blockage below full
density ahead of detailed placement, the full ones too, and its first try left 4, 6 and 9 cells in the three gaps.
It now keeps the full blockages. The floorplan's taps inside them are removed, since the detailed placer's check
counted them as overlaps (DPL-0033). The floorplan check fails on a gap narrower than the setting or with a cell in
it, and did so on ``tests/cases/close_stack_channel.tcl``, which closes the posted queue's gap and moves a cell into
the completion queue's gap:

.. code-block:: text

   FAIL stack channel x 25.002: 0.000 um between the regfiles at y 98.400, need 5.4 um, 0 cells in it
   PASS stack channel x 48.762: 5.424 um between the regfiles at y 92.976, need 5.4 um, 0 cells in it
   FAIL stack channel x 72.576: 5.424 um between the regfiles at y 92.976, need 5.4 um, 1 cells in it _060691_

r20 ran from r19's netlist on the branch's flow, at 4 threads beside r19's detailed route, to global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r20
   * - Routability's weighted congestion in global placement
     - 1.133
     - 1.113
   * - Cells after placement
     - 66,843
     - 67,331
   * - Hold endpoints and buffers after the tree
     - 3,829, 7,226
     - 3,762, 7,200
   * - Setup at global route at SS, before and after repair
     - -4.6 and -10.0 ps, TNS -0.02 ns
     - -2.3 and -3.7 ps, TNS -0.01 ns
   * - Overflow at global route
     - 0
     - 0
   * - Global route wire length
     - 915,784 um
     - 891,268 um
   * - M6 demand (share of its capacity)
     - 232,493 (36.1%)
     - 213,854 (33.2%)
   * - M7 demand
     - 64,212
     - 39,445
   * - Cells after global route (taps and macros aside)
     - 75,670
     - 75,912
   * - M6 guides crossing the middle of the completion column (x = 76.76 um), over its height
     - 837
     - 875
   * - M2 and M4 guides crossing there (the gap in r20)
     - 10 and 15
     - 39 and 48
   * - Most M6 guides in a 2 um band there
     - 32
     - 32

The guide counts were read from the saved global routes by a short script outside the repository. Die-wide, the gaps
lower wire length by 2.7% and M6 demand by 8%, and setup after global route's repair is 6 ps better. Over the
completion column itself they do not help: the gaps carry 87 guides, about a third of their M2 and M4 tracks after the
layer adjustments, while M6 still carries as many guides across the column as before, with the same worst band. The
router still prefers the straight M6 path to a detour through a gap at y = 93 to 98 um, which is 15 to 30 um from
most of the pins that these nets join.

r20 was not routed in detail, so whether its router ends with fewer markers at that column is not known. The trial's
changes (560efd4) are kept in the history but not in the flow.
