Specification
=============

``orc`` is one PCIe transaction-ordering checker. It sees every TLP header that enters the device under test and every
header that leaves it, matches each egress header to the record of its ingress header, and reports each egress TLP
that has passed an older outstanding TLP against the ordering rules. The chip carries two of them, one for each
direction of the link. We build it flat in ASAP7 as one level, ``orc``, at a core clock of 1.0 GHz. The Interface
document gives the ports, the registers and the behaviour seen at them. Here we give the design behind that behaviour.
Sizes are for ``WINDOW_DEPTH = 48``, the depth set at the first synthesis.

Function
--------

The core clock is the capture front-end's word rate (32 GT/s times eight lanes over a 256-bit word). Each tap gives up
to two headers per cycle and cannot be stalled, so every unit on the header path takes two headers in every cycle.

* Ingress headers are classified, stamped with the time and written as 64-bit records into one queue per class.
* A retire unit moves records from the queue heads, in age order, into a window of the ``WINDOW_DEPTH`` (48) oldest outstanding
  records.
  The window is held in flops because the comparator matrix reads every entry in every cycle.
* Both egress headers of a cycle are compared with every window entry. A match clears its entry in the same cycle, so
  the next header never takes it again. The rule check then looks at the outstanding entries older than the match.
* Violations are built into 128-bit records, pass an 8-entry FIFO and the violation log, and leave on the stream port.
* The register ring runs on its own clock. It carries the rule enables, counters, log and trace readout, and the start
  and result of the memory test.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 38

   * - Unit
     - Instances (module)
     - Clock
     - Work
   * - Port registers
     - ``u_ingress_input``, ``u_egress_input`` (``orc_tap_input``)
     - ``clk_aon``
     - Register both taps. Lane 0 is older than lane 1 of the same cycle.
   * - Classifiers
     - ``u_ingress_classifier``, ``u_egress_classifier`` (``orc_classifier``)
     - ``clk_g0``
     - Class, key and rule fields. Drop bad framing, skip terminating types, attach the time stamp.
   * - Timestamp
     - ``u_timestamp``
     - ``clk_aon``
     - Free-running 32-bit count of core cycles.
   * - Checker
     - ``u_checker`` (``orc_checker``)
     - ``clk_g0`` to ``clk_g2``
     - Three class queues, retire unit, window, comparator matrix, pending-match table.
   * - Verdict
     - ``u_verdict``
     - ``clk_g3``
     - Violation records, 8-entry FIFO with merge and drop.
   * - Violation log
     - ``u_violation_log``
     - ``clk_g3``
     - 256 records in the log pair.
   * - Logger
     - ``u_logger``
     - ``clk_g3``
     - The 128-bit valid/ready stream.
   * - Egress trace
     - ``u_egress_trace``
     - ``clk_g3``
     - The last 512 egress records in the trace pair.
   * - Ring node and bridge
     - ``u_ring_node``, ``u_ring_bridge``
     - ``ring_clock``, ``clk_aon``
     - The daisy chain, and one handshake crossing into the core domain.
   * - Registers
     - ``u_csr``
     - ``clk_aon``
     - Control, counters, readout handshakes, memory test start and status.
   * - Memory test
     - ``u_bist``
     - ``clk_aon``
     - March C- of all ten macros through their wrappers.
   * - Clock control
     - ``u_clock_control``
     - ``clk``
     - Five root gates, ring clock mux, shift phase generator, ``scan_phase``.
   * - Reset synchronizers
     - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - ``clk_aon``, ``ring_clock``
     - Asynchronous assertion, release after two edges. The bridge takes each into the other domain through an
       ``orc_sync``.

Every macro, clock gate, clock mux and synchronizer sits behind one of the wrappers ``orc_regfile_128x64``,
``orc_sram_256x64``, ``orc_clock_gate``, ``orc_clock_mux``, ``orc_sync`` and ``orc_reset_sync``. Every unit drives a
``busy`` bit from registered state. It is high while the unit holds work in motion, and it keeps the gated clocks
running (see Clocks, modes and resets).

Pipeline
--------

Cycle n is the cycle in which an egress header is at the port. Each stage registers its result at the end of its
cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 70

   * - Stage
     - Cycle
     - Clock
     - Work
   * - E0
     - n
     - ``aon``
     - Port register.
   * - E1
     - n+1
     - ``g0``
     - Classify, build the key and the rule fields.
   * - E2
     - n+2
     - ``g1``, ``g2``
     - Key compare of both headers with every entry (match vectors ``M0``, ``M1``), candidate vectors for each
       rule, compare with the records appended in this cycle.
   * - E3
     - n+3
     - ``g2``
     - Select and clear, the one-cycle loop. A header without a match is compared with the records appended in this
       cycle, and its pending-match entry is written at the end of the cycle.
   * - E4
     - n+4
     - ``g2``
     - Rule check. Result slots registered.
   * - E5
     - n+5
     - ``g3``
     - Violation record, merge, FIFO write at the end of the cycle.
   * - E6
     - n+6
     - ``g3``
     - Log write, both halves.
   * - E7
     - n+7
     - ``g3``
     - Log read.
   * - E8
     - n+8
     - ``g3``
     - Output register. ``violation_valid`` is high in cycle n+9.

An isolated violation reaches the port 9 cycles after its header, three cycles inside the limit of 12. We keep those
three cycles as margin for timing closure. The log's rate limits bursts (see Verdict, log and bursts).

On the ingress side a header is registered in cycle n, classified in n+1 and written to its queue at the end of n+2.
The head read, the age merge and the append follow. While no older record waits in the queues, a record is in the
append stage in cycle n+6 and outstanding from n+7. An egress header reaches E2 two cycles after the port. A TLP that
the device forwards five or more cycles after its ingress therefore finds its record in the window. At four cycles
its header takes the record as it is appended, with its violations flagged unconfirmed, and at one to three cycles
the header is handled as a header without a match.

Hand estimates at the slow corner, with LVT cells, 5% OCV and the 30 ps uncertainty, put the select loop at about
0.78 ns and the E2 key compare at about 0.75 ns. The timing of the first placement gives the real figures.

Records and keys
----------------

The record layout, the field positions and the hash are given in the Interface document (Records and keys). The key is
the class, the requester ID and a 13-bit discriminator:

* non-posted: the tag and address bits [8:6]
* completion: the tag and ``(BC[11:9] + BC[8:6]) mod 8``
* posted: the RO bit and a 12-bit hash of tag, length, address and DW1 [7:0]

A header that the device forwards unchanged builds the same key at egress as its record at ingress, so it matches its
own record.

The completion discriminator must keep the pieces of one split read apart, because the completion order rule is
checked between records of one requester ID and tag. We use the modulo-8 sum of the two byte-count fields, not their
XOR. Within one 512 B block a 64 B piece lowers ``BC[8:6]`` by one. At a block boundary ``BC[8:6]`` wraps from 0 to 7
while ``BC[11:9]`` drops by one, and the XOR can give the same value on both sides.

.. list-table:: Adjacent 64 B pieces at a block boundary
   :header-rows: 1

   * - Byte count
     - Code
     - BC[11:9]
     - BC[8:6]
     - XOR
     - Sum mod 8
   * - 4096
     - 0x000
     - 0
     - 0
     - 0
     - 0
   * - 4032
     - 0xFC0
     - 7
     - 7
     - 0
     - 6
   * - 2048
     - 0x800
     - 4
     - 0
     - 4
     - 4
   * - 1984
     - 0x7C0
     - 3
     - 7
     - 4
     - 2

With the XOR a swap of the first two pieces of a 4 KB read goes unseen. The sum falls by a fixed step for each piece
(one or two at 64 B, two or three at 128 B, four or five at 256 B), so any seven consecutive pieces at 64, 128 and 256 B
have different keys. At 512 B only ``BC[11:9]`` changes, so all eight pieces of a 4 KB read differ.

The RO bit in the posted key keeps a legal RO reordering from pairing a header with the entry of a record whose RO
differs, which would invent a violation (see Aliasing).

Window and comparator matrix
----------------------------

Order
~~~~~

The window holds up to ``WINDOW_DEPTH`` records in age order by position, entry 0 the oldest. Age is the time stamp, then the lane.
Because position is age, we get three things for free:

* the oldest match is the lowest-numbered match
* "older than entry k" is the mask of the entries below k
* only entry 0 can reach the timeout

The loop
~~~~~~~~

The select and clear in E3 is the one loop of the design that must close in one cycle:

.. code-block:: text

   sel0     = first(M0 & out)
   sel1     = first(M1 & out & ~sel0)
   out_next = shift(out & ~sel0 & ~sel1) | appended

``out`` holds the outstanding bits. Header 1 sees the clear made for header 0 in the same cycle, and the next cycle's
headers see both. The compaction selects behind ``shift`` come from registered state, so the loop path is two ``WINDOW_DEPTH``-bit
priority selects and a 3:1 mux per entry. The ``out`` vector as seen by each header is kept for its rule check in E4.

Compaction and hole quarantine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cleared entry leaves a hole. Compaction removes up to two holes per cycle, and only holes that are at least two
cycles old. The rule check in E4 and the record build in E5 still read the fields of entries that a later header may
clear, and the quarantine keeps each such record in place until they have read it. Every vector that names window
positions and is still in flight (match vectors, candidate vectors, the selected entry, the ``out`` vector as seen)
is shifted in step with each compaction.

Appended records
~~~~~~~~~~~~~~~~

The retire unit appends up to two records per cycle above the highest occupied entry. Holes count as occupied until
compaction removes them. An appended record is compared in its append cycle with:

* the headers in E2
* the headers in E3 that have no window match
* the pending-match table

An appended record counts as younger than every window record, so a header that also matches an outstanding window
record takes that one. When the appended record is the header's only match, the record is retired at once. It never
becomes outstanding for any header, and it frees the header's table entry or cancels its table write. The header is
handled as a header without a match whose record has arrived. It is checked against every outstanding window record
and its violations are flagged unconfirmed, but no table entry is kept for it.

The E3 compare closes the gap of one cycle in which a header has missed in E2 and its table entry is not yet
written. Without it a record appended in that cycle would stay outstanding, and every later header forwarded in order
would be reported as passing it until the timeout.

Rule check
~~~~~~~~~~

The rules and their exemptions are those of the Interface document (Checking). We evaluate them in two steps. In E2,
for each header and each entry j, the matrix forms one candidate bit for the rule that applies to the pair of
classes, with the exemption folded in:

.. list-table::
   :header-rows: 1

   * - Kind
     - h
     - Candidate bit of entry j
   * - 0
     - posted
     - j posted, and neither h.RO nor (h.IDO and the requester IDs differ)
   * - 1
     - non-posted
     - j posted, and not (h.IDO and the requester IDs differ)
   * - 2
     - completion
     - j posted, and neither h.RO nor (h.IDO and h's completer ID differs from j's requester ID)
   * - 3
     - completion
     - j a completion with h's requester ID and tag

In E4 the candidate vector is ANDed with the rule enables, with ``out`` as seen by the header, and with the mask below
the selected entry (all ones for a header without a match). The lowest set bit names the oldest j. For a given class
of h at most one rule applies to each j, so the kind follows from j's class.

Headers without a match
~~~~~~~~~~~~~~~~~~~~~~~

A header can find no window record for three reasons: its record is still queued or on its way to the window, its
record was retired on timeout or dropped, or it never had one. We cannot tell them apart at E3, so:

* A header without a match while an older record is queued, on the ingress path or between the queues and the window
  is checked as having passed every outstanding window record. Its violations are flagged unconfirmed. Its key,
  lane and egress time stamp are written to the pending-match table (8 entries). Lane 0 is served before lane 1.
* A header without a match while no older record is queued or in flight is reported as unmatched at once (kind 4)
  and is not checked.
* A header that finds all eight entries held by headers whose entries have not expired is neither checked nor held.
  It is counted in ``UNCHECKED``.

"Older" compares time stamps, so a record stamped in the header's own cycle is not older. We compare two stamps through
their 32-bit difference taken as a signed number, which is right while every record is younger than 2^31 cycles. A
record is loaded at its queue head three cycles after its write, or waits behind an older loaded head, so only the
records written in the last two cycles can be queued with no head loaded. The retire unit registers their stamps, and
the oldest queued stamp is the oldest loaded head's, or else the older of those writes.

Every cycle the table is compared with the head record of each class queue and with the appended records. A queue
head that hits an entry is retired at the head. It never enters the window, and the entry is freed. The retire unit
does this for up to two records per cycle, also while the window is full. A header whose record is queued behind a
full window is therefore held only until its record reaches the head of its queue. If one record hits several
entries, the entry with the oldest egress time takes it.

An entry expires when no record with a time stamp below its egress time is left in the queues, on the ingress path or
between the queues and the window. No record can match it after that. Every entry is tested in every cycle. The two
oldest expired entries leave the table in each cycle for a report queue of eight places, from which their unmatched
reports (kind 4) take the result slots that the E4 headers leave free, two per cycle. A header whose record timed out or
never existed therefore cannot keep another header out of the table. Only when the report queue is full does a new
header take the entry of an expired header that is still in the table. That header's report is then dropped, counted in
``VIOLATIONS_DROPPED`` and ``UNMATCHED``, and flagged lost in the next record that enters the FIFO, as a record that
finds the FIFO full is. This needs more than two results per cycle over a long stretch: with three per cycle in a test
outside the bench, the first report was dropped after 16 headers without a record. A kind-4 report carries the header's
key, lane and time stamp, and these equal the h fields of any unconfirmed violation found for the same header. A reader
pairs the two and discards the violation. Kind-4 reports are sent only while ``CONTROL.UNMATCHED`` is set, so with it
clear an unconfirmed violation stays unresolved.

Retire unit
~~~~~~~~~~~

Each class queue keeps its next four records in flops (the two heads and the two behind them) and reads its regfiles
at a registered fetch pointer, so the regfile read address never waits for the cycle's pop. When a record comes back
while the four places are full, it is dropped and the fetch pointer steps back to read it again. The retire unit
merges the three queues' heads in age order. Each cycle it does, in this order of priority:

* retire queue heads that hit the pending-match table, up to two
* append up to two records to the window while it has room
* retire the window head on timeout

The head claims are the longest logic of the core, since a claim decides the pops, and the pops decide which records
the four places hold next. The key compares are therefore made a cycle ahead and registered. Each waiting key (eight
table entries, the two staged lanes and the two E4 headers) is compared with every record that can be a head of its
class queue after the next edge (the four places and the two regfile outputs), using the keys and classes that the
table and E4 will hold then, and the queue's own selects for the next heads pick the results. The claims then start
from flops. The table writes each entry's class into a register of its own at allocation, so the claims read the
class of a header still in a staging lane from flops as well. The compare gives exactly the result of comparing the
keys with the heads in the cycle of the claim.

The age order of the heads is found the same way. Each queue names the records at its head pointer and the three
positions behind it, wherever they are held (a place or a regfile output). After pops of a and b, the heads of two
queues are the records at positions a and a + 1 of one and b and b + 1 of the other, so every pair of positions from
different queues is compared a cycle ahead (15 compares for each of the three pairs of queues, position 3 against
position 3 never being needed), and the registered pop counts select the results. The merge then starts from flops
as well.

The timeout compare reads entries 0 and 1, so a hole at entry 0 does not hold back the record behind it. A record
that reaches its timeout with more holes below it waits until compaction, two holes a cycle, has brought it to entry 0
or 1. It is retired no earlier than the cycle in which ``TIME`` minus its time stamp reaches ``TIMEOUT``, and within two
cycles of that when it is already the oldest entry. With a compare on entry 0 alone the pipeline model found a case
five cycles late (three holes below a due record), which is why entry 1 is read too. A header that selects the head in
the cycle of its timeout wins, and no timeout is counted, so a record is never retired twice.

Limits
~~~~~~

* A TLP that passes more than ``WINDOW_DEPTH`` older outstanding TLPs is checked against the ``WINDOW_DEPTH`` oldest.
* A header goes unchecked only when its record waits behind an older queued record whose header has not left, and eight
  such headers already wait. Its record later enters the window and stays outstanding until its timeout, so later
  headers can be flagged against it. ``UNCHECKED`` counts these headers, and a reader must treat violations reported
  while it rises with care. A header without a record counts among the eight while an older record is still queued,
  since the table cannot tell it from one whose record is queued, and never once its entry has expired.
* A full class queue drops the record and counts it in ``QUEUE_OVERFLOWS``. Its header finds no match later.

Aliasing
--------

Two outstanding records alias when their keys are equal. Matching takes the older one first, so an alias can hide a
reordering and never invents one. Leaving aside headers without a match, a sequence in which no TLP breaks an enabled
rule gives no violation, whatever keys alias, provided no requester reuses a tag while a request with it is
outstanding (a PCIe rule). The argument runs by class:

* Completions with equal keys have one requester ID and tag, so they belong to one request, and the completion order
  rule forbids any reordering among them. In a legal sequence they leave in age order and each matches its own record.
* Non-posted requests with equal keys have one requester ID and tag. A requester reuses a tag only after the
  completion, which comes after the request has left the device, so both cannot be outstanding at once.
* Posted TLPs with equal keys have one requester ID and one RO value. The younger may pass the older only with RO set,
  and then both carry RO, which exempts both headers from the only rule a posted header is checked by. A later header
  then finds the younger record outstanding in place of the older one. Both have the same class and requester ID, so
  the rule outcome is the same, and a header between them in age sees fewer older records, not more.

When two aliased records leave in reverse order, the alias hides:

* the reordering of the two records themselves
* the records between them that the younger one passed, because its header is checked from the older one's position
* for later headers, a record between the two, and the exact j named (the other record of the pair can be named)
* the pass of a third TLP over the older record, once a header has taken that record in place of its own (found by the
  message model)

The aliases that occur are completion pieces of one request that are seven or more pieces apart at 64, 128 or 256 B
(never at 512 B for a read of up to 4 KB), a short first piece and a later piece of a read that starts off a piece
boundary (a 96 B read at offset 0x20 in 64 B pieces gives byte counts 96 and 64, one key), and posted TLPs of one
requester with equal RO and equal hash. Where a requester breaks the tag rule, an alias of two non-posted requests can
invent a report. The message model and the bench run ``completions`` must show the stated cases.

The posted hash (Interface, Records and keys) is a linear map of rank 12 from the 58 bits of P onto 12 bits, so each
hash value is taken by 2^46 vectors and two posted TLPs whose P differ at random share a hash with a chance of one in
4,096. Traffic is not random, so the likely patterns are checked by ``scripts/posted_hash_aliases.py`` (``make
hash-check``, run in CI):

* Writes whose tag counts from 0 in step with the address from an aligned base, at strides of 32 B to 4 KB, keep 4,096
  distinct hashes over 4,096 writes.
* With the base and the first tag drawn at random, 927 of 9,072,000 pairs of writes within 64 of each other alias, 0.42
  in 4,096.

Verdict, log and bursts
-----------------------

The verdict builds one record per result slot in E5 and writes up to two records per cycle into an 8-entry flop FIFO.
A violation whose kind and j (time stamp and lane) equal those of a record still in the FIFO is merged into it as a
count. One held posted write otherwise gives two violations in every cycle, all against the same j. A violation that
finds the FIFO full and cannot merge is dropped, counted, and flagged lost in the next record.

The log pair is single-ported and holds each 128-bit record as two 64-bit halves, so it passes one record every two
cycles, a write and then a read. For a burst we take the records that enter an empty FIFO and log until both are empty
again, with ``violation_ready`` held high. Let n be the port cycle of the first header. Record k of the burst (k from
0) then leaves the port in cycle n + 9 + 2k at the earliest, and exactly then while the headers come at the full rate.
Headers arrive at most two per cycle, so the header of record k reached the port in cycle n + floor(k/2) or later.

.. list-table:: Burst at the full header rate
   :header-rows: 1

   * - Record k
     - Header at the port
     - Record at the port
     - Latency (cycles)
   * - 0
     - n
     - n+9
     - 9
   * - 1
     - n
     - n+11
     - 11
   * - 2
     - n+1
     - n+13
     - 12
   * - 3
     - n+1
     - n+15
     - 14

The latency of record k is at most 9 + 2k - floor(k/2), which is 12 or less for k up to 2. The longest burst that
always meets the 12-cycle bound is therefore three records. Merged violations add no record. A ring read of
``LOG_DATA*`` takes one log cycle and delays the logger by one cycle, so the bound holds for bursts without such a
read.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Instances
     - LEF size (um)
     - Area (um2)
     - Accesses per cycle at full load
     - Power at full load
   * - Class queues, even and odd bank per class, 256 records per class
     - ``fakeregfile_128x64`` (two-port)
     - 6
     - 8.36 x 33.6
     - 280.9 each
     - one write and one read per bank
     - 6 mW each
   * - Egress trace, even and odd, 512 records
     - ``fakeram_256x64`` (single-port)
     - 2
     - 16.72 x 42.0
     - 702.2 each
     - one write per macro, readout only while frozen
     - 3 mW each
   * - Violation log, low and high half, 256 records
     - ``fakeram_256x64`` (single-port)
     - 2
     - 16.72 x 42.0
     - 702.2 each
     - one write or one read per macro
     - 3 mW each

The ten macros cover 4,494.3 um2 and draw at most 48 mW at full load. The queue wrappers tie ``wmask_in`` high, since
records are written whole. Both macros have abstract views at the typical corner only, so every macro timing and power
figure in this project is an estimate. We take each macro as 3 mW at one access per cycle.

The memory test writes and reads all ten macros at once, one operation per cycle. March C- makes ten operations per
address, so 256 addresses take 2,560 cycles, inside the 4,000 cycles that the Interface document allows. The regfiles
ignore operations at addresses 128 and above.

Clocks, modes and resets
------------------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Modes
     - Period
   * - ``core_clk``
     - port ``clk``
     - func
     - 1.000 ns
   * - ``ring_clk``
     - port ``ring_clk``
     - func
     - 10.0 ns, asynchronous to ``core_clk``
   * - ``test_clk``
     - port ``clk``
     - shift, capture
     - 2.5 ns
   * - ``test_clk_g0`` to ``test_clk_g3``
     - root gate output of group N
     - shift, capture
     - 10.0 ns, edges {1 2 9} shifted by 2N, so group N rises 2.5N ns after group 0

Every clock takes 30 ps of setup and 8 ps of hold uncertainty. The modes are ``func`` (``test_mode`` 0, ``scan_en``
0), ``shift`` (1, 1) and ``capture`` (1, 0). Capture pulses each group once per 10 ns, as in shift.

Root gates
~~~~~~~~~~

The clock enters at ``clk`` on the west edge and runs to ``u_clock_control`` at the centre of the core. Five root gates
(``orc_clock_gate`` instances) sit together there and drive the whole core domain. Their subtrees are balanced to one
insertion delay, so the gating changes neither the 1 GHz skew nor hold in shift, and paths between the five clocks are
ordinary single-cycle paths.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Enable in func
     - Enable in test
     - Drives
   * - ``u_root_aon``
     - ``clk_aon``
     - 1
     - ``phase == 0``
     - Port registers, timestamp, ``orc_csr``, core half of the bridge, wake logic, ``orc_bist``, core reset
       synchronizer
   * - ``u_root_g0``
     - ``clk_g0``
     - ``!gating_enable | wake | reset``
     - ``phase == 0``
     - Classifiers, class queues and their write staging
   * - ``u_root_g1``
     - ``clk_g1``
     - as ``g0``
     - ``phase == 1``
     - Retire unit, window entries 0 to 31
   * - ``u_root_g2``
     - ``clk_g2``
     - as ``g0``
     - ``phase == 2``
     - Window entries 32 to 63, comparator matrix, select loop, rule check, pending-match table
   * - ``u_root_g3``
     - ``clk_g3``
     - as ``g0``
     - ``phase == 3``
     - Verdict, FIFO, violation log, logger, egress trace

``gating_enable`` is ``CONTROL`` bit 8, and ``STATUS`` bit 16 shows the gates open. The test enables of the root gates
are tied low. The data registers and counters on ``clk_aon`` have leaf gates with ``scan_en`` on their test enable, so
in idle only a few hundred flops are clocked.

Wake conditions
~~~~~~~~~~~~~~~

In func the wake logic holds ``g0`` to ``g3`` open while any of these holds:

* a registered valid bit in either port register
* a ``busy`` bit of any unit, which covers records moving between the port registers and the output port, holes
  awaiting compaction, pending-match entries and records in the FIFO, log or logger (records resting in the window do
  not count)
* the core reset
* a ring bridge request pending in the core half
* the memory test running
* the window head due for its timeout (``head_due``)

The enable of ``g0`` to ``g3`` is one register on ``clk_aon`` beside the root gates, which takes
``!gating_enable | wake | reset`` at every edge, so the gates' enable path starts at a register and not at leaf
registers deep in the tree. A term that can rise while the gates are closed therefore enters one cycle early: the
ports' own valid bits (so the edge that registers a header also opens the gates for the next edge, when the port
registers hand it on), the bridge's start of an access, and the head timeout compared one timestamp ahead
(``TIME + 1``). Every other term rises only at an edge of an open gate, while an older term still holds the enable,
and the gates stay open for one edge after the last term falls. A write of ``gating_enable`` takes effect one edge
later. A core reset opens the gates from the first edge at which it is seen, and every reset lasts at least two edges
of ``clk_aon`` (the synchronizer's release), so each group sees at least one reset edge. The clock tree of ``aon`` is
never gated in func.

Phase generator and ``scan_phase``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 2-bit counter ``phase`` on the ungated ``clk`` is held at 0 while ``test_mode`` is low and counts every edge while it
is high. Group N's root gate is enabled while ``phase == N``, and ``aon`` pulses with group 0. The start is therefore
defined. The first rising edge of ``clk`` after ``test_mode`` rises clocks group 0, the next group 1, and so on. The
flop behind ``scan_phase`` is clocked by ``clk_g0``. It toggles at every group 0 edge in test mode and is held at 0 in
func, so the tester can find group 0's edges at a port and place ``scan_in``, ``scan_out`` and ``scan_en`` changes
against them.

Ring clock in test mode
~~~~~~~~~~~~~~~~~~~~~~~

``u_ring_mux`` (``orc_clock_mux``) gives the ring domain ``ring_clk`` in func and ``test_clk_g3`` in test mode, so the
ring flops shift with group 3. ``test_mode`` changes only while both clocks are stopped, so the mux needs no glitch
protection.

Resets
~~~~~~

Each domain has its own active-low reset, ``rst_n`` for the core and ``ring_rst_n`` for the ring. Each is asserted
asynchronously and released through an ``orc_reset_sync`` after two edges of its clock. The logic uses the
synchronized reset synchronously, so every flop can become a scan flop without a reset pin. The root gates are open
during reset. The rules are:

* No port accepts a transfer while the logic behind it is in reset. Tap headers are ignored and ``violation_valid`` is
  low during a core reset, and ``ring_out_valid`` is low during a ring reset.
* A core reset returns every core register and counter to its reset value, restarts ``TIME`` at 0 and empties the
  checker. While the ring side sees it, the ring node answers accesses to core registers with status 01.
* A ring reset leaves the core registers as they are.
* Each domain's synchronized reset reaches the other half of the bridge only through an ``orc_sync`` on that half's
  clock, assertion included, and no flop of one domain is cleared by the other domain's reset. The other half sees the
  reset from two or three of its clock edges after assertion until two or three after release. A core reset shorter
  than a ``ring_clk`` period can pass unseen by the ring half.
* A ring reset clears the ring half. The core half raises its acknowledge while it sees the ring in reset, and lowers
  it only when it sees the ring out of reset, the request low and no access in flight. The ring half skips the first
  edge after its reset, so that the first acknowledge sample it uses was taken after the core half raised it, and then
  stays cleared until it sees the acknowledge low.
* A core reset clears the core half. It raises the acknowledge only while the core half sees a request or has an
  access in flight, and never lowers it. Such an acknowledge is answered with status 01 and the request's data,
  because ``served``, which takes ``csr_done`` when the acknowledge rises, is then 0. An acknowledge given before the
  reset keeps the access's own status and read data.
* An access in flight at either reset is therefore done once or not at all, and never repeated.

Without the last three rules a core reset of a few nanoseconds, which the ring half may not see, could clear and
restart the core half while the ring half still held its old request. The restarted core half would then perform the
access a second time, or the ring half would take the reset's acknowledge as the answer to an access that was never
made.

Test
----

The core's flops form four groups, one for each root gate, with ``aon`` in group 0 and the ring domain in group 3. Each
group has four chains on ``scan_in`` and ``scan_out``, chain N in group N / 4.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock in test mode
     - Rises after group 0
     - Chains
     - Contents
   * - 0
     - ``test_clk_g0``
     - 0 ns
     - 0 to 3
     - ``aon`` and ``g0`` flops
   * - 1
     - ``test_clk_g1``
     - 2.5 ns
     - 4 to 7
     - ``g1`` flops
   * - 2
     - ``test_clk_g2``
     - 5.0 ns
     - 8 to 11
     - ``g2`` flops
   * - 3
     - ``test_clk_g3``
     - 7.5 ns
     - 12 to 15
     - ``g3`` flops and the ring domain

* In shift a 400 MHz test clock enters at ``clk``, and each group shifts at 100 MHz. The stagger spreads the shift
  current over four quarter-period windows, because the probe pod's supply is shared.
* A chain holds only its own group's flops and is ordered by placement. No chain ends on a synchronizer's first stage.
* All flops are on chains except the phase counter, the ``scan_phase`` flop and the asynchronous-reset flops of the
  reset synchronizers, for which the library has no scan equivalent.
* Scan ports are timed against their own group's clock. ``scan_en`` changes only while ``clk`` is stopped.
* The RTL has the scan ports with ``scan_out`` tied low. Our own script replaces flops by scan flops and stitches the
  chains on the placed database.

The scan insertion run gives the flop count and the chain length of each group.

The macros' enables are not held in shift. The control flops behind them shift like any other, so the macros see
random reads and writes while the chains load, about 4.8 mW of group 0's shift window in r11. Their contents are of no
use after a scan test, since the memory test covers the arrays, and shift IR meets its limit with these accesses
counted (r11: 2.19% VDD, 1.84% VSS against 3%). Holding the enables would take ``scan_en`` into every macro wrapper,
an RTL change after the freeze for a target that is met. The shift IR figure of each full run must keep that margin.

Area
----

The window depth is the parameter ``WINDOW_DEPTH``, 64 as planned and 48 to 96 as accepted. It is set once, at the first
synthesis, to bring the cell count nearest 48,000. The budget below was the estimate at 64. The first synthesis gave
65,511 cells at 64 and 56,248 at 48, so the depth is 48 and the block stays about 17% over the estimate (run r01 in
runs/). The floorplan is sized from the synthesized area.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - Window entries, compaction and append muxes
     - 17,000
   * - Key and rule compares, two headers by 64 entries
     - 12,000
   * - Select loop, rule reduction, verdict
     - 3,000
   * - Port registers, classifiers, timestamp
     - 4,000
   * - Queues and retire unit
     - 4,000
   * - Trace, log, logger
     - 2,000
   * - Ring node, bridge, registers, counters
     - 4,000
   * - Memory test
     - 1,500
   * - Clock control and resets
     - 500
   * - Total
     - 48,000

About 480 cells move with each window entry.

Floorplan
---------

Core size
~~~~~~~~~

Utilization is standard-cell area plus macro area over core area at the floorplan. The plan sized the core from the
cell estimate (48,000 cells at 0.155 um2 and 4,494 um2 of macros, 191.6 x 119.8 um). Until the RTL freeze each
netlist was given its own outline at 52%. From r16 on the outline is fixed in the block's setup at the one that 52%
gives the netlist of r15, so that every later netlist lands in the same outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Cells and macros, r15
     - synthesized netlist
     - 13,963 um2 (r16's netlist: 13,963 um2)
   * - Core at 52%
     - 13,963 / 0.52
     - 26,852 um2
   * - Core, 1.6:1, on the site grid
     - 3,840 sites of 0.054 um, 481 rows of 0.270 um
     - 207.360 x 129.870 um (1.597:1)
   * - Die
     - core and 2.16 um (8 rows) on every side
     - 211.680 x 134.190 um, 28,405.3 um2

The floorplan check reports the utilization that each netlist gives in this outline and fails when it is more than
3 points off 52%. The changes after the freeze moved the synthesized cell count by up to 6% (64,731 cells in r13,
68,694 in r15), which is 3 points at 52%. A larger change needs a new outline, which the specification's limits
would then have to follow.

Bands
~~~~~

The data flow runs west to east, and the bands are sized from the macros' LEF widths plus a channel of at least 12 um
at each column's pin edge for hold buffers and staging. Positions are from the core's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Band
     - Share of width
     - x (um)
     - Contents
   * - West
     - 0 to 0.11
     - 0 to 22.81
     - Tap pins, port registers, classifiers, timestamp, queue write staging (``aon``, ``g0``)
   * - Queue
     - 0.11 to 0.38
     - 22.81 to 78.80
     - Three queue columns, one per class, each an even-over-odd pair, with their pin channels to the east. Below
       them ``orc_csr``, the memory test and the egress key broadcast.
   * - Window
     - 0.38 to 0.76
     - 78.80 to 157.59
     - The completion column's channel, then the retire unit and head order at the west edge, window entries 0 to
       31 (``g1``) and 32 to 63 (``g2``), select loop in the middle, clock control at the core centre (103.7, 64.9).
       Holds the trace column's channel.
   * - East
     - 0.76 to 1.0
     - 157.59 to 207.36
     - Trace pair and log pair in two columns. Verdict, FIFO, logger and ring node (``g3``) in the rows below them.

* The queue band is 55.99 um wide. The columns take 3 x 8.36 um, flush with the band's edges, and leave two
  channels of 15.40 um between them.
* The east band is 49.77 um wide and holds 2 x 16.72 + 12 = 45.44 um, with 4.33 um between the trace column and
  the log column's channel.

Macro placement
~~~~~~~~~~~~~~~

Every macro is placed on the manufacturing grid and flush with the north edge. The queue columns are mirrored (MY),
so that their pins face east. Each queue's read data, head candidates and read addresses then run from its pin edge
toward the retire unit and head order at the window band's west edge, over the channel rather than across its own
column. Up to r15 the columns were placed R0 with their pins on the west edge. The queues' head registers were then
placed east of the columns, at x = 60 to 80 um, and every read path crossed its own macro on M5 to M7, sharing the
channels with the next column's pins, where r14's global route left its last overflow. The write data comes from the
west band, so it now crosses the columns instead, but it leaves registers in the west band and has the whole cycle.
The trace and log columns stay R0 (pins west), with the log column against the east edge.

.. list-table::
   :header-rows: 1

   * - Column
     - Orientation
     - Macro x (um)
     - Pin channel x (um)
     - Odd or low macro y (um)
     - Even or high macro y (um)
   * - Posted queue
     - MY
     - 22.84
     - 31.50 to 43.50
     - 62.59
     - 96.24
   * - Non-posted queue
     - MY
     - 46.60
     - 55.26 to 67.26
     - 62.59
     - 96.24
   * - Completion queue
     - MY
     - 70.42
     - 79.08 to 91.08
     - 62.59
     - 96.24
   * - Trace
     - R0
     - 157.63
     - 145.33 to 157.33
     - 45.79
     - 87.84
   * - Log
     - R0
     - 190.64
     - 178.34 to 190.34
     - 87.84
     - 45.79

* The queue stacks are 67.2 um tall, so about 62 um of rows remain south of them after the halo. These rows carry the
  egress key broadcast from the west band to the window band. Over a macro only M5 to M7 carry signals, and M6 is the
  only horizontal layer there, so the broadcast must not cross the stacks.
* The trace and log stacks are 84 um tall, which leaves 45.5 um of rows south of them for the ``g3`` logic.
* The pin channels are held at half density for the hold buffers that the macros' inputs need at every corner. The
  completion column's channel is also the half-density strip at the window band's west edge, where the queue heads,
  keys and timestamps come down from M6.
* Short row pieces between two macros get a tap cell each, since the kit's tap placement leaves them without one.

Pins
~~~~

Pins on the west and east edges use M4 and pins on the south edge use M5. Both layers have a track pitch of 0.048 um in
the kit's technology LEF. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Usable length (um)
     - Tracks
     - Share used
   * - West
     - ``clk``, ``rst_n``, both taps
     - 582
     - 129.87
     - 2,705 (M4)
     - 22%
   * - East
     - Violation stream, ``ring_clk``, ``ring_rst_n``, ring frames
     - 246
     - 45.79, south of the log stack
     - 953 (M4)
     - 26%
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``scan_phase``
     - 35
     - 207.36
     - 4,320 (M5)
     - 1%

The east pins sit south of the log stack because M1 to M4 are blocked over the macro, and the stack stands against
the east edge. Signals use M1 to M7 only. M8 and M9 carry power.

Clock tree
~~~~~~~~~~

The clock enters at ``clk`` at mid-height of the west edge. A tree buffer at the pin drives the trunk, about 104 um
on M5, to the five root gates side by side at the core centre. Below each root gate the tree builder makes the
group's tree to its registers and its leaf gates, and below each leaf gate a tree of its own. Tree buffers are
BUFx12f in LVT, the gates are ICGx4 (root) and ICGx2 (leaf) in LVT, and clock wires are estimated on M5. The macros'
clock pins hang on their group's register tree, each with a buffer of its own (see the clock script).

The insertion delay is set by the farthest registers. The root gates are at the centre, so a group's tree reaches up
to 104 + 65 = 169 um (Manhattan) into the core's corners, where window entries and ``orc_csr`` counters are placed.
The stage delays below are those of the tree built on r15's placement (trial t2, SS, placement parasitics).

.. list-table::
   :header-rows: 1

   * - Stage
     - Distance
     - Delay at SS (ps)
   * - Port driver (BUFx2 by the constraints) and the port buffer
     - at the pin
     - 37
   * - Trunk to the first tree buffer at the centre
     - 104 um
     - 50
   * - Buffers ahead of the root gate, then the root gate
     - at the centre
     - 65
   * - Group tree to a leaf gate or leaf buffer
     - up to 169 um, three or four buffers
     - 120
   * - Leaf gate
     - at its registers
     - 45
   * - Leaf tree
     - two buffers within about 30 um
     - 65
   * - Farthest registers
     -
     - about 380

Every group is balanced to the latest one, so the aim is an insertion delay of about 380 ps at SS (well under
400 ps), the groups' mean arrivals within 10 ps of each other, and the spread over all registers within 40 ps. Two
changes brought the tree there from r15's 499 ps. The port's driver no longer drives the trunk alone (137 ps to the
first tree buffer in r15), and the placer no longer leaves leaf gates near their enable logic, up to 60 um from their
registers, where each gate drove a long wire ahead of its own tree. Below the cell where the groups part, every
group's clock runs about 300 ps on cells of its own, so a path between two groups carries 5% of that twice as
derate, about 30 ps. Groups that arrive early are padded ahead of their root gate only when they are more than
10 ps early.

The ECO after routing can delay single registers on purpose. A register that sizing leaves short of setup gets one
BUFx2 (LVT, about 17 ps at SS) ahead of its clock pin, provided that its own paths out and the hold check at its data
input each have 40 ps to spare. The case that called for it is the appended record on group 1's tree feeding the
queue heads on group 0's register tree, where the heads were clocked about 77 ps before the record on r19's routed
database. Hold repair runs after these buffers, so the later edge at the scan inputs is covered.

The ECO can also clock a single register earlier. A register that starts at least 10 of the 2,000 worst failing
setup paths takes its clock from its leaf buffer's input instead of its output, or from up to two tree buffers
further up, as far as the setup check at its data input and the hold checks of its outputs each keep 5 ps to spare
after the gain. On r19's routed database this moved ``append_record[82]`` by 30.2 ps (591 of the 2,000 paths start
there) and two other registers by 35.4 and 32.2 ps; ``append_record[18]`` stays, since its own data input is short.
The register stays behind its group's root gate, so its gating does not change.

Power grid and IR
-----------------

Budget
~~~~~~

Static drop is linear in current, so the limit of 3% per rail at 1.25 times the heaviest-case power is 2.4% per rail at
that power. We hold each rail to 2.4% and split it into thirds of 0.8%:

* M9 and the spreading from the bump lands
* M5 to M8
* M4 down to the M1 and M2 rails

The sign-off IR check runs at the typical corner, 0.70 V, where 2.4% is 16.8 mV and each third 5.6 mV. At an
estimated 60 to 80 mW a rail carries 86 to 114 mA, or 14 to 19 mA per bump if the six bumps of a rail share it evenly.
This is the tightest target of the block, so an early IR analysis with power placed by region runs on the first placement,
before the floorplan and the grid are settled. That run sets the strap widths and pitches.

Bumps
~~~~~

Supply enters from bumps at 50 um pitch on M9. The bump centres lie at 10 um plus multiples of 50 um from the core's
south-west corner in both axes, and VDD and VSS alternate along rows and columns. The bump at (10, 10) carries VDD, so
the bump in column i and row j carries VDD when i + j is even.

* Over the fixed core (207.36 x 129.87 um) this gives four columns (x = 10, 60, 110, 160 um) and three rows
  (y = 10, 60, 110 um), twelve bumps, six of each rail.
* No point of the core is more than 53.2 um from a bump. The worst places are the east corners, which lie 47 um east
  of the last column. The north-east corner is 84.4 um from its nearest VDD bump and the south-east corner 76.4 um.
* The bump land is a square of 16 x 16 um centred on the bump. This size is an assumption of the IR analysis, not a
  figure from a bump drawing, and the Integration notes state it as a requirement on the package.
* In sign-off each bump is a set of feed points on its own rail's M9 straps under the part of its land that lies in
  the core.

Grid
~~~~

M8 and M9 carry power only, so they are nearly solid interleaved VDD and VSS straps. Each bump joins its own rail's M9
straps under its land. Below them come M7, M6 and M5 straps and the M1 and M2 rails. The grid is denser over the queue
regfiles, which draw about 6 mW in 281 um2 each.

Two places needed more than the regular grid on r16r's routed database (functional IR at 1.25 times the heaviest
case, 24.7 mV or 3.53% on VDD):

* Rows that end at a queue column's pin edge are fed from the east only. Beside the middle column the first core M5
  pair lies 4.6 um from the row ends, and a macro clock buffer there saw 24.7 mV against 12 mV on the rails above and
  below. Where the first pair is more than half the M5 pitch (2.7 um) from a column's row ends, one more M5 pair is
  laid at them, so that no rail end is farther from a strap than a rail in the grid's interior. Of the three columns
  only the middle one meets that rule (1.3 and 2.4 um for the others), which also keeps the completion queue's pin
  channel free of new straps.
* The violation log's SRAMs at the east edge lie about 40 um from the nearest bump, with no bump column east of
  x = 160 um. With the row-end pair alone they became the worst place (22.7 mV). They get the regfiles' M5 at a
  1.08 um pitch, joined to M6. About 100 M5 tracks over the log column go to power, in the east band, away from the
  queue stacks.

With both, the same database and activity read 19.8 mV (2.83%) on VDD and 15.7 mV (2.24%) on VSS, worst at the log's
low SRAM. That leaves 1.2 mV, and the row-end spot follows where placement puts the macro clock buffers, so the next
routed database is read again.

The shift case takes the heaviest group's energy per shift over its 2.5 ns window and is held to 3% per rail on the same
grid and feed points. The shift IR script gives that figure.

Power and workloads
-------------------

* The heaviest case is back-to-back minimum TLPs on both taps, a full window and every macro accessed in every cycle.
  It needs a steady rate of violations that do not merge, to keep the log busy.
* Idle means no TLPs on either tap, with ``ring_clk`` running, the timestamp counting and idle gating enabled
  (``CONTROL`` bit 8, its reset value).
* Standard-cell idle power must be at most 15% of standard-cell full-load power. Macro power is left out of both.

The bench run ``workload`` drives the heaviest case and prints ``FIGURE checked_per_kcycle N``, the egress headers
checked per 1,000 cycles of sustained traffic (2,000 at full rate). It marks the load interval with ``FIGURE
load_start_ns`` and ``FIGURE load_end_ns``. It then stops the traffic and marks an idle interval with ``FIGURE
idle_start_ns`` and ``FIGURE idle_end_ns``. The idle interval starts once every ``busy`` bit is low after the last
header and lasts at least 10,000 core cycles, ending before any window record can time out. The power check of the
first full run gives the heaviest-case power, and our idle-ratio script gives the ratio from the two intervals.

Activity from the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

We take switching activity from a gate-level re-simulation of the workload, written as SAIF. The netlist is simulated
with the bench, the toggle count and the time at each level of every net over an interval go into a SAIF file, and the
power analysis reads that file instead of assumed activities (GATSPI: GPU Accelerated Gate-Level Simulation for Power
Improvement, Section 1, Introduction; DiffPower: Differentiable Switching Power Analysis, Section 1, Introduction).

* The netlist is written from the stage's database without its physical cells. Until the final database exists this
  is the placed one. Verilator simulates it with the standard cells' Liberty functions and no delays, so glitches are
  not counted.
* The bench runs ``workload`` on it under the test case ``tests/cases/netlist_runs.sv``. Each run dumps one interval,
  load or idle, from the bench's own marks and ends with it. The simulator counts a SAIF's duration from time zero, so
  ``scripts/saif_interval.py`` writes the interval's length as the duration.
* OpenROAD reads the dump with ``read_saif``. A dump that gives activity to fewer than 95% of the pins stops the
  script.
* The idle ratio reads both intervals. The functional IR analysis reads the load interval, with each macro at 3 mW an
  access (an estimate) at its simulated access rate.
* The shift IR analysis keeps its VCD windows. It needs the toggles of each quarter of the shift period apart, and a
  SAIF holds one count per net.
* The sign-off power and IR checks simulate the same bench run and interval themselves. Their configuration names the
  run and the interval's marks and takes no activity file.

On r15's placed netlist the shared build took 23 to 26 minutes at two threads, and the load and idle runs 142 s and 108 s.
Every pin took its activity from the dumps. The figures below come from the placed database, before the clock tree,
with placement parasitics. They are not comparable with r11b's final netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - r15, placed netlist, typical corner
   * - Standard cells under load
     - 14.93 mW (5.23 sequential, 9.03 combinational, 0.68 clock)
   * - Standard cells at idle
     - 1.12 mW
   * - Idle ratio
     - 7.51%, limit 15%
   * - Macros under load
     - 28.99 mW at their simulated accesses (estimate)
   * - Functional static drop
     - 2.64% VDD (18.5 mV), 2.13% VSS at 41.1 mW, worst at the log's low half, over the 2.4% limit

The vectorless early analysis on the same database (0.2 transitions a cycle, every regfile at one write and one read)
reads 9.91% VDD and 9.86% VSS at 79.4 mW, worst at the root gate of clock group 1.

Macro accesses under load
~~~~~~~~~~~~~~~~~~~~~~~~~

A macro's accesses per cycle are the share of the load interval in which its enable is high, read from the SAIF of the
load interval. A regfile can make one write and one read in a cycle, and an SRAM one access. We take each access as 3 mW
(an estimate), so a regfile at one write and one read a cycle draws 6 mW.

Measured on r15's placed netlist (load interval 213.5 to 3,173.5 ns, 2,960 cycles):

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14

   * - Macro
     - Writes per cycle
     - Reads per cycle
     - Accesses per cycle
     - Power (mW, estimate)
   * - Posted queue, even and odd (each)
     - 0.667
     - 0.667
     - 1.334
     - 4.00
   * - Non-posted queue, even
     - 0.167
     - 0.500
     - 0.667
     - 2.00
   * - Non-posted queue, odd
     - 0.167
     - 0.666
     - 0.833
     - 2.50
   * - Completion queue, even
     - 0.167
     - 0.500
     - 0.667
     - 2.00
   * - Completion queue, odd
     - 0.167
     - 0.666
     - 0.833
     - 2.50
   * - Trace, even and odd (each)
     - 
     - 
     - 0.999
     - 3.00
   * - Log, low and high half (each)
     - 
     - 
     - 0.998
     - 2.99
   * - Total
     - 
     - 
     - 
     - 28.99

* The trace and the log are at one access per cycle. Each trace SRAM takes one egress header a cycle, and the log
  passes one violation every two cycles as a write and a read.
* The posted regfiles are above one access per cycle. Every cycle brings a posted write on lane 0 and, one cycle in
  three, another on lane 1, so the posted queue takes 4/3 records a cycle.
* The non-posted and completion regfiles are below one access per cycle. Each of these queues takes a third of a record
  a cycle, so each regfile is written one cycle in six. Their reads run above their writes because the prefetch reads
  ahead of the pops and reads again after a rewind.
* The two taps deliver at most two records a cycle into the three queues together, so the six regfiles share at most
  two writes a cycle, against the six writes and six reads that the 48 mW plan assumes. A mix that gives each class two
  thirds of a record a cycle would double the writes of the non-posted and completion regfiles. The workload keeps its
  mix, because only a header that passes a posted one is a violation, and the steady rate of one violation every two
  cycles that keeps the log busy rests on the posted write of lane 0. Such a mix has not been tried.
* The macro total under load is 29.0 mW (an estimate), against 48 mW planned.
* The functional IR takes every macro at one access a cycle at least, so the four regfiles below it count 3 mW each
  and the macros 32.0 mW together. The whole power is then taken at 1.25 times against a 3% limit per rail, which
  equals the 2.4% limit at the power itself, since the static drop scales with the current.

Verification
------------

Testbench
~~~~~~~~~

The testbench is self-checking and is written from this document and the Interface document, not from the RTL. It
compares the stream, the counters and the registers with a reference model. The model is not cycle-exact on the
ingress path, so for a header whose record may still have been queued or in flight when it was checked, it accepts
either value of the unconfirmed flag and compares the rest of the record. It checks the 12-cycle bound on every record
of a burst as stated in Verdict, log and bursts.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``registers``
     - Reset values of the registers and accesses to them over the ring.
   * - ``rules``
     - Each rule with and without each exemption, the rule enables, two headers in one cycle with equal keys, and 49
       64 B writes whose tag counts with the address, of which the last passes the first.
   * - ``completions``
     - Split completions at 64, 128, 256 and 512 B in order and with pieces swapped, including 4096 against 4032 and
       2048 against 1984. Forced posted hash aliases with and without RO, the hidden and the never-invented cases of
       Aliasing.
   * - ``stream``
     - One held posted write with both lanes violating, merge counts, FIFO and log overflow with the drop count and
       lost flag, unmatched reports dropped at a full FIFO, the three-record bound, log readout during a burst.
   * - ``skip``
     - Local messages, Type 0 configuration, ``SKIP0`` and ``SKIP1`` between posted writes, device TLPs at egress only.
   * - ``pending``
     - A deep pass, a device faster than the ingress path, stalled reads filling the window while writes pass them,
       a header whose record timed out, and every cycle offset between a header and the append of its record. A
       table full of reads claimed beside a posted queue head, and an entry that expires beside a younger write held
       at that head. A header without a match beside a record stamped two cycles before to two after it, on both
       lanes, and a forwarded header behind eight headers of the device's own whose entries expire.
   * - ``timeout``
     - Timeouts, queue overflow, a full pending-match table.
   * - ``resets``
     - Core reset alone and ring reset alone, in mid-traffic and in mid-access, a core reset of 3 ns during a ring
       write, and an access in the first cycle after each reset. Ring resets of 0.5 ns and of three edges during a
       long core access, and a core reset at each 2 ns offset after a ring read is sent.
   * - ``bist``
     - The memory test started and read over the ring, during traffic and on a quiet link with gating on, and a core
       reset on a quiet link.
   * - ``workload``
     - The heaviest case, the throughput figure and the idle interval.
   * - ``scan``
     - Phase start, group order, ``scan_phase``, the ring clock mux and a ``CONTROL`` read over the ring in capture.
       Test mode is entered and left with both clocks stopped, and both domains are reset after it.
   * - ``random``
     - Constrained random traffic of all classes against the reference model.

Memory test on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/bist_netlist.sh`` runs the memory test on the netlist of a stage, the final one in ``make final-checks``.
The bench's ``bist`` run starts each test and reads its result over the ring. There are two runs of one build.

* Good macros: the ``bist`` run must pass, and every finished test must read ``BIST_STATUS`` 00000006.
* Stuck bit: read data bit 17 of the non-posted queue's odd regfile is held at 0 in its simulation model
  (``tests/cases/stuck_bit_macros.sv``, selected by plusargs). The first finished test must read ``BIST_STATUS``
  00000802, done and failed with bit 11 alone among the failing-memory bits, which names that regfile.

Both runs take the stuck-bit models, which behave as the project's own macro models when no macro is named. The script
has been seen to fail on a fault outside the word, which the test cannot see (``tests/cases/bist_unseen_fault.sh``).
On r15's placed netlist both runs passed, the good run in 44 s with three tests read done and passed, and the faulty
run in 17 s with ``BIST_STATUS`` 00000802 read at 5,178 ns. The final netlist has not been run yet.

Model checking
~~~~~~~~~~~~~~

The ordering rules and the window pipeline are model-checked in Murphi (``make model``, outside CI) at the smallest
sizes at which requests collide. The models were written side by side with the matrix RTL, not ahead of it, and their
findings were taken into this specification and the RTL. The Model checking document gives the models, their sizes and
run times, what they leave out and each finding.

* The message model covers the ingress and egress streams with the four rules, RO and IDO, split completions and key
  aliases. A message that a state does not expect is an error.
* The pipeline model covers the window cycle by cycle with all its tables: the same-cycle clear for header 1, the
  compare with appended records in E2 and E3, the compaction shift of in-flight vectors, hole quarantine, the
  pending-match table with expiry, and retire at the queue heads with a full window.

Both check ownership, data, order and deadlock. Each counterexample becomes a bench test.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7c2601c, the RTL of the first full pass to GDS and sign-off (run r11). From the freeze on,
an RTL change needs a reason from a timing or sign-off report, a review finding or a failing test, and the run record
that takes it in names that reason. The bench, the reference model and the scripts are not frozen.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Run
   * - The retire unit's key compares are made a cycle ahead against the next heads' candidates and registered
       (``orc_head_compare``), with no change at the ports in any cycle
     - r11's sign-off slack report: setup at SS -402 ps, with 1,893 endpoints and two thirds of the TNS on paths from
       the class queue heads through the key compare and the claims to the four places of the queues
     - r13
   * - The retire unit's age compares of the queue heads are made a cycle ahead for every pair of queue positions
       and selected by the registered pop counts (``orc_head_order``), with no change at the ports in any cycle
     - r13's global route: setup at SS -276.8 ps, with 840 endpoints at the queues' places and 128 at the append
       records on paths from the heads through the age compare (about 0.57 ns with its wires) to the merge and pops
     - r14
   * - The age compare's sign in ``orc_head_order`` is formed by a parallel prefix over the carries, proved equal
       to the sign of the subtraction with Yosys ``sat``
     - r14's tree: setup at SS -55.6 ps, the worst path through the subtraction, which synthesis had made a ripple of
       some ten gates
     - r15
   * - The violation log schedules from two registered flags, a non-zero unread count and a full log, which are
       written from the next counts. The verdict FIFO applies the take last, to the head's merge match and as the
       select of its room tests. No change at the ports in any cycle, and the latency and burst figures stand
     - r15b's global route: setup at SS -56.4 ps, the worst path (18 gates) from the log's 9-bit unread count through
       the log's schedule, the FIFO take, the merge and the insert to the FIFO entries, with 47 failing endpoints at
       the entries
     - r16 (global route repaired: -18.6 ps, TNS -0.19 ns at SS)
   * - The pending table writes each entry's class at allocation, so the retire unit reads the class of a staged
       header from that register and not through the staging select. A waiter's hit needs only the valid bit of its
       own queue's head. The pop counts are one-hot from the retire unit to the class queues, the table and the head
       order, which use them as selects without a decode. No change at the ports in any cycle
     - r15b's global route: 321 of the 458 failing endpoints (worst -46.5 ps, TNS -3.6 ns) at the class queue heads, on
       paths from the table's staged classes through the waiter classes, the head claims, the lead select and the pops
       to the queues' slot selects, and from the head order's pop selects to the same heads
     - r16
   * - The logger forms the next value of each of its registers for both levels of ``violation_ready`` from flops
       and the log's read data, and ready only selects between the two. No change at the ports in any cycle
     - r16's tree database, global route re-run with per-layer adjustments (r16g): setup at SS -21.9 ps, 53 of the
       63 failing endpoints at the ``violation_data`` flops, on paths from ``violation_ready`` (500 ps input delay)
       through the output-free term and the skid select to a buffer tree of fanout 90
     - r18
   * - The verdict FIFO's head is one-hot, and its bits select the head record as an AND-OR of the entries without a
       decode. No change at the ports in any cycle
     - r16g: setup at SS -18.1 ps, 8 failing endpoints at the log's write data, on paths from the binary head through
       its decode, four placement buffers in series (about 360 ps) and the 8:1 record select
     - r18

Mutants, coverage and our own scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Mutants run in CI from the first landing whose bench passes. A surviving mutant gets a better test.
* Coverage runs in CI from RTL freeze on, with exclusions only where a reason is written down.
* Our own scripts cover what the sign-off command does not measure: a scan shift simulation through every chain on
  the final netlist, a short four-state simulation in which no control output is unknown after reset, shift IR, the
  functional IR and the idle ratio from the workload's SAIF, the memory test on the final netlist with good macros and
  with a stuck bit in one macro, the cell mix (SLVT at most 28% of cells), utilization, clock skew and insertion delay
  by group, and the throughput figure. A check in CI holds the placed design to the floorplan and scan targets.
* Each of these scripts fails on a missing input, and must be seen to fail once on a bad input before it is used.

Three mutants of the drawn set survive the bench. Each changes nothing that the ports and registers show, for the
reasons below, so no test can catch it.

With the trace's readout request edge held (``request_before`` stuck at 0 in ``u_egress_trace``), the trace reads the
same slot again at every cycle of the request, and its done pulse lasts four cycles longer. The register block takes
done only while its own request is high and drops the request at the first done, so the later pulses are ignored. The
next trace read starts only after the response has crossed the ring and a new request has crossed back, which takes
several ``ring_clk`` cycles, so it never meets a late pulse.

With ``test_mode`` stuck high in the enable of ``u_root_aon``, the enable is ``phase == 0`` in func as well. The phase
counter is held at 0 from the first ``clk`` edge in func, so the two enables differ only at the first edge after power-up
or after test mode, and the gate then skips that one edge. At power-up the core is in reset. After test mode the flops
hold scan or capture data, and the core must be reset before functional use, so the skipped edge falls before or
within that reset.

With the log's ring read term stuck at 1 in its ``busy`` bit, the wake logic keeps ``g0`` to ``g3`` open at every
edge, as with idle gating off, and the Interface document gives the same behaviour at the ports for both settings of
``CONTROL`` bit 8. ``STATUS`` bit 16 cannot show the difference. A ring access starts in the bridge, whose start is a
wake term, so the gates are open in the cycle in which the register block reads the bit, and it reads 1 in every
access. On the RTL, a read after 200 idle cycles with gating on returns ``STATUS`` 0x00010000. The effect of this
mutant is power only.
