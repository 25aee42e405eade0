Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases through
it. Only faults shown by a failing case were reported. The table keeps each finding with the fix now in the
Specification and the test or run that covers it. Run names in the last column are the bench runs (``+test=NAME``)
listed in design.json. The models are those of the Model checking document. Rows 21 to 24 were found after layout, at
the ports of the RTL, each with an input given cycle by cycle, and their fixes change the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - One held posted write makes both egress lanes violate in every cycle, and the single-port log passes one record
       per two cycles. A 4-entry FIFO overflowed in the third cycle with nothing counted, and the fourth record of the
       burst left 14 cycles after its header.
     - high
     - 8-entry FIFO. A violation with the same kind and j as a waiting record is merged into it as a count. Drops are
       counted and flagged lost in the next record. The longest burst within 12 cycles is stated (three records). One
       port stage on ``aon`` keeps the base latency at 9.
     - ``stream``, ``timeout`` (queue overflow)
   * - 2
     - Idle gating stopped the ring's core side, the registers, the memory test, the logger and reset. A ring read or
       a memory test start on a quiet link waited for the next TLP, and a core reset on a quiet link left
       ``violation_valid`` unknown.
     - high
     - ``orc_csr``, the bridge's core half and the gating control on ``aon``. The root gates are held open by reset, a
       pending bridge request, the memory test, records in flight, holes awaiting compaction and a due timeout.
     - ``bist``, ``workload`` (idle interval). The idle ratio script and the four-state reset simulation are not
       written yet.
   * - 3
     - With byte count bits [8:6] alone, the four completions of a 2 KB read at 512 B share one key, so C4, C1, C2, C3
       reads as in order.
     - high
     - Byte count bits [11:9] added to the completion discriminator. The XOR first chosen was later replaced by the
       modulo-8 sum (row 13).
     - ``completions``, message model
   * - 4
     - A posted key alias invented a violation. With A (no RO), X, B (RO) and A and B aliased, the legal egress order
       B, A, X matched A's header to B's entry and flagged it against X.
     - medium
     - RO bit in the posted key beside a 12-bit hash. An alias can then hide a reordering but not invent one.
     - ``completions``, message model
   * - 5
     - TLPs that end at the device (LTR, Set_Slot_Power_Limit, Type 0 configuration) left stale posted records that
       flagged every later header until the timeout. The device's own TLPs were reported as unmatched.
     - medium
     - The classifiers skip these types at both taps, and ``SKIP0`` and ``SKIP1`` cover others.
     - ``skip``
   * - 6
     - A header whose record was still queued (a completion passing 70 posted writes with RO, or a device faster than
       the ingress path) was reported unmatched and never checked. Its record then poisoned the window until the
       timeout.
     - high
     - Such a header is checked as having passed every outstanding window record, and its key waits in an 8-entry
       pending-match table read by the append compare. A full table is counted as unchecked.
     - ``pending``, pipeline model
   * - 7
     - A core reset during a ring access hung the ring or repeated the access after release. A ring reset made the
       core perform an access with reset values.
     - high
     - Each reset is synchronized into the other domain, either reset clears both halves of the bridge, and core
       registers answer with an error status while the core is in reset.
     - ``resets``
   * - 8
     - The limits bound some ports too kindly: no driver on clock and reset ports, a cell limit of 96,000 that lets
       synthesis reach 144,000 cells, no budget for functional ports in capture, and the 4 ns scan budget on a
       ``scan_en`` held constant.
     - medium
     - A port entry for every port now sets driver and load. The cell limit stays at twice the estimate because
       synthesis settings alone move the count by half. The 48,000 target is held by our own count and the window
       depth. Capture budgets of functional ports are not in the requirements and are set in the test SDC.
       ``scan_en`` keeps the scan budget, and the test clock stops while it changes.
     - ``signoff run --early`` in every mode in CI
   * - 9
     - The macro bands were narrower than their macros. Three 8.36 um columns with two 10 um channels needed 45.1 um of
       a 44.1 um band, and the east band left 8.7 um facing the pins.
     - high
     - Bands resized to 0.11, 0.27, 0.38 and 0.24 of the width from the LEF widths, with 12 um or more at each column's
       pin edge and the queue columns flush with the north edge. The queue band now holds 49.1 of 51.7 um and the
       east band 45.4 of 46.0 um.
     - Floorplan check script in CI, placement and global route of the first floorplan
   * - 10
     - With bumps at 25 um plus multiples of 50 um only eight bumps landed. One VSS bump served 38% of the core at 33 to
       43 mA, an estimated 4.3 to 5.7% drop against 2.4%.
     - high
     - Checkerboard bumps at 10 um plus multiples of 50 um (twelve bumps), nearly solid interleaved M8 and M9 straps,
       a denser grid over the regfiles, and an early IR analysis by region on the first placement.
     - Early IR analysis of the first placement (run r03: 1.57% VDD, 1.34% VSS). The sign-off IR check and the shift
       IR script come with the first full run.
   * - 11
     - M1 to M4 are blocked over the queue stacks and M8 is power, so horizontal signals over the stacks have M6 alone,
       about 790 tracks needed against 787.
     - medium
     - ``wmask_in`` tied in the wrapper, and about 50 um of free rows south of the stacks for the egress key broadcast.
     - Global-route overflow at the floorplan stage (run r02: 38, mostly M4 at the channel mouths, M6 5)

Also checked and found to hold were the area estimate and core size, the west-edge pin capacity (582 pins
against about 2,500 M4 tracks), the select-and-clear loop (about 0.78 ns at the slow corner with LVT cells, OCV and
uncertainty, which held only once synthesis kept its prefix trees, run r02), the E2 key compare (about 0.75 ns), the port budgets, and shift IR (the heaviest group draws about a
third of the functional power). These are hand estimates, not runs.

Second review
-------------

A second reading of the plan against the requirements gave six more cases. Each held for the plan as it stood. Each is
now fixed in the specification, the reference model and the RTL, and the bench run named in the table shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 14 14

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 12
     - With no non-posted credits, 64 stalled reads fill the window, and posted writes W1 to W20 (RO clear) legally
       pass them. Their records cannot enter the full window, W1 to W8 fill the pending-match table and W9 to W20 go
       unchecked. When the reads leave, the records of W9 to W20 stay outstanding, and the in-order W21 is reported as
       passing all twelve until the timeout.
     - high
     - The retire unit compares the pending-match table with the head record of each class queue and retires hits at
       the queue heads, up to two per cycle, also while the window is full.
     - ``pending``, pipeline model
     - Fixed in the RTL; the bench run passes
   * - 13
     - The completion key with the XOR of BC[11:9] and BC[8:6] gives 0 for both 4096 and 4032, and 4 for both 2048 and
       1984. A swap of the first two 64 B pieces of a 4 KB read goes unreported, and the plan's claim that any seven
       consecutive pieces differ was wrong.
     - high
     - The discriminator uses the modulo-8 sum of the two fields. Any seven consecutive pieces at 64, 128 and 256 B
       then differ, and all eight at 512 B.
     - ``completions``, message model
     - Fixed in the RTL; the bench run passes
   * - 14
     - A posted write retired on timeout later leaves the device. Its header finds no match and is checked as having
       passed every outstanding record, all younger than it, so the violation is false. Its key then holds a
       pending-match slot for ever, and eight such headers disable the table until reset.
     - high
     - Each table entry keeps the header's egress time. It expires, with a kind-4 report, once no record stamped
       before that time is queued or in flight. Violations of headers without a match are flagged unconfirmed.
     - ``timeout``, ``pending``, ``random``
     - Fixed in the RTL; the bench run passes
   * - 15
     - The scan ports are timed against group clocks divided inside the block, but neither a group clock nor the
       phase reaches a port, and the start phase is not defined. A tester one test clock out of step shifts wrong
       bits, and a ``scan_en`` change can fall between the edges of two groups. Static timing and a simulation with a
       known start both pass.
     - high
     - The phase generator starts with group 0 at the first edge after ``test_mode`` rises, and ``scan_phase`` on the
       south edge toggles at every group 0 edge.
     - ``scan``, and the scan shift simulation through every chain on the final netlist (``make final-checks``)
     - Fixed in the RTL; the bench run passes
   * - 16
     - A header misses in E2 one cycle before its record is appended. In the append cycle the header is in E3, so it
       is neither among the E2 headers nor in the table. Its record stays outstanding and later in-order headers are
       reported as passing it until the timeout. Only one cycle offset shows it.
     - medium
     - Appended records are also compared with the headers in E3 that have no window match, before the table write is
       visible. A hit retires the record and cancels the table write.
     - ``pending`` (every cycle offset), pipeline model
     - Fixed in the RTL; the bench run passes
   * - 17
     - A ring write has been done in the core and its acknowledge has not reached the ring side when ``rst_n`` pulses
       low for 3 ns. The core half clears and restarts within two core cycles, while the ring half still holds its
       request until its next ``ring_clk`` edge. The restarted core half takes the old request as new and does the
       write twice.
     - high
     - After either reset both halves stay cleared until each has seen, through its synchronizer, that the other is
       cleared. Each reset is captured asynchronously in the other domain, so a short pulse is never missed.
     - ``resets``
     - Fixed in the RTL; the bench run passes

Review of the mirrored queue columns
------------------------------------

The change that mirrors the queue columns (MY, pins east) was reviewed in the same way, from the requirements, the
plan and the change with the outline fixed at the freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - Mirroring does not lower the horizontal demand over the stacks. Each queue has 144 write and 144 read nets,
       and M6 is the only horizontal signal layer over a macro (about 1,050 tracks over a stack). With pins west a
       column is crossed by the writes of the columns east of it and the reads of itself and the columns west of
       it, and with pins east by its own writes and those east of it and the reads west of it: 432 nets over each
       column in both cases, so r14's overflow over the third column is not removed by the change.
     - medium
     - None yet. Write staging in the rows south of the stacks, entering each channel from the south, would take
       the over-stack demand to 0, 144 and 288 nets. It needs placement regions for the staging registers and is
       left for a later run. r16 judges the change by the read-data wire length, the congestion map and the worst
       paths at placement and global route.
     - r16 placement and global route
   * - 19
     - The third column's pin channel (79.08 to 91.08 um) lies in the window band, where the retire unit and head
       order sit, and takes 403 um2 at half density there.
     - low
     - None. The implementation has kept a half-density strip of the same width at the window band's west edge since
       r05, for the queue heads coming down from M6, and the channel takes that strip.
     - Floorplan check (keep-outs, pin sides)
   * - 20
     - The plan places no cell more than about 36 um from a bump of each rail. On the fixed outline, with bumps at
       10 um plus multiples of 50 um, the north-east corner is 84.4 um from the nearest bump of one rail.
     - medium
     - The distance is a property of the outline and the bump lattice, which the chip sets. Static IR is measured
       with the real feed points at every full run (r11b: 1.16% VDD and 1.33% VSS against 2.4%).
     - ``signoff`` ir at each full run
   * - 21
     - A header without a match leaves in the cycle in which a read enters, with nothing else queued. The read's
       record, stamped in the header's own cycle, was counted as older because its queue head was not yet loaded, so
       the header was checked, gave a violation naming an unrelated outstanding write and took a table entry.
     - medium
     - The oldest queued stamp is known exactly: a record is loaded at its head three cycles after its write, so the
       retire unit keeps the stamps of the last two cycles' writes. "Older" is decided by stamps alone, in E4 and in
       expiry.
     - ``pending`` (record two cycles before to two after the header, both lanes)
   * - 22
     - 64 B posted writes whose tag counts with the address: the reversed-tag fold gave 32 hashes over 1,024 writes,
       so the 49th write took the first one's record and its pass of it went unreported.
     - high
     - The posted hash is the remainder modulo a primitive polynomial of degree 12, with 4,096 distinct hashes over
       4,096 such writes at strides of 32 B to 4 KB.
     - ``rules`` (P0 to P48), ``make hash-check``
   * - 23
     - Eight headers of the device's own wait in the table while a forwarded header needs an entry. Entries expired
       one per cycle and only into a free result slot, so the forwarded header went unchecked and its record raised a
       violation against every later write until its timeout.
     - high
     - Every entry is tested for expiry every cycle, and expired entries move to an 8-place report queue. A header is
       refused only while all eight entries may still get a record. Under a long overload a report is dropped,
       counted and flagged lost, never a header left unchecked.
     - ``pending`` (forwarded header behind eight expiring entries, report queue overload)
   * - 24
     - A ring or core reset edge within tens of picoseconds of the other domain's clock edge reached its registers
       through an asynchronously cleared synchronizer and split the handshake: an access pending with no request (every
       later frame answered busy), an access done twice, or status 00 with stale data during a core reset.
     - high
     - Each reset reaches the other half only through a synchronizer on that half's clock, assertion included. A core
       reset raises the acknowledge only for an access in flight, and a served flag gives status 01 with the request's
       data. The ring half skips the first edge after its reset.
     - Crossing configuration in sign-off; ``resets`` (short ring reset in a long access, core reset around a read)
