r13: head claims from registered compares, judged at global route
==================================================================

Commits 9647430 (RTL), a296bd5 (scan chain ends, input port buffers) and e92bb56 (root gate placement), eight threads
from the tree on (``make place`` on four, ``make global-route THREADS=8``), in a build folder of its own. The run
stops at the saved global route (``5_1_global``), where r11's estimate equalled its extracted setup.

Cause and change
----------------

r11's sign-off slack report (SS, func) put 840 endpoints and -246.8 ns of the -351.9 ns TNS on paths from a class
queue's head records to the queue's own four places, and most of the rest (append records, result records, the
oldest queued time) behind the same claims. The worst path ran through the key compare of a waiting header against a
head (0.44 ns with its wires), the claim and pop logic (0.37 ns) and the pop's fanout to 256 bits of each queue's four
places (0.40 ns).

The retire unit now compares the twelve waiting keys a cycle ahead with every record that can be a head of the key's
class queue after the next edge (the four places and the two regfile outputs), using the keys and classes that the
table and E4 will hold then, and the queue's own next-head selects pick the result, which is registered
(``orc_head_compare``). The ports see no change in any cycle: the bench, coverage (100% of lines and branches) and
mutants (28 of 30, 16 of 20, the same survivors) pass unchanged. Synthesis grew from 60,262 to 64,731 cells.

Two flow faults of r11 were mended in the same run: every scan chain now starts and ends on a core flop where it has
one (r11's ``scan_in[15]`` met ``ring_out_frame[55]/SI`` across the crossing's bound, -149 ps), and the inputs get
port buffers after stitching. The first tree of this run put the root gates at the core's east edge, because tie cells
of their test enables stood in the root fence and the search stepped past every cell in the row; the tree was stopped
after half an hour and built again with the fix.

Result
------

.. list-table::
   :header-rows: 1

   * - Stage
     - r11 WNS (ps)
     - r11 TNS (ns)
     - r13 WNS (ps)
     - r13 TNS (ns)
   * - Placement (ideal clock)
     - -49.1
     - -28.9
     - -9.1
     - -0.05
   * - Tree and hold repair (placement parasitics)
     - -112.6 (before hold repair)
     - -103.3
     - -86.6
     - -50.3
   * - Global route, before its repair
     -
     -
     - -213.7
     - -166.1
   * - Global route, repaired
     - -402.0
     - -350.9
     - -276.8
     - -214.0

The tree: group means 502 to 514 ps at SS with placement parasitics (r11: 467 to 476 ps); 7,442 hold buffers in the
repair after it (r11: 7,906), 72,121 cells, 57.9% utilization. Global route: no overflow, M2 at 57.7% of its capacity,
839,900 um of guides. Its repair inserted 28 slew buffers and 604 hold buffers, after which setup read 63 ps worse
and hold at FF -43.0 ps.

The change takes 125 ps and 137 ns of TNS off r11's global-route figures, but the design is still far from the period,
and the gap between placement and global route (-9 to -277 ps) is the larger problem.

Reading the paths
-----------------

On the repaired global route (``5_1_global``, read again with its own estimate), 1,589 endpoints fail at SS:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
     - TNS (ns)
   * - The queues' four places
     - 840
     - -276.8
     - -155.9
   * - Append records
     - 128
     - -253.6
     - -21.1
   * - Result records (h and j)
     - 225
     - -105.0
     - -13.9
   * - Oldest queued time
     - 32
     - -240.6
     - -5.7
   * - The new compare registers (``key_equal``)
     - 24
     - -244.1
     - -5.4
   * - Violation port data, verdict merge
     - 206
     - -66.4
     - -7.1


A probe on the tree database before hold repair (global route and its parasitics, no repair) gave -372.8 ps. Of its
1,466 failing endpoints, 840 are again the queues' places (-174.9 ns) and 128 the append records (-26.9 ns). The worst
path now runs from a head record through the age compare (``older``, about 0.57 ns with its wires) to the merge
select, whose buffer drives 25 loads. Read through the same select gate (``_081270_``) with both estimates:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Placement estimate
     - Global-route estimate
   * - Worst start point and its clock arrival (g0)
     - ``g_queue[1]`` ``head_record[62]``, 595.9 ps
     - ``g_queue[0]`` ``head_record[95]``, 623.6 ps
   * - Capture clock (``append_record``, g1)
     - not read
     - 483.9 ps
   * - Net from the merge select's buffer to the far OA222
     - 32.9 fF, 62 ps of wire, 198 ps slew
     - 46.9 fF, 183 ps of wire, 551 ps slew
   * - Slack
     - -51.0 ps
     - -372.8 ps

So the global routes of the wide select nets are about 40% longer than the placement's Steiner estimate and far more
resistive, and the launch clock of the queue heads comes 140 ps after the capture clock of the append records. The
next steps follow from this: the merge select and the pops need a buffer tree placed with their loads (or the loads
pulled together, by a region for the retire logic beside the queue columns), the age compare needs the same
treatment as the key compare or a shorter structure, and the tree's subtrees need balancing at the sinks of the
queue heads. Setup repair at global route stays off; r12 showed 26 s an iteration after the tree.

Not run
-------

Detailed routing, fill, views, sign-off and the project's own scripts were not run on r13: detailed routing takes
about 2 h 50 min here, which did not fit before the work had to be landed. The root gate placement check has not been
seen to fail on a bad input.
