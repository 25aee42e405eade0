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

The east pins lie in the stretch of the east edge south of the log macros, the lower 35.9 um of the estimated core.
The taps come from the capture front-end on the west side, and the violation stream and the ring leave to the east.

The block's budgets at its ports assume the chip's side takes the rest of each period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``ingress_*``, ``egress_*``
     - ``core_clk``
     - 400 ps input delay
   * - ``violation_*``
     - ``core_clk``
     - 500 ps input and output delay
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns input and output delay
   * - ``scan_*``
     - each group's clock
     - 4 ns input and output delay

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in the block's constraints.

Clocks
------

* ``clk`` enters at the west edge and carries the 1.0 GHz core clock. In test mode the same pin carries the 400 MHz
  test clock, which reaches the core clock root unchanged. The chip must supply either clock at this pin and switch
  between them only while both are stopped.
* ``ring_clk`` enters at the east edge, 100 MHz and asynchronous to ``clk``. The chip need not relate the two.
* In test mode the block divides the test clock into four groups of 100 MHz. Group N is clocked 2.5N ns after group 0,
  so the shift current of the block is spread over four windows of 2.5 ns. The ring domain is clocked with group 3,
  and ``ring_clk`` is not used.
* ``test_mode`` is static. It changes only while ``clk`` and ``ring_clk`` are stopped.

The clock tree run gives the insertion delay from ``clk`` to the core's registers, for each group and for the whole
tree. The chip balances its own clock against that figure.

Resets
------

* ``rst_n`` resets the core and ``ring_rst_n`` the ring domain. Both are active low, may be asserted at any time and
  for any length, and are released inside the block in step with their own clocks.
* The two resets need no order between them. An access in flight on the ring at either reset is done once or not at
  all, and its response may be lost, so ring software must read back before it reissues a write.
* While the core is in reset the block ignores tap headers and holds ``violation_valid`` low, and core register
  accesses return status 01.
* In test mode both resets are held high during shift and capture. The reset synchronizer flops are not on chains.
* After test mode the core must be reset before functional use, because the scan test leaves every flop in an
  arbitrary state.

Test
----

* 16 chains, four for each group, on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain N belongs to group N / 4.
* Group 0 holds the always-on and ``g0`` flops, group 1 the ``g1`` flops, group 2 the ``g2`` flops and group 3 the
  ``g3`` flops and the ring domain.
* The first rising edge of ``clk`` after ``test_mode`` rises clocks group 0. ``scan_phase`` toggles at every group 0
  edge in test mode and is low otherwise, so the tester can align to group 0 at a port.
* Chain N's ``scan_in`` and ``scan_out`` are timed against its own group's clock.
* ``scan_en`` may change only while ``clk`` is stopped.
* Capture pulses each group once per 10 ns, as in shift.

The chain and group definitions file lists every chain with its group, its ports and its flops in shift order. The
scan insertion run gives the chain lengths.

Power and IR
------------

Static drops add across levels, so the chip budget for IR drop is shared out. This block takes 3% of the supply per
rail at 1.25 times its heaviest-case power, which is 2.4% at that power, measured from the M9 straps under the bump
lands down to the cell rails. The package, the bumps and any chip wiring above the lands must fit in the rest of the
chip's budget. In shift the block takes 3% per rail with its heaviest group's shift energy spent within that group's
2.5 ns window.

The power check of the first full run gives the heaviest-case power, and the IR reports give the drop for each mode.
Macro timing and power rest on typical-only abstract views, so those figures are estimates.

Hand-off views
--------------

The Makefile builds every view below from the final routed database of a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The routed block with fill.
   * - LEF
     - Abstract with pins, obstructions on M1 to M7 and the M9 supply pins under the bump lands.
   * - Liberty
     - Timing model of the block at the slow and fast corners.
   * - Netlist
     - Verilog netlist with the scan flops and chains.
   * - SPEF
     - Extracted parasitics at the slow and fast corners.
   * - SDC
     - One file per mode: ``func``, ``shift`` and ``capture``.
   * - IR reports
     - Static drop per rail in func and in shift.
   * - Scan
     - Chain and group definitions.
