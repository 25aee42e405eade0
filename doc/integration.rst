Integration notes
=================

``orc`` is a flat hard block, one per direction of the link, with its core clock, register ring and test access on
its own pins. These notes give what the chip must provide around it. Behaviour at the ports and registers is in the
Interface document, and the reasons behind the figures are in the Specification.

Outline and bumps
-----------------

The block is placed R0. Its die is 211.68 x 134.19 um and holds a fixed core of 207.36 x 129.87 um, 2.16 um in from
every die edge. The hand-off LEF has its origin at the die's south-west corner, so the core's south-west corner lies at
(2.16, 2.16) in the LEF.

Supply enters from the chip's bump lattice at 50 um pitch on M9, with VDD and VSS alternating along rows and columns.

* Bump centres must fall at 10 um plus multiples of 50 um from the core's south-west corner in both axes, which is
  12.16 um plus multiples of 50 um in the LEF's coordinates.
* The bump in column i and row j carries VDD when i + j is even, so the bump at (10, 10) from the core corner is a VDD
  bump.
* Four columns (x = 10, 60, 110, 160 um) and three rows (y = 10, 60, 110 um) land on the core, twelve bumps, six on
  each rail.
* The package must give every bump a land of at least 16 x 16 um, centred on the bump and joined to the block's M9
  straps over that whole square. The block's IR analysis feeds each bump through the straps under such a land, and
  its drop figures hold only with it. Every land lies wholly inside the core.

The block's supply pins in the LEF are its M9 straps, VDD and VSS interleaved. Signals inside the block are routed on
M2 to M7, and M8 and M9 carry its power grid, so the chip routes nothing over the block.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - West
     - M4
     - ``clk``, ``rst_n``, ``ingress_*``, ``egress_*``
     - 582
   * - East
     - M4
     - ``violation_*``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
     - 246
   * - South
     - M5
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``scan_phase``
     - 35

* On the west edge ``clk`` and ``rst_n`` sit at mid-height, the ingress tap on the north half and the egress tap on
  the south half.
* The east pins lie in the lowest 45 um of the east edge, below the trace and log columns, where M4 is free. The
  violation stream takes the upper part of that stretch and the ring the lower part.
* The south pins are spread along the south edge.

Every pin keeps 2 um clear of the die corners. The LEF gives the exact positions.

Clocks
------

* ``clk`` enters at the west edge and carries the 1.0 GHz core clock. In test mode the same pin carries a 400 MHz test
  clock (2.5 ns), which reaches the core clock root unchanged. The chip must supply either clock at this pin and switch
  between them only while both are stopped.
* ``ring_clk`` enters at the east edge, 100 MHz and asynchronous to ``clk``. The chip need not relate the two.
* In test mode the block divides the test clock into four group clocks of 100 MHz. The first rising edge of ``clk``
  after ``test_mode`` rises clocks group 0, the next group 1, and so on, so group N is clocked 2.5N ns after group 0
  in every 10 ns period. The ring domain is clocked with group 3 through its clock mux, and ``ring_clk`` is not used.
* ``scan_phase`` leaves a register on group 0's clock. It toggles at every group 0 edge in test mode, so a tester can
  find group 0 at a port, and it is low in functional mode.
* ``test_mode`` is static. It changes only while both ``clk`` and ``ring_clk`` are stopped, because the ring's clock
  mux has no glitch protection.

The port budgets below are counted from the clock edge at the block's registers, taken at the register nearest the
mean insertion delay, which each mode's SDC view names. The chip therefore balances its clock against the block's
insertion delay, which the clock report of the final database gives for each group at SS and FF. r16's tree, before
routing, has a mean insertion delay of 424 ps at SS and 260 ps at FF.

Resets
------

Each domain has its own active-low reset, ``rst_n`` for the core and ``ring_rst_n`` for the ring. Either may be
asserted and released at any time, for any length and with no relation to a clock. Each is synchronized inside the
block, and the logic takes it at clock edges.

* ``rst_n`` alone returns every core register and counter to its reset value, restarts ``TIME`` at 0 and empties the
  checker. Tap headers are ignored and ``violation_valid`` goes low. The ring node keeps forwarding frames. Once the
  ring side sees the core in reset, ``RING_ID`` shows it and accesses to core registers are answered with status 01. A
  reset shorter than one ``ring_clk`` period may pass without the ring side seeing it.
* ``ring_rst_n`` alone clears the ring node and the ring side of the crossing. ``ring_out_valid`` goes low and frames
  at ``ring_in`` are lost. The core registers, the counters and the checking of traffic are not touched.
* An access in flight on the ring at either reset is done once or not at all, and its response may be lost. Ring
  software must read back before it reissues a write.

What the chip must provide:

* A glitch-free level on each reset pin. The block bounds its own path from the pin to the synchronizers to 1 ns, and
  neither edge needs timing against the clocks.
* The domain's clock running, since the reset acts only at its edges. ``violation_valid`` and ``ring_out_valid`` go
  low at the first edge of their own clock after assertion, not at once, and the domain leaves reset at the second or
  third edge of its clock after release.
* Both resets at power-up and after test mode, with ``ring_rst_n`` asserted before ``rst_n`` is released (asserting
  both together is enough). At those times every flop, ring domain included, holds arbitrary data, and a core reset
  alone could let the ring node pass a leftover request into the core as a register access.
* ``violation_*`` and ``ring_out_*`` hold arbitrary data during test mode and until that reset has taken effect. The
  violation stream's receiver and the next ring node must ignore them, or be held in reset, until then.

In functional use the two resets need no order between them.

Port timing
-----------

The figures are the time that the chip takes outside the block, counted from the clock edge (see Clocks). An input
arrives between the minimum and the maximum after the edge. For an output the chip needs the maximum ahead of the next
edge and no hold time. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in every mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift
     - capture
   * - ``ingress_*``, ``egress_*`` (in)
     - 0 to 400 ps, ``core_clk``
     - 0 to 4.0 ns, ``test_clk_g0``
     - 0 to 4.0 ns, ``test_clk_g0``
   * - ``violation_ready`` (in), ``violation_valid``, ``violation_data`` (out)
     - 0 to 500 ps, ``core_clk``
     - 0 to 4.0 ns, ``test_clk_g3``
     - 0 to 4.0 ns, ``test_clk_g3``
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - 0 to 4.5 ns, ``ring_clk``
     - 0 to 4.0 ns, ``test_clk_g3``
     - 0 to 4.0 ns, ``test_clk_g3``
   * - ``scan_in[4N+3:4N]`` (in), ``scan_out[4N+3:4N]`` (out)
     - 0 to 500 ps, ``core_clk``
     - 0 to 4.0 ns, ``test_clk_gN``
     - 0 to 4.0 ns, ``test_clk_gN``
   * - ``scan_phase`` (out)
     - 0 to 500 ps, ``core_clk``
     - 0 to 4.0 ns, ``test_clk_g0``
     - 0 to 4.0 ns, ``test_clk_g0``
   * - ``rst_n``, ``ring_rst_n`` (in)
     - at most 1 ns to the synchronizers, hold not timed
     - as func
     - as func
   * - ``test_mode``, ``scan_en`` (in)
     - held at 0, 0
     - held at 1, 1
     - held at 1, 0

The scan ports carry nothing in func, but their chains start and end on core registers, so they keep the violation
stream's budget there. In shift and capture the tester drives and strobes the functional ports with the scan ports'
timing, against the group that holds their registers.

Test mode
---------

The block has 16 scan chains, four for each group, on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain N belongs to
group N / 4. Group 0 holds the always-on and ``g0`` flops, groups 1 and 2 the ``g1`` and ``g2`` flops, and group 3 the
``g3`` flops and the ring domain. Every flop is on a chain except the phase counter, the ``scan_phase`` flop and the
reset synchronizers.

A tester runs a test as follows:

#. Stop ``clk`` and ``ring_clk``, raise ``test_mode`` and set ``scan_en`` high. Hold ``rst_n`` and ``ring_rst_n``
   high for the whole test.
#. Start the 400 MHz test clock at ``clk``. The first rising edge clocks group 0, and ``scan_phase`` toggles at every
   group 0 edge from then on.
#. Shift. Each chain moves one bit per 10 ns on its own group's edge. Drive ``scan_in`` and strobe ``scan_out`` of
   chain N against group N / 4 with the budgets above.
#. Stop ``clk``, set ``scan_en`` low and start ``clk`` again to capture. Capture pulses each group once per 10 ns, as
   in shift.
#. Stop ``clk``, set ``scan_en`` high and start ``clk`` again to unload, and load the next pattern at the same time.
#. To leave, stop ``clk``, set ``scan_en`` low and drop ``test_mode``, then start the functional clocks and reset
   both domains as given in Resets before functional use.

``scan_en`` changes only while ``clk`` is stopped. With ``scan_en`` low in test mode the ring node still forwards
frames and serves accesses, core registers included, clocked with group 3.

The chain and group definitions, a hand-off view, list every chain with its group, its ports and its flops in shift
order, and the cells left off the chains with the reason. Every scan cell drives the chain from its inverting output, so
a bit is inverted once at each cell it passes. The scan insertion of the final database gives the chain lengths. The
macros are not on chains, and the memory test covers them (the Interface document, section Memory test).

Power and IR
------------

Static drops add across levels, so the chip's IR budget is shared out. The block takes 3% of the supply per rail at
1.25 times its heaviest-case power, which is 2.4% at that power, from its M9 straps under the bump lands down to the
cell rails. At the typical corner, 0.70 V, 2.4% is 16.8 mV. The package, the bumps and any chip wiring above the lands
must fit in the rest of the chip's budget. In shift the block takes 3% per rail, with its heaviest group's shift
energy spent within that group's 2.5 ns window.

The IR reports of the final database, one for func and one for shift, give the block's measured drop. The block is
not signed off yet, and r19r1 below is the latest routed database. The figures on record all rest on the macros'
typical-only models, so each is an estimate:

.. list-table::
   :header-rows: 1

   * - Run
     - Mode
     - Drop per rail
   * - r11b, routed on r11's outline, sign-off IR check at 73.4 mW
     - func
     - 1.16% VDD, 1.33% VSS
   * - r11b, routed on r11's outline, group 0 at 13.1 mW in its window
     - shift
     - 2.19% VDD, 1.84% VSS
   * - r15, placed on the present outline before the queue columns were mirrored, the workload's simulated activity
       at 41.1 mW
     - func
     - 2.64% VDD, 2.13% VSS, over the 2.4% limit
   * - r19r1, routed with the present grid, 1.25 times 57.05 mW (the workload's load interval, every macro at one
       access a cycle at least)
     - func
     - 2.83% VDD, 2.23% VSS, against 3% at that power
   * - r19r1, group 0 at 12.5 mW in its window
     - shift
     - 0.99% VDD, 1.10% VSS

Hand-off views
--------------

``make views`` builds every view below from the final routed database (``6_final``), the GDS through the finish stage
that it depends on. The IR reports come from the project's IR scripts on the same database, and each gives the
power it was run at, the drop per rail and the worst instance.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The routed block with fill.
   * - LEF
     - Abstract with the signal pins, the M9 supply pins and obstructions over the layers in use.
   * - Liberty
     - Timing model of the block at SS and at FF, from the functional constraints.
   * - Netlist
     - Verilog netlist with the scan flops and chains, without fill and tap cells.
   * - SPEF
     - Parasitics extracted once from the final database, which the timing views read at both corners.
   * - SDC
     - One file per mode (``func``, ``shift``, ``capture``), naming the reference registers of the port budgets.
   * - Chain and group definitions
     - Every chain with its group, ports and flops in shift order, and the cells left off the chains.
   * - IR reports
     - Static drop per rail in func and in shift.
