Interface
=========

``orc`` checks PCIe transaction ordering across a device under test. It sees every TLP header that enters the device
(the ingress tap) and every header that leaves it (the egress tap), matches each egress header to the record of its
ingress header, and reports each egress TLP that has passed an older outstanding TLP against the ordering rules. This
document gives what is seen at the ports and registers, fully enough to verify the block from. Sizes are for
``WINDOW_DEPTH = 48``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - west
     - Core clock, 1.0 GHz. In test mode it carries the 400 MHz test clock.
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low, asserted asynchronously.
   * - ``ingress_valid``
     - in
     - 2
     - ``clk``
     - west
     - One bit per lane. Lane 0 is older than lane 1 in the same cycle.
   * - ``ingress_header``
     - in
     - 256
     - ``clk``
     - west
     - Lane 0 in bits [127:0], lane 1 in bits [255:128].
   * - ``ingress_status``
     - in
     - 32
     - ``clk``
     - west
     - Framing status, lane 0 in bits [15:0], lane 1 in bits [31:16].
   * - ``egress_valid``, ``egress_header``, ``egress_status``
     - in
     - 2, 256, 32
     - ``clk``
     - west
     - The egress tap, laid out as the ingress tap.
   * - ``violation_valid``
     - out
     - 1
     - ``clk``
     - east
     - A violation record is on ``violation_data``.
   * - ``violation_ready``
     - in
     - 1
     - ``clk``
     - east
     - The receiver takes the record in a cycle in which valid and ready are both high.
   * - ``violation_data``
     - out
     - 128
     - ``clk``
     - east
     - Violation record.
   * - ``ring_clk``
     - in
     - 1
     - 
     - east
     - Register ring clock, 100 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - east
     - Ring reset, active low, asserted asynchronously.
   * - ``ring_in_valid``, ``ring_in_frame``
     - in
     - 1, 56
     - ``ring_clk``
     - east
     - Ring frame from the previous node.
   * - ``ring_out_valid``, ``ring_out_frame``
     - out
     - 1, 56
     - ``ring_clk``
     - east
     - Ring frame to the next node.
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - Scan test mode.
   * - ``scan_en``
     - in
     - 1
     - group clocks
     - south
     - Shift enable. ``clk`` must be stopped while it changes.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - group clocks
     - south
     - Chain N belongs to group N / 4.
   * - ``scan_phase``
     - out
     - 1
     - ``test_clk_g0``
     - south
     - Toggles at every group 0 edge in test mode. Returns low at the first group 0 edge in functional mode.

All inputs are sampled on the rising edge of their clock and all outputs change after it. Every clocked output leaves a
register.

Tap headers
-----------

A tap delivers up to two headers per cycle and cannot be stalled. A header is taken in every cycle in which its valid
bit is high, and is dropped and counted (``BAD_INGRESS`` or ``BAD_EGRESS``) when any of status bits [4:0] is set.

.. list-table:: Framing status, per lane
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - LCRC error
   * - 1
     - Framing error
   * - 2
     - Nullified (ended with EDB)
   * - 3
     - ECRC error
   * - 4
     - Malformed
   * - 15:5
     - Not read

A header holds the TLP header's four DWs, DW0 in bits [31:0] up to DW3 in bits [127:96]. Within a DW, byte 0 of the
TLP is in bits [31:24], so the fields lie as the PCIe Base Specification draws them (DW0: Fmt [31:29], Type [28:24],
T9 [23], T8 [19], Attr[2] (IDO) [18], Attr[1] (RO) [13], Length [9:0]).

.. list-table:: Fields read
   :header-rows: 1

   * - Field
     - Requests and messages
     - Completions
   * - Requester ID
     - DW1 [31:16]
     - DW2 [31:16]
   * - Tag (10 bits)
     - {T9, T8, DW1 [15:8]}
     - {T9, T8, DW2 [15:8]}
   * - Completer ID
     - 
     - DW1 [31:16]
   * - Byte count (BC)
     - 
     - DW1 [11:0]
   * - Address word
     - DW2 for a 3 DW header, DW3 for a 4 DW header (Fmt[0] set)
     - 
   * - Byte enables or message code
     - DW1 [7:0]
     - 

Classification
--------------

.. list-table::
   :header-rows: 1

   * - Fmt
     - Type
     - TLP
     - Class
   * - 010, 011
     - 00000
     - Memory write
     - posted
   * - 001, 011
     - 10rrr, rrr not 100
     - Message
     - posted
   * - 001, 011
     - 10100
     - Message, local (terminate at receiver)
     - skipped
   * - 000, 001
     - 00000, 00001
     - Memory read, locked read
     - non-posted
   * - 000, 010
     - 00010
     - I/O read and write
     - non-posted
   * - 000, 010
     - 00101
     - Type 1 configuration
     - non-posted
   * - 010, 011
     - 01100, 01101, 01110
     - AtomicOp
     - non-posted
   * - 000, 010
     - 00100
     - Type 0 configuration
     - skipped
   * - 000, 010
     - 01010, 01011
     - Completion, with or without data, locked
     - completion
   * - any other
     - 
     - Prefix or reserved
     - skipped

A header that matches an enabled ``SKIP0`` or ``SKIP1`` register is also skipped. A skipped header writes no record at
ingress, is not checked at egress and is never reported as unmatched. Skipped headers are counted in ``SKIPPED``. A
header dropped for its framing status is counted as dropped only, whatever its type.

Records and keys
----------------

Each ingress header that is not dropped or skipped becomes a 64-bit record. Each egress header builds a record of the
same layout, which is kept in the egress trace.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - Time stamp
   * - 31
     - Lane (0 or 1)
   * - 30:29
     - Class: 00 posted, 01 non-posted, 10 completion
   * - 28:13
     - Requester ID
   * - 12:0
     - Discriminator

The key is bits [30:0]. The discriminator is:

* non-posted: {tag[9:0], A[8:6]}, where A is the address word;
* completion: {tag[9:0], (BC[11:9] + BC[8:6]) mod 8};
* posted: {RO, H}, where H is a 12-bit hash.

H is the remainder of the 58-bit vector P = {tag[9:0], Length[9:0], A[31:2], DW1[7:0]}, taken as a polynomial over GF(2)
with P[57] the coefficient of x^57, divided by x^12 + x^10 + x^9 + x^8 + x^6 + x^2 + 1. Writes whose tag counts up from
0 in step with an address that steps by a power of two from 32 B to 4 KB, from a base aligned to 4,096 steps (64 B
writes at 0xA0000000 with tags 0, 1, 2 and so on), keep distinct hashes over 4,096 consecutive writes.

For a read that starts on a piece boundary, the completion sum keeps the eight pieces of a 4 KB read at 512 B apart, and
any seven consecutive pieces at 64, 128 and 256 B. A first piece shorter than the piece size (a read that starts off the
boundary) can share its key with a later piece, so their reversal is hidden. The time stamp is the value of the ``TIME``
register in the cycle in which the header is at the port. Both taps are stamped alike, so a TLP's egress time exceeds
its ingress time by the device's latency.

Checking
--------

Ingress records pass through one queue per class (256 records each) and enter the window in age order, at up to two
per cycle. The window holds the ``WINDOW_DEPTH`` oldest outstanding records. Every egress header that is not dropped or
skipped is compared with the window, two per cycle, sustained.

**Matching.** An egress header matches the oldest outstanding window record with an equal key. The match clears that
record, so a later header never matches it again. Lane 0 is matched before lane 1 of the same cycle, and lane 1 never
matches the record that lane 0 took. Two records with equal keys are therefore taken in age order. With these keys an
alias can hide a reordering but never invent one. An alias can also hide a third TLP's pass: once a header has taken
the record of an older TLP with its key, a later TLP that passes that older TLP is not reported against it.

**Rules.** For an egress header h matched to record k, every outstanding record j older than k is checked against the
enabled rules:

.. list-table::
   :header-rows: 1

   * - Kind
     - Rule
     - h
     - j
     - Violation unless
   * - 0
     - Posted passes posted
     - posted
     - posted
     - h.RO, or h.IDO and the requester IDs of h and j differ
   * - 1
     - Non-posted passes posted
     - non-posted
     - posted
     - h.IDO and the requester IDs of h and j differ
   * - 2
     - Completion passes posted
     - completion
     - posted
     - h.RO, or h.IDO and h's completer ID differs from j's requester ID
   * - 3
     - Completion order
     - completion
     - completion, equal requester ID and tag
     - never

A header that breaks a rule gives one violation, which names the oldest j that it breaks a rule against. For a given
class of h at most one rule applies to each j, so the kind follows from j. "Older" and "outstanding" are as seen by h:
a record cleared by lane 0 in the same cycle is no longer outstanding for lane 1.

**Headers without a match.** A header can find no window record because its record is still queued or on its way to the
window. Such a header is checked as having passed every outstanding window record, and violations found so are flagged
unconfirmed. Its key and egress time then wait in the pending-match table (8 entries). When its record later reaches the
head of its queue, the record is retired there and never becomes outstanding. An entry takes only a record stamped
before its header left the device, so a later TLP with the same key is never taken by it. This holds however full the
window is, at up to two records per cycle. When both lanes need an entry, lane 0 is served first. A header finds the
table full only when its eight entries hold headers whose records may still be queued behind an older record whose
header has not left. It is then neither checked nor held, and is counted in ``UNCHECKED``. A record spends one cycle
between its queue and the window, and none waits there while the window is full. A table entry expires when no record
with a time stamp below its egress time is left in the queues, on its way to them, or between them and the window. The
header is then reported as unmatched (kind 4), and its entry can be given to a new header at once. It leaves the table
within two cycles of that, and its report takes a result slot within five, later only while both result slots are in
use. Reports of expired entries wait in a queue of eight. When that queue is full and a new header needs the entry of an
expired header, that header's report is dropped, counted in ``VIOLATIONS_DROPPED`` and ``UNMATCHED``, and flagged lost
in the next record that enters the FIFO. A header with no match while no older record is queued or in flight is not
checked and is reported as unmatched at once. A record stamped in the header's own cycle is not older. While no older
record waits in the queues, a header that leaves five or more cycles after its ingress header finds its record in the
window. One that leaves four cycles after it takes the record as it is appended, with its violations flagged
unconfirmed, and one that leaves one to three cycles after it is handled as a header without a match. Unmatched reports
are sent only while ``CONTROL.UNMATCHED`` is set, and always counted in ``UNMATCHED``.

**Timeout.** The oldest window record is retired, and counted in ``TIMEOUTS``, once ``TIME`` minus its time stamp
reaches ``TIMEOUT`` and every older entry has left the window: within two cycles when it is already the oldest entry,
and otherwise after the holes below it are compacted, two per cycle. A header that matches the record in the cycle of
its timeout takes it, and no timeout is counted. Later headers then do not see it. Its own header, if it comes, finds no
match.

**Limits.** A header is checked only against records in the window. A TLP that passes more than ``WINDOW_DEPTH`` older
outstanding TLPs is checked against the ``WINDOW_DEPTH`` oldest. A queue that is full drops the record and counts it in
``QUEUE_OVERFLOWS``.

Violation records
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:124
     - Kind (0 to 3 as in the rules, 4 unmatched)
   * - 123
     - Lost: records were dropped since the previous record
   * - 122
     - Unconfirmed: h had no match when it was checked
   * - 121:114
     - Merge count: further headers that broke the same rule against the same j (saturates at 255)
   * - 113
     - h lane
   * - 112
     - j lane
   * - 111:96
     - j requester ID
   * - 95:65
     - h key
   * - 64
     - Zero
   * - 63:32
     - h time stamp
   * - 31:0
     - j time stamp

A kind-4 record (unmatched report) has its j fields and merge count at zero and its unconfirmed bit set.

Violations and unmatched reports pass through an 8-record FIFO into the violation log (256 records), from which the
logger sends them in order. A violation whose kind and j (time stamp and lane) equal those of a record waiting in the
FIFO is merged into it as a count. The record that leaves the FIFO for the log in that cycle takes no merge, and
unmatched reports never merge. A record that finds the FIFO full, and cannot merge, is dropped, counted in
``VIOLATIONS_DROPPED``, and flagged lost in the next record that enters the FIFO after it. This holds for unmatched
reports too.

The log never overwrites a record that has not been sent. With 256 records not yet sent it takes nothing from the
FIFO, so the FIFO fills and later records are dropped or merged.

**Latency.** A violation found for an egress header at the port in cycle n is at ``violation_data`` with
``violation_valid`` high in cycle n + 9, and never later than n + 12 in a burst of at most three records with
``violation_ready`` held high and no ring read of ``LOG_DATA*``. The log passes one record every two cycles, so longer
bursts queue in the FIFO.

**Stream.** ``violation_valid`` stays high, and ``violation_data`` stable, until the record is taken. Records leave in
the order in which they entered the FIFO.

Register ring
-------------

Ring nodes are joined in a daisy chain on ``ring_clk``. A frame is 56 bits, moved in one cycle with its valid bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 55
     - Response (0 request, 1 response)
   * - 54
     - Write
   * - 53:50
     - Hops: the number of nodes the request passes before its target
   * - 49:48
     - Status: 00 done, 01 core in reset, 10 no such register or not readable now, 11 busy
   * - 47:32
     - Register address (word address)
   * - 31:0
     - Data: write data in a request, read data in a response

A node forwards a response unchanged, and a request with nonzero hops with hops less one. A request with zero hops is
served. The node replaces it by a response with hops 0 that keeps the request's write bit and address. Its data field
carries the read data of a read answered with status 00 or 10 (zero for status 10), and otherwise the request's data
field unchanged. A frame leaves a node two ``ring_clk`` cycles after it enters, except a request served in the core
domain, which leaves as a response when its access is done. A request answered at once leaves as a response two cycles
after it enters. The ring master keeps one request outstanding. A request for this node that arrives while the node
serves another is answered at once with status busy. The node serves a request until the edge that puts its response
on ``ring_out``, and a request sampled at that edge is served. When a forwarded frame and a finished response are
due in the same cycle, the forwarded frame goes first and the response follows in the next free cycle.

Every address except ``RING_ID`` is served in the core domain, so its accesses cross the bridge and take several
``ring_clk`` cycles. While the ring side sees the core in reset (see Resets) they are answered at once with status 01
and have no effect, addresses with no register included.

Registers
---------

Word addresses. Registers are 32 bits. Bits not listed read as zero and are ignored on write. RW registers read back
what was written. A write to an RO register changes nothing and is answered with status 00. A read of a WO register, or
any access to an address with no register, is answered with status 10. Counters are 32 bits, saturate, and are cleared
by ``COUNTER_CLEAR``. An increment in the cycle of the clear is lost.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``RING_ID``
     - RO
     - 0x4F520100
     - [31:8] identity 0x4F5201, [0] core in reset. Served in the ring domain.
   * - 0x0100
     - ``CONTROL``
     - RW
     - 0x0000011F
     - [0] rule 0, [1] rule 1, [2] rule 2, [3] rule 3 enables, [4] ``UNMATCHED`` reports, [8] idle clock gating
   * - 0x0101
     - ``TIMEOUT``
     - RW
     - 0x00010000
     - Window head timeout in core cycles
   * - 0x0102
     - ``SKIP0``
     - RW
     - 0
     - [7:0] Fmt and Type value, [15:8] mask of the bits compared, [16] enable
   * - 0x0103
     - ``SKIP1``
     - RW
     - 0
     - As ``SKIP0``
   * - 0x0104
     - ``TIME``
     - RO
     - 0
     - The core cycle count, as stamped into records
   * - 0x0105
     - ``STATUS``
     - RO
     - 0x00010000
     - [6:0] window entries in use (cleared entries count until compaction removes them), [7] all entries in use,
       [11:8] pending-match entries, [16] root clock gates open. A ring access opens the gates itself, so bit 16
       reads 1.
   * - 0x0110
     - ``INGRESS_RECORDS``
     - RO
     - 0
     - Records written to the queues
   * - 0x0111
     - ``EGRESS_HEADERS``
     - RO
     - 0
     - Egress headers neither dropped nor skipped
   * - 0x0112
     - ``CHECKED``
     - RO
     - 0
     - Egress headers checked (matched, or checked without a match)
   * - 0x0113
     - ``VIOLATIONS``
     - RO
     - 0
     - Headers that broke a rule, merged and dropped ones included
   * - 0x0114
     - ``VIOLATIONS_DROPPED``
     - RO
     - 0
     - Violations and unmatched reports dropped at a full FIFO, and unmatched reports dropped at a full report queue
   * - 0x0115
     - ``UNCHECKED``
     - RO
     - 0
     - Headers without a match that found the pending-match table full
   * - 0x0116
     - ``UNMATCHED``
     - RO
     - 0
     - Headers reported as unmatched
   * - 0x0117
     - ``BAD_INGRESS``
     - RO
     - 0
     - Ingress headers dropped for their framing status
   * - 0x0118
     - ``BAD_EGRESS``
     - RO
     - 0
     - Egress headers dropped for their framing status
   * - 0x0119
     - ``TIMEOUTS``
     - RO
     - 0
     - Window records retired on timeout
   * - 0x011A
     - ``QUEUE_OVERFLOWS``
     - RO
     - 0
     - Records dropped at a full class queue
   * - 0x011B
     - ``SKIPPED``
     - RO
     - 0
     - Headers skipped on either tap
   * - 0x011F
     - ``COUNTER_CLEAR``
     - WO
     - 
     - Writing 1 to bit 0 clears every counter
   * - 0x0120
     - ``LOG_STATUS``
     - RO
     - 0
     - [7:0] next write slot, [15:8] next slot to send, [24:16] records not yet sent
   * - 0x0121
     - ``LOG_INDEX``
     - RW
     - 0
     - [7:0] slot read by ``LOG_DATA0`` to ``LOG_DATA3``
   * - 0x0122 to 0x0125
     - ``LOG_DATA0`` to ``LOG_DATA3``
     - RO
     - 
     - Bits [31:0] to [127:96] of the record in slot ``LOG_INDEX``
   * - 0x0128
     - ``TRACE_CONTROL``
     - RW
     - 0
     - [0] freeze: no egress record is written while it is set
   * - 0x0129
     - ``TRACE_STATUS``
     - RO
     - 0
     - [8:0] next slot to be written
   * - 0x012A
     - ``TRACE_INDEX``
     - RW
     - 0
     - [8:0] slot read by ``TRACE_DATA_LOW`` and ``TRACE_DATA_HIGH``
   * - 0x012B, 0x012C
     - ``TRACE_DATA_LOW``, ``TRACE_DATA_HIGH``
     - RO
     - 
     - Bits [31:0] and [63:32] of the egress record in slot ``TRACE_INDEX``; status 10 unless frozen
   * - 0x0130
     - ``BIST_CONTROL``
     - WO
     - 
     - Writing 1 to bit 0 starts the memory test
   * - 0x0131
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] running, [1] done, [2] passed, [17:8] failing memories. A start clears bits [17:1].

While it is not frozen, the trace takes the egress record of every header counted in ``EGRESS_HEADERS``, in the order
the headers arrived, lane 0 first, in slots that count up and wrap at 512. Dropped and skipped headers are not traced.
The log's slots count up and wrap at 256. The four words of a log slot are read in four accesses, so a slot that the log
rewrites between them gives words of two records.

Memory test
-----------

Writing 1 to bit 0 of ``BIST_CONTROL`` starts a March C- test of all ten memories at once, which ends within 4,000 core
cycles. A start written while the test runs is ignored. While it runs, tap headers are ignored and not counted, and the
checker is held empty. The window, queues, pending-match table, FIFO and log are cleared, and the trace and log slots
restart at 0. When it ends, ``BIST_STATUS`` gives the result and checking starts again.

* The registers and counters keep their values.
* Records already read out of the log for the stream (at most two) are not cleared, and still leave at
  ``violation_data``.
* The test overwrites every memory, so after a passing test every log and trace slot reads as zero.
* A read of ``LOG_DATA*``, or of ``TRACE_DATA*`` while the trace is frozen, while the test runs is answered with status
  00 and data of no meaning.

Failing-memory bits, from bit 8 up: posted queue even and odd, non-posted queue even and odd, completion queue even and
odd, trace even and odd, log low and high half.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted asynchronously, however short, and
released in step with its own clock at the second or third edge after it rises. The logic takes the reset at clock
edges, so ``violation_valid`` and ``ring_out_valid`` go low at the first edge of their own clock after assertion.

While the core is in reset, tap headers are ignored, ``violation_valid`` is low and ``TIME`` is held at 0. A core reset
returns every core register and counter to its reset value and empties the checker. Headers at the port in the first
two or three ``clk`` cycles after ``rst_n`` rises are therefore ignored, and the first header taken is stamped 0. The
ring side sees the core reset through a synchronizer on ``ring_clk``. From two or three ``ring_clk`` edges after the
fall of ``rst_n`` until two or three edges after the core leaves reset, ``RING_ID`` bit 0 is set and every other
address is answered with status 01. A core reset shorter than a ``ring_clk`` period may not be seen there at all. An
access in flight when a core reset begins is either done, before or after the reset, and answered with its own status
and data, or not done and answered with status 01 and its request's data. A master that gets status 01 after a reset
tries again.

While the ring is in reset, ``ring_out_valid`` is low and frames at ``ring_in`` are lost, also in the first two or three
``ring_clk`` cycles after ``ring_rst_n`` rises. A ring reset leaves the core registers as they are.

A ring reset clears the ring side of the crossing, and the core side finishes any access it has started and then waits
until it sees the ring side out of reset with its request low. A core reset clears the core side and answers an access
it had been passed with status 01. Neither side takes a new access until it has seen, through its synchronizers, that
the other is ready. An access in flight at a reset is therefore done once or not at all, and never repeated. Its
response may be lost, and the master must not reissue a write without reading back.

At power-up and after test mode every flop holds arbitrary data. Both resets must then be asserted, with ``ring_rst_n``
asserted before ``rst_n`` is released. A core reset alone can let the ring node pass a leftover request into the core as
a register access.

Test mode
---------

With ``test_mode`` high, ``clk`` carries the 400 MHz test clock. The core's flops form four groups, each clocked on
every fourth test clock edge. The first rising edge after ``test_mode`` rises clocks group 0, the next group 1, and so
on, so group N is clocked 2.5N ns after group 0 in each 10 ns period. ``scan_phase`` toggles at every group 0 edge. Each
group has four chains, chain N on ``scan_in[N]`` and ``scan_out[N]`` in group N / 4. The ring domain is clocked with
group 3. Capture pulses each group once per 10 ns, as in shift.

``test_mode`` changes only while ``clk`` and ``ring_clk`` are stopped, and ``scan_en`` only while ``clk`` is stopped.
``rst_n`` and ``ring_rst_n`` stay high in test mode. With ``scan_en`` low, the ring node forwards frames and serves
accesses, core registers included, as in functional mode. After test mode both domains are reset before functional use
(see Resets).

Where events meet
-----------------

Where two requests meet on one record, entry or register, the outcome is as below. Where order is free, either
outcome can occur.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two ingress headers in one cycle
     - Lane 0's record is older.
   * - Two ingress records for a class queue with room for one
     - Lane 0's record enters, lane 1's is dropped and counted in ``QUEUE_OVERFLOWS``.
   * - Two egress headers in one cycle with equal keys
     - Lane 0 takes the oldest record, lane 1 the next oldest. Lane 1 does not see the record lane 0 took, and with no
       other record of its key it is handled as a header without a match.
   * - Egress header and the append of its own record in one cycle
     - The header finds no window record, the record is retired before it becomes outstanding. No violation is lost or
       invented beyond those of a header without a match.
   * - Egress header that matches the window head in the cycle of its timeout
     - The header takes the record, and no timeout is counted.
   * - Two waiting headers and one queued record with their key
     - Of the headers that left the device after the record was stamped, the one that left first takes it. The other
       keeps waiting.
   * - Two headers without a match and one table entry that is free or expired
     - Lane 0 takes the entry, lane 1 is counted in ``UNCHECKED``.
   * - A table entry expires while both result slots are in use
     - Its unmatched report waits in the report queue for a free slot, so it can follow records of later headers.
   * - A header needs a table entry, none is free, the report queue is full and an entry has expired
     - The header takes the expired entry. That entry's report is dropped, counted in ``VIOLATIONS_DROPPED`` and
       ``UNMATCHED``, and flagged lost.
   * - Two new records for the FIFO in one cycle with equal kind and j
     - Lane 1 is merged into lane 0's record, which enters with a merge count of 1.
   * - Two new records for the FIFO with room for one
     - Lane 0's record enters. Lane 1's merges if it can, and is otherwise dropped.
   * - A new record while the log holds 256 records not yet sent
     - It waits in the FIFO, and once the FIFO is full later records are merged or dropped.
   * - Ring write to ``CONTROL``, ``TIMEOUT`` or ``SKIP*`` during traffic
     - Headers and window records that reach the rule check, the classifier or the timeout compare after the write see
       the new value. Order is free for those in flight.
   * - Ring write to ``TRACE_CONTROL`` during traffic
     - Order is free for headers at the port within a few cycles of the write. No record of a header after the response
       is written, and writing resumes once the freeze is cleared.
   * - Ring read of a counter during traffic
     - The value of some cycle during the access. Order against increments in flight is free.
   * - Ring write to a counter during an increment
     - The write is ignored and answered with status 00, and the increment counts.
   * - ``COUNTER_CLEAR`` and an increment in one cycle
     - The clear wins.
   * - Ring read of ``LOG_DATA*`` while the log is written or the logger sends
     - The log pair makes one access a cycle. The ring read waits while records are written, takes the first cycle
       without a write, and delays a logger read due in that cycle by one cycle. The slot is read as it stands then,
       so a slot being refilled gives the old or the new record.
   * - ``TRACE_DATA*`` read while not frozen
     - Status 10, no data.
   * - Request for this node while it serves another
     - Answered at once with status 11. The first access goes on.
   * - Forwarded frame and finished response due in one cycle
     - The forwarded frame goes first, the response takes the next free cycle.
   * - Ring access while the ring side sees the core in reset
     - Answered at once with status 01, no effect. ``RING_ID`` is served, with bit 0 set.
   * - Memory test started while one runs
     - The start is ignored, and the running test ends as if it had not been written.
   * - Memory test started during traffic
     - Headers in flight are lost and records are discarded, except the two at most already read for the stream. The
       checker restarts empty when the test ends.
   * - ``LOG_DATA*`` read, or ``TRACE_DATA*`` read while the trace is frozen, while the memory test runs
     - Status 00, data of no meaning.
   * - Core reset during a memory test
     - The test stops, and ``BIST_STATUS`` returns to 0.
   * - Core reset during traffic or a ring access
     - As in Resets. Headers in the first two or three ``clk`` cycles after ``rst_n`` rises are ignored, and every later
       one is taken.
   * - Ring reset during an access
     - The access is done once or not at all. Frames in the first two or three ``ring_clk`` cycles after ``ring_rst_n``
       rises are lost, and the first request taken after them is served.
