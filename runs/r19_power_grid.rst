r19: power grid at the row ends and over the violation log
==========================================================

The functional IR script on r16r (r16g's routed database, finished without its ECO) read 3.53% on VDD at 1.25 times
the heaviest case, over the 3% limit:

.. code-block:: text

   analysis_power_mw 71.20, 1.25 times the power above
   VDD drop 24.70 mV 3.53%, below M9 15.20 mV, limit 3.0%, worst at FILLER_348_1034 (58.0, 96.4)
   VSS drop 19.50 mV 2.79%, below M9 14.80 mV, limit 3.0%, worst at FILLER_350_1034 (58.0, 96.7)

Method
------

The grid was ripped up (``pdngen -ripup``) on a copy of r16r's final database and built again with changed settings,
and the analysis of ``scripts/early_ir.tcl`` ran on it with r16r's workload SAIF, at 4 threads, about 10 minutes and
3.5 GB each. The signal wires stay as they were, so new straps overlap them; only the IR figures were read. Rebuilding
with unchanged settings gave a report and a VDD voltage file identical to r16r's, so the method adds no drop of its own.

Cause
-----

* The worst point is a single M1 and M2 rail, not the strap grid. The rows east of the middle queue column start at
  x = 57.42 um and the first VDD M5 strap is at 62.05 um, so their rails are fed from one side over 4.6 um. The macro
  clock buffer ``macro_clock_buffer_3`` (BUFx12f) sits at the row end. That rail reads 24.7 mV against about 12 mV on
  the rows above and below, and 13 mV again at x = 63 um. The rows beside the west and east columns have their first
  pair 1.3 and 2.4 um away and read 16.4 and 16.1 mV.
* With the row ends fed, the violation log's low SRAM at the east edge (x = 193 to 209.5 um) becomes the worst at
  22.7 mV. No bump column lies east of x = 160 um, so the nearest VDD bump is about 40 um away, and the SRAM has only
  three core M5 pairs over its M4 pins.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
     - VDD below M9
     - Worst VDD point
   * - r16r as routed
     - 24.70 mV, 3.53%
     - 19.50 mV, 2.79%
     - 15.20 mV
     - row end east of the middle column (58.0, 96.4)
   * - M5 pair at the row ends of all three columns
     - 22.70 mV, 3.24%
     - 17.90 mV, 2.56%
     - 10.50 mV
     - violation log, low SRAM
   * - the same, and M5 at 1.08 um over all four record SRAMs
     - 19.40 mV, 2.77%
     - 15.70 mV, 2.24%
     - 10.50 mV
     - violation log, low SRAM
   * - the same, with M5 at 2.7 um over the SRAMs
     - 20.90 mV, 2.99%
     - 15.90 mV, 2.27%
     - 10.50 mV
     - violation log, low SRAM
   * - row ends of all three columns, M5 at 1.08 um over the log pair only
     - 19.80 mV, 2.83%
     - 15.70 mV, 2.24%
     - 10.50 mV
     - violation log, low SRAM
   * - committed: row ends of the middle column only, M5 at 1.08 um over the log pair
     - 19.80 mV, 2.83%
     - 15.70 mV, 2.24%
     - 10.70 mV
     - violation log, low SRAM; next the trace's even SRAM at 18.7 mV

Fix
---

The floorplan lays one more M5 pair at a queue column's row ends where the first core pair is more than half the M5
pitch away, which of the three columns is only the middle one, and gives the violation log's two SRAMs the regfiles'
M5 at 1.08 um, joined to M6. Leaving the east column out keeps new straps out of the completion queue's pin channel,
where r18's detailed route left its last markers. The row ends beside the west and east columns read 16.4 and 16.0 mV
with the committed grid.

Costs, from the strap geometry only (no route was run on the variants): the row-end pair takes about 8 M5 tracks of the
middle column's pin channel over the core height, and the log pair's M5 about 100 tracks over the log column, where
power goes from about 7% to about 37% of M5.

Not checked
-----------

* pdngen reports 110 places without an M4 to M5 via over the log SRAMs, at their east edge where the last M5 pair runs
  past the ends of the M4 pins. The offset was not tuned to avoid them.
* The analysis puts the SRAMs' worst node at their centre; how it spreads a macro's current was not read, and the SRAM
  figures depend on it.
* The margin is 1.2 mV, and the row-end point follows where placement puts the macro clock buffers, so r19's routed
  database is read again with the functional IR script.
* Moving the bump lattice would help the east edge more than any grid below M8, but the lattice is the package's, so
  it was not tried.

Run to global route
-------------------

r19 ran with the grid above from r18's synthesized netlist (same RTL and synthesis settings) through global route at
8 threads, beside r18's detailed route (2 h 6 min):

.. code-block:: text

   Row-end M5 pair at 57.422 um, 4.44 um from the first core pair
   [WARNING PDN-0110] No via inserted between M4 and M5 ... (110 over the log SRAMs)

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - Cells after placement
     - 66,905
     - 66,843
   * - Mean insertion at SS, group spread
     - 392.1 ps, 6.5 ps
     - 391.2 ps, 9.8 ps
   * - Skew over the core registers at SS
     - 53.8 ps
     - 56.9 ps
   * - Global route overflow
     - 0
     - 0 (M5 at 24.6%, M6 at 36.1% of capacity)
   * - Setup at SS before and after repair
     - -9.8 ps, -10.1 ps (TNS -0.01 ns)
     - -4.6 ps, -10.0 ps (TNS -0.02 ns)
   * - Hold at SS and FF
     - met
     - met
   * - Cells after global route
     - 75,874
     - 75,665

The repaired global route is within 2% of the period with no overflow, so r19's detailed route can start from its
saved global route (``make route FLOW_BUILD=build/r19``). The new straps changed neither the tree nor the global
route's figures beyond run-to-run noise. The functional IR of r19 needs its routed database and was not run.
