# Jackfruit-ORC

Jackfruit-ORC (`orc`) checks PCIe transaction ordering across a device under test in a Gen5 protocol analyzer. It
watches the ingress tap, where TLPs enter the device, and the egress tap, where they leave it, two headers per cycle on
each, matches every egress header to its ingress record, and reports each TLP that passed an older one against the
ordering rules on a 128-bit violation stream. Registers, counters, log and trace readout and a memory test sit on a
daisy-chained register ring with its own clock. The block is implemented flat in ASAP7 at a 1.0 GHz core clock, with
ten SRAM macros.

![orc routed and filled, run r24: three mirrored queue columns (west), window and matrix (middle), trace and log columns (east)](doc/images/orc_routed.png)

The picture is made by `scripts/layout_picture.py` from the DEF of r24's final database. The strip beside the
completion queue's odd macro holds fill only, and why the placer leaves it empty was not read.

## Status

The block is not signed off. The RTL was repaired in four places (design review rows 21 to 24): the posted key no
longer aliases writes whose tag counts with the address, a record stamped in a header's own cycle is no longer
taken as older, expired entries of the pending-match table never keep a header out, and each reset reaches the
other half of the ring bridge only through a synchronizer on that half's clock. The bench has a directed test for
each of the first three that fails on the former RTL, and for the reset windows of the bridge that show in a
zero-delay simulation.

r24 took the repaired RTL (635e53e) from an empty build folder through detailed route in 1 h 39 min, and was finished
straight from its route without the ECO (`make finish FINISH_FROM=5_route`, d73b186). Its whole `signoff run`
ended in SIGNOFF FAIL (`runs/r24_rtl_repairs.rst`):

- Failed: slack (setup -63.9 ps in func at SS, 748 endpoints; hold -2.4 ps at FF in shift and capture on six
  endpoints of the ring input), electrical (one net over its capacitance limit and two pins over the slew limit),
  and crossings (one crossing with no entry). Routing is open on 7 markers.
- drc, lvs and record failed only on pending rows of r19r1 under which nothing failed any more. Those rows are
  removed, and the run wrote `runs/signoff.csv`.
- The crossing was `served`, the bridge's flag that tells an answer from a core reset, into the enable of the clock
  gate of the ring node's data register. Its entry in `signoff/orc.toml` now covers it, and `signoff run --only
  crossings` on r24's database passes with it.
- The other 22 checks passed, among them bench, mutants, coverage, gatesim, equiv, rtl, structure, placement, grid,
  ir, power, corners and macros.

The ECO has not yet been signed off on r24. Its first session on r24's route (0a37c80) took setup from -63.9 ps to
met against the route's extraction with one early launch and 183 threshold swaps, and added 3 hold buffers and one
buffer on the net over its limits. Its routing pass, 16 nets with the 30,095 nets near them as routed nets, counted
7,313 and then 3,559 markers in its first two iterations against the route's 7, and was stopped unfinished. The ECO does not see the hold miss on the ring input in the test modes,
because the flow's constraints do not time the ring inputs against the test clock.

## Targets and results

Figures are from r24 (RTL and flow of 635e53e to the route, finished straight from the route with d73b186) unless
a run is named. Earlier runs are listed in `runs/runs.rst` with their records.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | -63.9 ps in func at SS (staged keys into the retire unit's head compares), met at TT and FF and in shift and capture; no ECO | `signoff` slack |
| Hold | met in every mode at SS, TT and FF | -2.4 ps at FF in shift and capture on six endpoints of `ring_in_frame`; met in func | `signoff` slack |
| Slew | 320 ps at SS | 2 pins over in every mode, worst 333.6 ps, on one net | `signoff` electrical |
| Clock tree | one insertion delay for the five groups, about 380 ps aimed at | mean 372.0 ps at SS, group means within 13.8 ps, 66.0 ps over the core registers; 225.3 ps at FF | clock report on the final database |
| Throughput | 2,000 egress headers checked per 1,000 cycles | 2,000 | `signoff` bench (RTL) |
| Verdict latency | at most 12 cycles | 9 cycles, at most 12 in a three-record burst | bench `stream` |
| Cell count | about 48,000 (estimate) | 80,104 in the final database, 72,663 synthesized | design figures, `signoff` |
| Floorplan | 1.6:1 at 52% | core 207.36 x 129.87 um, 54.18% at the floorplan (missed, see open items) | design figures, `signoff` size |
| SLVT share | at most 28% of cells | 3.56% | design figures |
| Functional static IR | 2.4% per rail at the heaviest case, or 3% at 1.25 times it | 2.94% VDD, 2.60% VSS at 1.25 times 56.98 mW, worst at the core's north edge (34.3, 130.4 um) | functional IR script |
| Shift static IR | 3% per rail | 1.07% VDD, 1.51% VSS for group 0 (14.1 mW in its 2.5 ns window) | shift IR script |
| Idle power | standard-cell idle power at most 15% of full load | 11.06% | idle ratio script |
| Power at the workload | input to IR | 56.70 mW at TT, 27.71 mW standard cells and 28.99 mW the macros' estimate | idle ratio script |
| Memory test on the netlist | passes on good macros, names a faulty one | passes; a stuck bit in the non-posted queue's odd regfile reads 00000802, naming that regfile | memory test script |
| Scan | every chain shifts on the final netlist | 16 chains flushed, no mismatch | scan shift script |
| Reset | no unknown output after reset | none in 400 samples (RTL and synthesized netlist) | four-state reset script |
| Mutants and coverage | the sign-off bars | pass; 3 survivors, each explained in the specification | `signoff` mutants, coverage |
| Layout | DRC, LVS and routing clean | DRC and LVS pass. Routing: 7 markers (6 on M3 against VSS, 1 on M4 at the completion queue's odd regfile) | `signoff` drc, lvs, routing |

The macros have typical views only, so every timing and power figure that includes them is an estimate.

## Open items

Each open item of sign-off has a row in `signoff/pending` with its figure and cause.

- Setup misses by 63.9 ps at SS in func on r24's route, on the staged keys into the retire unit's registered head
  compares and on the queue heads. The ECO's first session reads met against the route's extraction; its routing
  pass, finish and sign-off are to come. The repair at global route makes setup worse there (r24: -22.7 to -35.3
  ps), and why was not read.
- Hold misses by 2.4 ps at FF in shift and capture on six endpoints from `ring_in_frame` into the ring node. The
  flow's constraints declare the ring inputs false to `core_clk`, which the ring flops take through the ring mux
  when `test_mode` is free, so no stage repairs it. One net is over its capacitance and slew limits, which the ECO
  repairs with a buffer.
- Routing: 7 markers on r24's route, 6 of them M3 signal wires against VSS. The ECO's router has not yet completed a
  pass that sign-off's routing check accepts (`runs/r21_eco.rst`).
- Utilization is 54.18% at the floorplan against the 52% of the specification, on the same outline, since the
  repairs added 4,900 cells (the report queue, the expiry compares and the posted hash). `make final-checks` fails
  on it. The outline has not been enlarged.
- Functional IR is within its limit by 0.4 mV (2.94% against 3%), on the macros' estimated 3 mW an access.
- Clock tree: 66.0 ps between the earliest and latest core register at SS.
- Under more than two results per cycle for a long stretch, the unmatched report of an expired table entry can be
  dropped, counted in `VIOLATIONS_DROPPED` and `UNMATCHED` and flagged lost. A header without a record still counts
  among the eight table entries that can leave a header unchecked while an older record is queued.
- CI took 2,260 s at the last landing, against the 20 minutes aimed at, because global placement's timing-driven
  mode takes most of it and is kept.
- Mutant survivors, none failing the bar, are listed with their reasons in the specification's mutants section.
- The checker reads no traffic class, so headers of every class are held to one order. The PCIe ordering rules apply
  within a class, so a device that legally reorders across classes would be reported.
- The macros are accessed during shift. The specification gives the reason their enables are not held.
- The synthesized netlist is 51% over the cell estimate (72,663 cells). Function was not cut to reach it.
- The bump land size (16 um) that IR assumes is a requirement on the package, stated in the integration notes.
- A change that loads the result record whatever the outcome (`runs/r09_result_record.patch`) is not in the RTL.

## Release 1.0

Release 1.0 is not made, because the block is not signed off. It will be the commit whose `make signoff` from an
empty build folder ends in SIGNOFF PASS, with these hand-off views from `make views`: GDS, LEF abstract, Liberty at
SS and FF, netlist, SPEF, SDC for func, shift and capture, the scan chain and group definitions, and the IR reports
of func and shift. Its known limitations are the traffic class that is not read, the macros' typical-only views, the
bump land assumption and any miss listed then. The views of r24 were built (`make views` targets, flow of
d73b186) but are not a release.

## Building

The flow is the project's own Tcl library, driven by make, with the ASAP7 platform of OpenROAD-flow-scripts read in
place from `$FLOW_HOME`. Tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Rumur (only for
`make model`), and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: the posted hash check, bench on RTL through `signoff`, the flow through global placement with its checks, `signoff --early` on the global placement database, and the floorplan check |
| `make hash-check` | The posted hash's alias figures (`scripts/posted_hash_aliases.py`) |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `eco`, `eco-swap`, `finish` | One stage each, into `build/orc/`. `eco` runs the ECO's edits on the routed database and its routing pass, which routes every net again. `eco-swap` swaps thresholds only, against the ECO's own extraction. `finish` fills and streams the swap stage's database, or another with `FINISH_FROM` (`5_eco`, `5_route`) |
| `make floorplan-trial` | A trial placement and global route of the floorplan, for the overflow over the macros (outside CI) |
| `make views` | Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC by mode, chain definitions, IR reports of func and shift |
| `make model` | The Murphi models (outside CI) |
| `make sim` | The bench on RTL in Verilator, run by hand |
| `make final-checks` | The project's own scripts (scan shift, shift IR, idle ratio, functional IR, memory test on the netlist with good macros and with a stuck bit, design figures, clock report per corner) on the final database |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run signoff/orc.toml`, `make four-state-reset` and `make final-checks` |

Documents: `doc/specification.rst` (the plan, floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/integration.rst`, `doc/design_review.rst`, `doc/model.rst`. Runs and their records: `runs/`.
