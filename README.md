# Jackfruit-ORC

Jackfruit-ORC (`orc`) checks PCIe transaction ordering across a device under test in a Gen5 protocol analyzer. It
watches the ingress tap, where TLPs enter the device, and the egress tap, where they leave it, two headers per cycle on
each, matches every egress header to its ingress record, and reports each TLP that passed an older one against the
ordering rules on a 128-bit violation stream. Registers, counters, log and trace readout and a memory test sit on a
daisy-chained register ring with its own clock. The block is implemented flat in ASAP7 at a 1.0 GHz core clock, with
ten SRAM macros.

![orc after detailed route and fill, run r16g: three mirrored queue columns (west), window and matrix (middle), trace and log columns (east)](doc/images/orc_routed.png)

The picture is made by `scripts/layout_picture.py` from the DEF of r16g's routed database after the finish stage
(fill included, before its ECO). The strip beside the completion queue's odd macro holds fill only; why the placer
left it empty was not read.

## Targets and results

Figures come from the runs named, recorded in `runs/` with their commits. This README gives the runs up to r19's
ECO (flow of 3442a5b) and the r20 trial (560efd4), as recorded in `runs/r19_routed.rst` and
`runs/r20_stack_channel.rst` at 7b867ff. Nothing is signed off. r16g is the
first design routed in detail since r11: clean after 17 passes in 3 h 32 min, with sign-off's timing on the routed
database before its ECO at -65.2 ps setup (43 endpoints) and -9.1 ps hold (one scan input) at SS. r18 and r19 (the
present RTL, r19 with the present flow of 3442a5b) were routed in five passes to 55 and 42 markers. With its wires
read r19 misses setup by -60.9 ps at 735 endpoints (TNS -11.3 ns) at SS. Its ECO's sizing took that to -9.3 ps at 5
endpoints in the ECO's own timing and its router took the markers to 20, but the router crashed while writing back
its pin access, so r19 has no ECO database, GDS or sign-off run. No whole `signoff run` has been made since r11b.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | r11: routed and extracted -402 ps, TNS -351.9 ns, 1,893 endpoints (func, SS), -52 ps at TT. r13: -9.1 ps, TNS -0.05 ns after placement, -86.6 ps after the tree and hold repair, -276.8 ps, TNS -214.0 ns at global route, repaired. r14: no miss after placement (100 ps margin), -55.6 ps, TNS -2.7 ns after the tree, -231.6 ps in a probe global route with overflow left. r15b: -56.4 ps, TNS -6.1 ns, 458 endpoints at global route, repaired. r16: no miss after the tree and hold repair, -18.6 ps, TNS -0.19 ns at global route, repaired. r16g routed (sign-off extraction, before the ECO): -65.2 ps, TNS -0.69 ns, 43 endpoints. r18: -10.1 ps, TNS -0.01 ns at global route, repaired; -38.0 ps, TNS -0.34 ns routed (route stage's extraction), met in its ECO's own timing after 21 cells were resized. r19: -10.0 ps, TNS -0.02 ns at global route, repaired; -60.9 ps, TNS -11.3 ns, 735 endpoints routed (route stage's extraction), -9.3 ps, TNS -0.02 ns, 5 endpoints in its ECO's own timing after 492 cells were resized (no ECO database saved) | r11b (`signoff` slack), r13, r14, r15b, r16, r16g, r18, r19 |
| Hold, func and shift, SS and FF | closed | r11 routed: -23.1 ps at FF in func, shift and capture (32 to 40 endpoints, scan inputs), -11.0 ps at SS in func, -0.7 ps at SS in shift. r16g routed, before the ECO: -9.1 ps at SS, -1.4 ps at FF in func (one scan input), met in shift and capture | r11b, r16g (`signoff` slack) |
| Throughput | 2,000 egress headers checked per 1,000 cycles | 2,000 (bench `workload` on RTL) | r11b (`signoff` bench) |
| Verdict latency | at most 12 cycles | 9 cycles, at most 12 in a three-record burst (bench `stream`) | `make ci` |
| Cell count | about 48,000 (estimate); sign-off ceiling 96,000 x 1.5 | r11: 60,262 synthesized at `WINDOW_DEPTH = 48`, 71,114 in the final database. r13: 64,731 synthesized, 63,611 after placement. r14: 69,707 synthesized, 78,749 after the tree's hold repair. r15: 68,694 synthesized, 68,659 placed, 77,753 after the tree's hold repair. r16: 67,977 synthesized, 67,325 placed, 76,134 after the tree's hold repair (7,730 hold buffers) | r11b, r13, r14, r15, r16 |
| Floorplan | 1.6:1 at 52% | r11: 199.476 x 124.740 um (1.599:1), 52.00% at the floorplan, 59.86% final. r13: 204.336 x 127.710 um, 52.00% at the floorplan, 54.78% after placement. From r16 the outline is fixed at 207.360 x 129.870 um (die 28,405 um2): r16 51.85% at the floorplan, 55.36% placed | r11b (`make final-checks`, `signoff` size), r13, r16 |
| SLVT share | at most 28% of cells | 1.47% in r11's final database | r11b (`make final-checks`) |
| Functional static IR | at most 2.4% per rail at the heaviest case, or 3% at 1.25 times it | r11b: 1.16% VDD, 1.33% VSS at 73.4 mW, worst at a macro clock buffer. r15 placed, with the workload's simulated load activity and the macros at 3 mW an access (estimate): 2.64% VDD, 2.13% VSS at 41.1 mW, over the limit. r16g routed (before its ECO), macros at one access a cycle at least, 1.25 times 57.0 mW: 3.53% VDD, 2.79% VSS, worst at the row ends beside the middle (non-posted) queue column, over the limit. The same database with its grid rebuilt as r19's (row-end M5 pair, M5 over the violation log): 2.83% VDD, 2.24% VSS, within the limit | r11b (`signoff` ir), r15, r16g (`make functional-ir` script), r19 grid on r16g's routed database |
| Shift static IR | at most 3% per rail | 2.19% VDD, 1.84% VSS for group 0 (13.1 mW in its 2.5 ns window) on r11's final database. r16g routed: 1.37% VDD, 1.51% VSS for group 0 (14.8 mW) | r11b (`make final-checks`), r16g (shift IR script) |
| Idle power | standard-cell idle power at most 15% of full load | 13.12% (3.53 of 26.88 mW at TT) over the bench's 10,000-cycle idle interval, r11's final netlist (VCD windows). 7.51% (1.12 of 14.93 mW) on r15's placed netlist from the SAIF dumps, before the clock tree. 11.93% (3.33 of 27.86 mW) on r16g's routed netlist from the SAIF dumps | r11b (`make final-checks`), r15 (`make idle-ratio`), r16g (idle ratio script) |
| Clock tree | one insertion delay for the five groups | r11 extracted at SS: group means 459 to 478 ps (spread 22 ps), 88 ps of skew over the core; at FF 249 to 278 ps, 81 ps. r16 after the tree (placement parasitics): mean insertion 423.7 ps at SS, groups within 6.6 ps, register arrivals 383.8 to 477.6 ps; 259.8 ps at FF. r18 after the tree: mean 392.1 ps at SS (240.8 at FF), group means within 6.5 ps, 53.8 ps of skew over the core registers. Specification's aim about 380 ps | r11b (`make final-checks`), r16, r18 (clock report) |
| Signal layers | M1 to M7, power on M8 and M9 | grid on M1, M2, M5 to M9; global route without overflow (M2 at 55.8% of capacity); detailed route clean, signals on M2 to M7; `signoff` routing, drc and lvs pass | r11, r11b |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 in control (one more proved equivalent) on the RTL of f572f66. Earlier draws: 28 of 30, 18 of 20 in control on the RTL of f6483a2, and 28 of 30, 16 of 20 in control on the RTL of 7c2601c, of r13 and of r15 | r11b, r13, r15, `make signoff-bench` on f6483a2, `signoff` mutants on f572f66 |
| Coverage | the sign-off bar | 100% of lines and branches; 4 points in constant code not counted | r11b, r13, r15 (`signoff` coverage) |
| Netlist and layout checks | pass | structure, crossings, grid, ir, gatesim (bench on the synthesized and the final netlist, BIST run included), equiv, rtl, lvs, drc, placement, macros, routing, parasitics, corners, power, sdc, constrained, exceptions, goals pass | r11b |
| Power at the workload | (input to IR) | 73.4 mW at TT, 44.5 mW of it the macros' estimate. r15 placed, load interval from SAIF: 43.9 mW, 14.9 mW standard cells and 29.0 mW macros at their simulated accesses (estimate) | r11b (`signoff` power), r15 (`make idle-ratio`) |
| Memory test on the netlist | passes on good macros, names a faulty one | r15 placed and r16g routed: three tests read 00000006 over the ring; a stuck read bit in the non-posted queue's odd regfile reads 00000802, that regfile alone | r15 (`make bist-netlist`), r16g (memory test script) |

## Status

Closed:

- The first full pass (r11, r11b): routed, filled and streamed, hand-off views, one whole `signoff run` in the three
  modes with every miss in `signoff/pending`, and the project's own scripts on its final database.
- RTL freeze at 7c2601c. The changes since, each with the report that called for it, are listed in the
  specification's RTL freeze section (r13, r14, r15, and the log flags and table classes of r16).
- Specification, interface, integration notes and review table (`doc/`), with a review of the mirrored queue columns
  (rows 18 to 20); the Murphi models (`make model`, `doc/model.rst`).
- Full RTL at `WINDOW_DEPTH = 48` and its testbench: twelve runs, all passing on the RTL of f6483a2 through
  `signoff run --only lock,design,bench,mutants,coverage`.
- The outline fixed in the block's setup, with the floorplan check holding utilization to 52% within 3 points.
- The flow split at global placement, so that CI runs the flow only through it; the floorplan's trial route is its own
  target outside CI.
- Activity of the workload written as SAIF from the netlist simulation and read by the idle-ratio and functional IR
  scripts; the memory test on the netlist with good macros and with a stuck bit in one macro (`make bist-netlist`,
  part of `make final-checks`), seen on r15's placed netlist.

Open:

- Not signed off. `signoff/pending` holds the latest figures for setup, hold and slew (r19's routed database and
  its ECO, from the flow's own timing, since no sign-off run has read a routed database since r11) and r11's for
  clock slew. No ECO database, fill, GDS or final views exist for the present flow.
- The ECO's router crashes when it ends with the other nets held (`runs/r19_routed.rst`). On r19 it routed 2,300
  changed nets against 75,009 held ones in ten passes and its own guide-tile pass (5,479 markers after pass 0, 20
  at the end, 53 min, 41.8 GB at its peak), then stopped with signal 11 in `dbITerm::setAccessPoint` while writing
  its pin access points back. r18's held-net ECO was stopped at pass 16 and never reached that point. The ECO notes
  of `signoff help closing` say that held nets made special in a session read from the .odb crash the router, and
  that a scratch session read from the DEF, with the routed nets spliced into the patched DEF, works. A short test
  reproduced the crash with only the route's 32 marker nets unrouted, and the same routing in a session read from
  DEF ended cleanly. The ECO stage now hands its patched database to a router session of its own as DEF and guides
  (`flow/stages/eco_route.tcl`). That session, run on the test's DEF, routed the 32 nets to no marker at all in six
  passes (10 min) and saved the database. A whole ECO with it has not been run. r19's ECO again, fill and `make signoff` are
  next.
- The route stage stops the router after five passes, and the ECO reroutes the nets that the remaining markers name.
  The router still adds one guide-tile pass of its own after the fifth. r19's route ended at 42 markers in 3 h 14 min
  (r18: 55 in 3 h 18 min). The ECO's router stops after ten passes, so that the stage ends with a database.
- r19's routed timing is far worse than r18's from the same netlist and an equal global route: -60.9 ps at 735
  endpoints against -38.0 ps at 40. 590 of the endpoints are on the appended record into the queue heads, and 69 more
  on it into the result records, the long nets that cross the queue band. The ECO's sizing recovers it (492 cells,
  mostly threshold swaps), but every resized cell adds nets for the ECO's router. Why r19's detailed routes are slower
  than r18's was not read.
- The last markers of every router since r18 sit at the completion queue's odd regfile (x = 72 to 81 um, y = 66 to
  80 um), where nets between the western columns and the window band cross on M6, the only horizontal signal layer
  over a stack, and come down at the regfile's pin edge. The r20 trial opened a cell-free channel of 5.4 um between
  each column's two regfiles (`runs/r20_stack_channel.rst`, flow kept in the history as 560efd4). At global route it
  lowered wire length by 2.7%, M6 demand by 8% and the repaired setup miss from -10.0 to -3.7 ps, but the M6 guides
  across the completion column stayed as many as in r19 (875 against 837), so it is not in the flow. It was not routed
  in detail.
- The route stage now reads its SPEF back into both corners before its report (r18's second route: -38.0 ps setup,
  hold met, where the report without wires had shown hold misses that were not real).
- Clock tree: r18 after the tree has 392.1 ps of mean insertion at SS and its group means within 6.5 ps, inside the
  400 ps aimed at. Skew over the core registers is 53.8 ps at SS. 7,333 hold buffers after the tree. Sign-off's clock
  slew at TT has not been read since r11.
- The functional IR missed its limit on r16g's routed netlist: 3.53% on VDD at 1.25 times the heaviest case (every
  macro at one access a cycle at least), at rail ends beside the middle queue column that were fed from one side, and
  next at the violation log, 40 um from a bump. r19's grid adds an M5 pair at those row ends and M5 at 1.08 um over
  the log's SRAMs, which on r16g's database with the grid rebuilt reads 2.83% and 2.24%, 1.2 mV inside the limit
  (`runs/r19_power_grid.rst`). No routed database with this grid has been read yet.
- The mirrored queue columns did not lower the horizontal demand over the stacks (review row 18). They halved the
  floorplan's trial overflow (3,984 to 2,239) and the read data's wire length stayed about the same (29,151 against
  28,352 um). Write staging south of the stacks is not tried.
- The ECO stage (`make eco`) now sits between detailed route and fill. Its setup repair uses sizing, threshold and pin
  swaps only, and ran without RSZ-0074 on r16g (42 cells resized, 8 pin swaps, -65.2 ps to met), since buffering
  planned on the remade global routes caused it.
- Repair at placement and global route keeps 20% slew and 10% capacitance margins, and placement keeps the clock
  gates from setup repair (r17, r18 and r19 ran with them; r18 was routed, 7 slew violations at its ECO).
- Other long paths on r11's final database, not read again on a routed database: the select loop (`e3_match` to
  `outstanding`, and to `e4_violating`) and the violation port's read select (`violation_ready` to `violation_data`).
- CI time: a full `.ci/run` from an empty build folder with an empty HOME, at eight threads with nothing else
  running, passed in 40 min 5 s on the commit before the testbench table's fix (5c1eb39). The three checks on the
  global placement now run side by side (`make ci` with global placement up to date: 16 min 52 s at two threads).
  Global placement is most of the rest, and its time is in the timing-driven mode's two repair rounds, not in the
  routability rounds: without `-timing_driven` it took 3 min 29 s at four threads on r18's floorplan, eleven
  routability rounds included, against 29 min with it. Without it, placement ended with 3,160 more cells and -5.8 ps
  where r18's met, and its global route needed 44 extra iterations and gave up the clock nets' non-default rule
  without reaching zero overflow by landing (r19: 17 extra iterations, no overflow). Timing-driven placement stays in
  the flow, and the 20 minutes aimed at are not reached.
- The functional IR with the workload's simulated activity misses the 2.4% limit on r15's placed database: 2.64% on
  VDD at the log's low half, 2.13% on VSS, with the project's early IR model. Sign-off's own IR check read 1.16% and
  1.33% on r11's routed design at 73.4 mW. The two models differ and the difference has not been read.
- The non-posted and completion regfiles are accessed 0.67 to 0.83 times a cycle under the workload, below the one
  access a cycle of the heaviest case, because the taps bring two records a cycle into the three queues together
  (specification, Macro accesses under load). The functional IR takes them at one access a cycle.
- The sign-off power and IR checks simulate the workload themselves and take no activity file, so they do not read
  the project's SAIF dumps.
- The checks on the final database (SAIF power virus, both IR cases, idle ratio, memory test and scan shift) were
  run on r16g's routed netlist before its ECO, not on a final database. The views and release 1.0 wait for one.
- Mutant survivors on the RTL of f572f66, none of them failing the bar: the trace's readout request edge held, the
  always-on gate's enable with `test_mode` stuck high, two busy bits that change only power, and the retire unit's
  `queued_unknown` reset to 1, a value that lasts only while E4 and the pending-match table are empty. The
  specification's mutants section gives the reason for each.
- The checker reads no traffic class, so headers of every class are held to one order. The PCIe ordering rules apply
  within a traffic class, so a device that reorders across classes legally would be reported. The requirements do
  not mention traffic classes.
- The macros are accessed during shift; the specification gives the reason their enables are not held.
- The cell count is 42% over the estimate (67,977 synthesized in r16). Function was not cut to reach it.
- The bump land size (16 um) used for IR is an assumption, not a figure from a bump drawing. On the fixed outline
  the core's north-east corner is 84 um from a bump of one rail (review row 20).
- The macros have typical views only, so their timing and power figures are estimates.
- A change that loads the result record whatever the outcome (`runs/r09_result_record.patch`) is not in the RTL.

## Building

The flow is the project's own Tcl library, driven by make, with the ASAP7 platform of OpenROAD-flow-scripts read in
place from `$FLOW_HOME`. Tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Rumur (only for
`make model`), and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench on RTL through `signoff`, the flow through global placement with its checks, `signoff --early` on the global placement database, and the floorplan check |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `finish` | One stage each, into `build/orc/` |
| `make floorplan-trial` | A trial placement and global route of the floorplan, for the overflow over the macros (outside CI) |
| `make views` | Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC by mode, chain definitions, IR reports of func and shift |
| `make model` | The Murphi models (outside CI) |
| `make sim` | The bench on RTL in Verilator, run by hand |
| `make final-checks` | The project's own scripts (scan shift, shift IR, idle ratio, functional IR, memory test on the netlist with good macros and with a stuck bit, design figures, clock report per corner) on the final database |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run signoff/orc.toml`, `make four-state-reset` and `make final-checks` |

Documents: `doc/specification.rst` (the plan, floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/integration.rst`, `doc/design_review.rst`, `doc/model.rst`. Runs and their records: `runs/`.
