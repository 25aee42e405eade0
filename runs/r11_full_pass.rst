r11: first full pass to GDS and sign-off
========================================

Commit db5a0b4 for the tree (RTL of 7c2601c), fa6500b from routing on, eight threads throughout (``make cts route
finish views THREADS=8``). The pass takes r07's placement through the tree of r10, hold repair, routing, fill, GDS, the
hand-off views and a ``signoff run`` in the three modes. Setup repair after the tree stays off, as in r08, so the
pass shows the miss that the RTL and the tree leave.

Clock tree and hold repair
--------------------------

The tree was built as in r10, with the ring mux off the tree while the builder runs, and came out as r10's (the saved
tree database has the same size and the same slack). From ``scripts/clock_report.tcl`` on the repaired tree
(placement parasitics, clock wires on M5):

.. list-table::
   :header-rows: 1

   * - Section
     - Sinks
     - Buffers
     - Mean arrival SS (ps)
     - Skew SS (ps)
     - Mean arrival FF (ps)
     - Skew FF (ps)
   * - aon
     - 1,161
     - 140
     - 470.9
     - 31.8
     - 265.2
     - 16.5
   * - g0
     - 1,190
     - 133
     - 467.7
     - 50.3
     - 256.5
     - 35.7
   * - g1
     - 1,841
     - 118
     - 465.0
     - 55.0
     - 268.7
     - 49.4
   * - g2
     - 3,404
     - 282
     - 476.4
     - 33.3
     - 265.2
     - 25.4
   * - g3
     - 1,703
     - 320
     - 471.1
     - 47.9
     - 251.5
     - 42.2
   * - Whole core domain
     - 9,301
     - 1,031
     - 471.4
     - 59.1
     - 262.3
     - 57.5

Hold repair (15 ps margin, both corners) took 45 minutes and inserted 7,906 buffers, against r08's 9,806 in 80
minutes: with the groups near 470 ps instead of 630 ps there is less clock path for the derate to split. After it the
database has 69,744 cells (taps excluded) at 58.95% utilization (59.44% with taps), 1.5% SLVT, and hold met at both
corners but for one endpoint 0.6 ps short at SS.

Global route and repair
-----------------------

Global route had no overflow (M2 55.8%, M3 45.6%, M4 33.5% of capacity). With global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (placement parasitics)
     - Global route
     - After its repair
   * - Setup WNS / TNS at SS
     - -174.2 ps / -104.1 ns
     - -402.0 ps / -350.9 ns
     - -386.9 ps / -354.9 ns
   * - Hold WNS at SS / FF
     - -0.6 / 0 ps
     - -68.7 / -56.0 ps
     - -19.2 / -28.9 ps

The repair fixed 35 slew misses with 62 buffers and 574 hold endpoints with 328 buffers (``RSZ-0064``: some left
within the margin). The worst setup path at global route is no longer the ``scan_in`` path of the flow constraints but
a queue's head record to its read-ahead slot (``g_queue[0].head_record[61]`` to ``slot_padded[132]``, both in g0):
1,279 ps of data path, where the cells on long nets take 80 to 126 ps each. Read with placement parasitics, the same
database gives -155.4 ps and TNS -108.1 ns, so most of the step is the global router's wire estimate on M2 and M3.

The failing endpoints at global route (flow constraints with the ``scan_in`` ports in the scan-link exception, as in
trial r12 below; 1,881 endpoints, TNS -354.6 ns) fall into few register groups:

.. list-table::
   :header-rows: 1

   * - Endpoint registers
     - Endpoints
     - Worst (ps)
     - Total (ns)
   * - ``g_queue[*].slot_padded`` (read-ahead slots of the class queues)
     - 384
     - -386.9
     - -119.0
   * - ``g_queue[*].head_record``
     - 384
     - -358.1
     - -116.3
   * - ``append_record`` (records into the window)
     - 128
     - -321.8
     - -29.1
   * - ``result_h_record``, ``result_j_record``
     - 226
     - -225.4
     - -44.3
   * - ``u_verdict.entry``
     - 366
     - -67.8
     - -6.3
   * - everything else
     - 393
     - -347.3
     - -39.6

Two thirds of the TNS is in the class queues' head logic: the retire unit's claim decision and age compare steer every
bit of the head record and the read-ahead slots. That is where the RTL has to give, more than the tree.

The first try of the stage stopped at detailed routing: this OpenROAD no longer takes ``-top_routing_layer``
(``DRT-0510``). The flag was dropped (fa6500b), since ``set_routing_layers`` already bounds the router, and the stage
now also saves the repaired global-route database (``5_1_global.odb``).

Detailed route
--------------

Started again from the tree database with the fix, the stage repeated the global route and its repair with the same
figures, and detailed routing began about 25 minutes in. Its iterations on eight threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Minutes
   * - 0
     - 33,723
     - 39
   * - 1
     - 7,463
     - 52
   * - 2
     - 5,970
     - 40
   * - 3
     - 427
     - 19
   * - 4
     - 66
     - 4
   * - 5 to 7 (guide tiles)
     - 23, 13, 13
     - 3
   * - 8 (stubborn tiles)
     - 0
     - 12

Detailed routing ended clean (0 markers) after 2 h 49 min, with 651,045 um of wire (M2 141,411, M3 211,088, M4
152,665, M5 61,329, M6 72,537, M7 12,012 um, nothing on M1, M8 or M9) and a memory peak of 30 GB. After the first
iteration more than half of the markers were on M2 (end-of-line keep-out 2,538, spacing and shorts), the rest mostly on
M3 and M4. Where they lay was not read, since the router wrote its marker file only at the end; the stage now writes it
every second iteration. The first three iterations took 2 h 11 min of the time.

After the run the stage was split in two (520e158). The global part's commands are those that made r11's
``5_1_global.odb``, and the detailed part differs only in the marker report step and in reading extracted parasitics
for its timing report after the save, so r11's ``5_1_global.odb`` and ``5_route.odb`` were kept as the new stages'
outputs by writing their stamps. The timing report that r11's route stage wrote after detailed routing used the
global-route estimate and is not used here.

Fill, GDS and views
-------------------

Fill, the database and the GDS took 1 minute (``Streamed build/orc/6_final.gds with 155 cells, 0 errors``; the two
macros stay empty, as allowed). The views (LEF, netlist, SPEF, Liberty at SS and FF, SDC by mode) took about 14 minutes. The
physical view's report counts the filler cells as cells (416,742, 98.44%), so its cell and utilization lines are not
used; the figures after hold repair above stand for the final database, which adds only fill and taps.

Sign-off
--------

``signoff run signoff/orc.toml -j 12 --record`` on the final database, started as soon as the GDS existed, while the
views were written. Every check ran, in 61 minutes, most of them in the port budget and constraint audits of the shift and capture modes
(one thread each). The verdict was SIGNOFF FAIL, since signoff/pending was written from this run and did not exist when
it started. Its figures are in runs/signoff.csv, which ``--record`` wrote (setup slack -0.402 ns, hold slack
-0.023 ns, power 73.4 mW, 651,045 um of wire, 59,834 timed endpoints). Results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or reason
   * - lock
     - PASS
     - 2 of 2 items passed, 0 s
   * - rebuilt
     - N/A
     - no ``[[rebuilt]]`` view is listed
   * - frozen
     - N/A
     - the configuration freezes nothing
   * - size
     - PASS
     - 2 of 2 items passed, 51 s
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - structure
     - FAIL
     - 5 of 6 items passed, 87 s
   * - placement
     - PASS
     - 4 of 4 items passed, 105 s
   * - design
     - PASS
     - 14 of 14 items passed, 120 s
   * - grid
     - FAIL
     - 6 of 7 items passed, 138 s
   * - bench
     - PASS
     - 16 of 16 items passed, 144 s
   * - crossings
     - FAIL
     - 2 of 4 items passed, 184 s
   * - coverage
     - PASS
     - 3 of 3 items passed, 207 s
   * - equiv
     - PASS
     - 6 of 6 items passed, 209 s
   * - lvs
     - PASS
     - 7 of 7 items passed, 511 s
   * - macros
     - PASS
     - 11 of 11 items passed, 698 s
   * - gatesim
     - PASS
     - 24 of 24 items passed, 884 s
   * - power
     - PASS
     - 4 of 4 items passed, 960 s
   * - ir
     - ERROR
     - 0 of 1 items passed, 962 s
   * - drc
     - PASS
     - 3 of 3 items passed, 1025 s
   * - parasitics
     - PASS
     - 3 of 3 items passed, 1053 s
   * - electrical
     - FAIL
     - 9 of 19 items passed, 1053 s
   * - slack
     - FAIL
     - 52 of 63 items passed, 1059 s
   * - corners
     - PASS
     - 14 of 14 items passed, 1059 s
   * - rtl
     - PASS
     - 6 of 6 items passed, 1060 s
   * - mutants
     - PASS
     - 2 of 2 items passed, 1069 s
   * - routing
     - PASS
     - 6 of 6 items passed, 1163 s
   * - clocks
     - FAIL
     - 33 of 36 items passed, 3610 s
   * - sdc
     - PASS
     - 30 of 30 items passed, 3612 s
   * - constrained
     - PASS
     - 26 of 26 items passed, 3610 s
   * - exceptions
     - PASS
     - 3 of 3 items passed, 3609 s
   * - levels
     - N/A
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - PASS
     - 1 of 1 items passed (throughput 2,000)
   * - faults
     - N/A
     - no ``[[fault]]`` is listed for this run
   * - record
     - N/A
     - 19 figures were written to runs/signoff.csv, not compared

The failed items:

.. code-block:: text

   fail unread_input: 102 unread inputs not listed under [[allow]] what = "unread_input": egress_header[10], egress_header[11], egress_header[12], egress_header[138], egress_header[139] and 97 more
   fail pins: 2126 supply pins are on no net of their kind (global_connect ties cells that were added late): clkbuf_4_7_0__052933_/VDD, clkbuf_4_7_0__052933_/VSS, clkbuf_regs_1_core_clk/VDD, clkbuf_regs_1_core_clk/VSS, clkbuf_4_6_...
   fail unlisted/func: 92 crossings with no [[crossing]] entry: bridge_address[9] (ring_clk) to csr_address[9] (core_clk), bridge_read_data[9] (core_clk) to bridge_write_data[9] (ring_clk), bridge_write (ring_clk) to csr_write (co...
   fail unlisted/capture: 8 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_ring_reset_sync.first_stage (test_clk), rst_n (asynchronous) to u_ring_bridge.u_core_reset_to_ring.first_stage (test_clk). Mend the d...
   error run: the current of clkbuf_4_7_0__052933_, clkbuf_regs_1_core_clk, clkbuf_4_6_0__052933_ and 1060 more cannot be counted, since their supply pins are on no supply net
   fail slew/func/SS: 139 pins over; worst _080119_/A1 0.3814 ns (at most 0.32), _081453_/A1 0.3772 ns (at most 0.32)
   fail slew/func/TT: 50 pins over; worst place12623/A 0.3435 ns (at most 0.32), _064571_/B1 0.3409 ns (at most 0.32)
   fail slew/func/FF: 54 pins over; worst _082094_/B1 0.3583 ns (at most 0.32), _082072_/B1 0.358 ns (at most 0.32)
   fail slew/shift/SS: 139 pins over; worst _080119_/A1 0.3814 ns (at most 0.32), _081453_/A1 0.3772 ns (at most 0.32)
   fail slew/shift/TT: 50 pins over; worst place12623/A 0.3435 ns (at most 0.32), _064571_/B1 0.3409 ns (at most 0.32)
   fail slew/shift/FF: 54 pins over; worst _082094_/B1 0.3583 ns (at most 0.32), _082072_/B1 0.358 ns (at most 0.32)
   fail slew/capture/SS: 139 pins over; worst _080119_/A1 0.3814 ns (at most 0.32), _081453_/A1 0.3772 ns (at most 0.32)
   fail slew/capture/TT: 50 pins over; worst place12623/A 0.3435 ns (at most 0.32), _064571_/B1 0.3409 ns (at most 0.32)
   fail slew/capture/FF: 54 pins over; worst _082094_/B1 0.3583 ns (at most 0.32), _082072_/B1 0.358 ns (at most 0.32)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: egress_valid[0], ring_in_valid, ring_rst_n, scan_in[2]
   fail slew/func/TT: 104.19 ps (at most 60), ingress_record[68]$_DFF_P_/CLK; 23 of 9460 pins over   [clocks]
   fail slew/shift/TT and slew/capture/TT: the same 23 clock pins   [clocks]
   fail setup/func/SS: -0.402 ns (at least 0), u_checker.g_queue[0].u_queue.head_record[61]$_DFF_P_/QN to u_checker.g_queue[0].u_queue.slot_padded[133]$_DFF_P_/D; 1893 of 19731 endpoints miss, by 351.9 ns in all
   fail hold/func/SS: -0.011027 ns (at least 0), scan_in[2] to time_now[5]$_SDFF_PN0_/SI; 2 of 19676 endpoints miss, by 0.01169 ns in all
   fail setup/func/TT: -0.052193 ns (at least 0), u_checker.g_queue[0].u_queue.head_record[61]$_DFF_P_/QN to u_checker.g_queue[0].u_queue.slot_padded[133]$_DFF_P_/D; 72 of 19731 endpoints miss, by 1.289 ns in all
   fail hold/func/TT: -0.012522 ns (at least 0), ingress_record[102]$_DFF_P_/QN to u_checker.g_queue[0].u_queue.head_record[26]$_DFF_P_/SI; 2 of 19676 endpoints miss, by 0.01753 ns in all
   fail hold/func/FF: -0.023127 ns (at least 0), ingress_record[102]$_DFF_P_/QN to u_checker.g_queue[0].u_queue.head_record[26]$_DFF_P_/SI; 32 of 19676 endpoints miss, by 0.1254 ns in all
   fail hold/shift/SS: -0.000661 ns (at least 0), ingress_record[102]$_DFF_P_/QN to u_checker.g_queue[0].u_queue.head_record[26]$_DFF_P_/SI; 1 of 19735 endpoints miss, by 0.000661 ns in all
   fail hold/shift/TT: -0.012522 ns (at least 0), ingress_record[102]$_DFF_P_/QN to u_checker.g_queue[0].u_queue.head_record[26]$_DFF_P_/SI; 2 of 19735 endpoints miss, by 0.01324 ns in all
   fail hold/shift/FF: -0.023127 ns (at least 0), ingress_record[102]$_DFF_P_/QN to u_checker.g_queue[0].u_queue.head_record[26]$_DFF_P_/SI; 40 of 19735 endpoints miss, by 0.1384 ns in all
   fail hold/capture/SS: -0.000661 ns (at least 0), ingress_record[102]$_DFF_P_/QN to u_checker.g_queue[0].u_queue.head_record[26]$_DFF_P_/SI; 1 of 19735 endpoints miss, by 0.000661 ns in all
   fail hold/capture/TT: -0.012522 ns (at least 0), ingress_record[102]$_DFF_P_/QN to u_checker.g_queue[0].u_queue.head_record[26]$_DFF_P_/SI; 2 of 19735 endpoints miss, by 0.01324 ns in all
   fail hold/capture/FF: -0.023127 ns (at least 0), ingress_record[102]$_DFF_P_/QN to u_checker.g_queue[0].u_queue.head_record[26]$_DFF_P_/SI; 40 of 19735 endpoints miss, by 0.1384 ns in all

The routed and extracted setup miss at SS (-402 ps, TNS -351.9 ns) equals the global-route estimate (-402.0 ps,
-350.9 ns), so global route, not placement, is where setup ideas are judged on this design. The worst path is the one
of the table above, a class queue's head record to its read-ahead slot. Hold misses by 23 ps at FF on 32 to 40 scan
inputs, after repair at global route with a 15 ps margin: the routed wires add what the margin did not cover. The slew
misses (139 pins at SS, worst 381 ps against 320 ps) were not there at global route, where repair left none, so they
come with the extracted wires; which nets they are on was not read.

The clock slew check misses at TT on 23 of 9,460 clock pins (worst 104 ps against 60 ps, at ``ingress_record[68]``);
which leaf buffers drive them was not read.

Two misses come from the flow, not the design. The finish stage's ``global_connect`` skipped the 1,063 tree cells,
which were still kept from repair, so their supply pins are on no net. The grid check fails on them, and the IR check
cannot count their current and fails without a figure. The finish stage now releases the kept cells first (fe5861b);
fill, GDS and sign-off have to run again for it. The crossing and unread-input misses are configuration that had not
been written: the ring bridge's handshake, held fields and the resets need ``[[crossing]]`` entries, and the header
bits that the classifiers do not read need an ``[[allow]]`` entry with their reason.

Trial r12: setup repair after the tree
--------------------------------------

To see whether setup repair after the tree can be afforded once the ``scan_in`` path is gone, the tree database of r11
(``4_1_tree.odb``) was loaded with the flow constraints that also give the ``scan_in`` and ``scan_out`` ports to the
scan-link exception, and ``repair_timing -setup -repair_tns 10 -max_iterations 100`` was run on four threads beside the
hold repair of r11:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After 100 iterations
   * - Setup WNS / TNS at SS
     - -112.6 ps / -103.3 ns
     - -110.3 ps / -97.9 ns
   * - Failing endpoints
     - 1,361
     - 1,350
   * - Moves
     - 
     - 503 resized (453 of them to a lower threshold voltage), 34 buffers, 8 clones, 27 pin swaps

The 100 iterations took 44 minutes (26 s each), for 2.3 ps of WNS. Without the ``scan_in`` path the worst setup path
after the tree is ``e3_match[2]`` (g2) to ``holes_made[2]`` (g1), as in r10. Setup repair after the tree does not pay
at this cost. The misses are logic depth (about 1 ns of data path on the worst paths) and, on paths between groups, up
to 100 ps of clock skew. The change to the flow constraints stays out of the repository until a run starts again from
the tree, because every stage after placement hashes the constraints.

Next run
--------

* Fill, GDS and ``signoff run`` again from r11's routed database with the finish stage's supply fix, so that the grid
  and IR checks judge the design. Fill took a minute, the sign-off run 61 minutes on twelve
  cores.
* An ``[[allow]]`` entry for the header and status bits that the classifiers do not read, with the reason for each
  field. The ``[[crossing]]`` entries are written (the ring bridge's handshake bits as synchronizers, the held access
  fields and the read data and status as qualified data, both resets): ``signoff run --only crossings`` with them
  passed on r11's database in 188 s, its only misses being the two pending rows that it no longer needed, which were
  removed.
* Setup: an RTL change to the class queues' head logic (two thirds of the TNS) and the result records, judged at
  global route, where the estimate equals the extracted figure. The flow constraints then take the scan ports into the
  scan-link exception, since everything after placement is rebuilt anyway.
* Slew, port buffers and hold on the routed design by ECO (``make eco``), once setup is near.

Not run
-------

The own scripts were run on the final database beside the sign-off run, with the commands and settings of ``make
four-state-reset`` and ``make final-checks`` but not through make, which would first have run the changed finish
stage over the database that sign-off was reading:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - Four-state reset (RTL and synthesized netlist)
     - no control output unknown after reset (``FIGURE unknown_outputs_synth 0``), 34 s
   * - Scan shift, 6_final netlist
     - all 16 chains flushed, 0 mismatches (``FIGURE scan_chains_flushed 16``), 223 s
   * - Shift IR, 6_final
     - 0.34% VDD, 0.31% VSS for group 0 (13.08 mW in its 2.5 ns window), 27 minutes. Not a valid figure: the 1,063
       tree cells have no supply pins in this database, so the grid analysis most likely leaves their current out, and
       the tree switches on every shift edge. r05's placed figure was 1.59%.
   * - Idle ratio, design figures, clock report per corner
     - started after shift IR and still running (the idle ratio's gate-level runs) when the work was landed, so no
       figure; the design figures and the clock report on the final database were not reached

The ECO stage was not run. The functional IR figure does not exist (see the IR check).
