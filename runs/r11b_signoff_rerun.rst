r11b: fill, GDS and sign-off again on r11's routed design
=========================================================

Commit fe5861b for the finish stage (the release of the kept tree cells before ``global_connect``), ec0ca99 for the
sign-off configuration, RTL of 7c2601c. ``make finish views THREADS=8`` started from r11's routed database
(``5_route``), so the layout is r11's. Fill and GDS took a minute and the views 14 minutes. Then, on the result,
``signoff run signoff/orc.toml -j 8 --record`` (63 minutes) and ``make four-state-reset final-checks THREADS=3``
(about an hour) ran side by side.

Result
------

The run ended with SIGNOFF OPEN: 25 checks pass, and the three that fail (slack, clocks, electrical) fail only on rows
of ``signoff/pending``. Every check ran in the three modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Check
     - r11
     - r11b
   * - structure
     - 102 unread inputs not listed
     - pass (the 102 bits under ``[[allow]]``, each field with its reason)
   * - crossings
     - no ``[[crossing]]`` entries
     - pass (9 items)
   * - grid
     - 2,126 supply pins of the 1,063 tree cells on no net
     - pass
   * - ir
     - could not run
     - pass: 1.16% on VDD, 1.33% on VSS (limit 2.4%), worst at ``macro_clock_buffer_1``, at 73.4 mW
   * - slack, clocks, electrical
     - fail
     - fail, same figures (the layout is r11's): setup -402 ps at SS, hold -23.1 ps at FF, 23 clock pins over 60 ps
       at TT, 139 pins over the slew limit at SS, four ports without an input buffer
   * - all others
     - pass
     - pass (mutants 28 of 30 and 16 of 20, coverage 100% of lines and branches, drc, lvs, equiv, rtl, gatesim)

The IR figure is the first functional figure since the early analysis was corrected (see r03).

The project's own scripts
-------------------------

Through make on the final database, this time with every input present:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
     - Target
   * - Four-state reset (RTL and synthesized netlist)
     - no control output unknown after reset
     - 0
   * - Scan shift, final netlist
     - 16 chains flushed, 0 mismatches
     - every chain
   * - Shift IR, group 0 (13.1 mW in its 2.5 ns window)
     - 2.19% VDD, 1.84% VSS, worst at ``delaybuf_29_core_clk``
     - at most 3%
   * - Idle ratio (10,000-cycle idle interval of the bench, typical corner)
     - 13.12% (3.53 of 26.88 mW, clock 0.79 mW of the idle power)
     - at most 15%
   * - Cell mix
     - 71,114 cells, SLVT 1.47%
     - at most 28%
   * - Utilization at the floorplan
     - 52.00%
     - 52%
   * - Clock report, SS (extracted)
     - mean arrival 459 to 478 ps by group (spread 22.3 ps), skew 88 ps over the whole core
     -
   * - Clock report, FF (extracted)
     - mean arrival 249 to 278 ps by group (spread 28.8 ps), skew 81 ps over the whole core
     -

The shift IR figure replaces r11's 0.34%, which was read with the tree cells off the supply nets. The idle ratio rose
from r05's 6.0% (placed, no tree) to 13.1%, mostly because the tree of the always-on group now switches in idle.

Reading the paths
-----------------

Beyond the class queue paths that r13 takes up, the worst paths from other start points, read on the final database
with extracted parasitics at SS:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``e3_match`` to ``outstanding`` (select and clear)
     - -137.6
     - 0.94 ns of logic, launch clock 87 ps later than capture
   * - ``e3_match`` to ``e4_violating``
     - -98.3
     - the same loop
   * - ``log_status`` to ``u_verdict.entry``
     - -65.2
     - a 176 ps slew on an AND4 with 14 fF of wire, then a fanout of 27
   * - ``violation_ready`` (port) to ``violation_data``
     - -66.9
     - the port budget and the FIFO's read select
   * - ``egress_record`` to ``e3_candidate``
     - -27.2
     -

Not run
-------

The ECO stage was not run, since setup misses by 402 ps on this layout and r13 rebuilds everything after synthesis.
