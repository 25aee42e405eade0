# Jackfruit-ORC

Jackfruit-ORC (`orc`) checks PCIe transaction ordering across a device under test in a Gen5 protocol analyzer. It
watches the ingress tap, where TLPs enter the device, and the egress tap, where they leave it, two headers per cycle on
each, matches every egress header to its ingress record, and reports each TLP that passed an older one against the
ordering rules on a 128-bit violation stream. Registers, counters, log and trace readout and a memory test sit on a
daisy-chained register ring with its own clock. The block is implemented flat in ASAP7 at a 1.0 GHz core clock, with
ten SRAM macros.

![orc after the ECO's first round, fill and GDS, run r19r1: three mirrored queue columns (west), window and matrix (middle), trace and log columns (east)](doc/images/orc_routed.png)

The picture is made by `scripts/layout_picture.py` from the DEF of r19r1's final database. The strip beside the
completion queue's odd macro holds fill only, and why the placer leaves it empty was not read.

## Status

The block is not signed off. The latest whole `signoff run` read r19r1, the routed r19 after the first of the ECO's
two rounds, fill and GDS, built with the flow of 543dba2 (`runs/r19_eco.rst`). That run ended in SIGNOFF FAIL.
Setup, routing, DRC, LVS and the record failed and slew is open. Clocks and the hold items of slack failed only on
pending rows under which nothing failed any more, and those rows are now removed. The other 22 checks passed, among
them bench, mutants, coverage, gatesim, equiv, rtl, crossings, grid, ir, power, sdc, constrained and exceptions.

Since r19r1 the ECO has changed (de48f72, 262e6be; `runs/r21_eco.rst`), and no database of the present flow has
reached sign-off:

- Setup: the route's worst paths mostly start at one register, `append_record[82]`, clocked later on group 1's tree
  than the queue heads it feeds on group 0's. The ECO now takes such a register's clock from nearer the root, swaps
  thresholds with the route's SPEF read again after each pass, and adds skew buffers only for what is left. On r19's
  route this read -7.4 ps against the route's SPEF before 16 skew buffers, and met after them in the ECO's own timing
  (r22). Those figures are before routing.
- Layout: r19r1's thousands of routing-check markers and its DRC violations come from the ECO's router session, which
  held unchanged nets as special nets and applied no end-of-line or corner rule on their side. The route itself had
  about 45 markers in sign-off's routing check. The router now keeps the nets near the changed ones as its own, and
  each routing pass is checked with every net as its own. r22's router with this change was in its third iteration
  (13,934 markers after the first, 1,481 after the second, 40 to 60 minutes each) when these records were written,
  so it has no result on record.

## Targets and results

Figures are from r19r1 (flow of 543dba2, RTL unchanged since f572f66) unless a run is named; the flow has changed
since (ECO, see Status), and no later run has been signed off. Earlier runs are listed
in `runs/runs.rst` with their records.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | -48.4 ps in func at SS (appended record into the non-posted queue's heads), met at TT and FF and in shift and capture | `signoff` slack |
| Hold | met in every mode at SS, TT and FF | met, worst +7.5 ps in func at FF | `signoff` slack |
| Slew | 320 ps at SS | 12 pins over in every mode, worst 342.9 ps | `signoff` electrical |
| Clock tree | one insertion delay for the five groups, about 380 ps aimed at | mean 387.9 ps at SS, group means within 13.7 ps, 60.5 ps over the core registers; 235.8 ps at FF | clock report on the final database |
| Throughput | 2,000 egress headers checked per 1,000 cycles | 2,000 | `signoff` bench (RTL) |
| Verdict latency | at most 12 cycles | 9 cycles, at most 12 in a three-record burst | bench `stream` |
| Cell count | about 48,000 (estimate) | 76,117 in the final database, 67,763 synthesized | design figures, `signoff` |
| Floorplan | 1.6:1 at 52% | core 207.36 x 129.87 um, 51.82% at the floorplan | design figures, `signoff` size |
| SLVT share | at most 28% of cells | 3.67% | design figures |
| Functional static IR | 2.4% per rail at the heaviest case, or 3% at 1.25 times it | 2.83% VDD, 2.23% VSS at 1.25 times 57.05 mW, worst at the violation log's low SRAM | functional IR script |
| Shift static IR | 3% per rail | 0.99% VDD, 1.10% VSS for group 0 (12.5 mW in its 2.5 ns window) | shift IR script |
| Idle power | standard-cell idle power at most 15% of full load | 11.11% | idle ratio script |
| Power at the workload | input to IR | 56.98 mW at TT, 28.00 mW standard cells and 28.99 mW the macros' estimate | idle ratio script |
| Memory test on the netlist | passes on good macros, names a faulty one | passes; a stuck bit in the non-posted queue's odd regfile reads 00000802, naming that regfile | memory test script |
| Scan | every chain shifts on the final netlist | 16 chains flushed, no mismatch | scan shift script |
| Reset | no unknown output after reset | none in 400 samples (synthesized netlist) | four-state reset script |
| Mutants and coverage | the sign-off bars | pass | `signoff` mutants, coverage |
| Layout | DRC, LVS and routing clean | routing: 5,385 markers over 27 rules. DRC: 206 violations of four spacing rules. LVS: 24 shorts | `signoff` drc, lvs, routing |

The macros have typical views only, so every timing and power figure that includes them is an estimate.

## Open items

Each open item of sign-off has a row in `signoff/pending` with its figure and cause.

- Setup misses by 48.4 ps at SS in func on r19r1, on the appended record into the non-posted queue's heads. 591 of
  the route's 2,000 worst paths start at `append_record[82]`, clocked at 387 ps against 309 to 360 ps at the heads.
  r22's ECO (early launch, threshold swaps against the extraction, 16 skew buffers) reads met before routing; it has
  not been routed through or signed off (`runs/r21_eco.rst`).
- Layout: sign-off's routing check finds 5,385 markers on r19r1 where the ECO's router counted 62, its DRC deck 206
  spacing violations and LVS 24 shorts. The router checked held nets as blockages (no end-of-line or corner rule on
  their side); r21's first routing pass left 26 router markers and 4,277 in the rule check of its database. The
  route's own markers at the completion queue's odd regfile (about 45 in the routing check) remain to be routed
  away. The router now keeps nearby nets as its own, which makes each of its first three iterations about 40
  minutes over the whole die (r22, unfinished).
- `runs/signoff.csv`, which the record check compares with, still holds r11b's figures. The release run writes it
  with `--record`.
- Slew: 12 pins over 320 ps at SS in every mode (worst 342.9 ps), at the ends of long nets.
- Functional IR is within its limit by 1.2 mV (2.83% against 3%), on the macros' estimated 3 mW an access.
- Clock tree: 387.9 ps of mean insertion against about 380 aimed at, 60.5 ps of spread over the core registers.
  Group 1 passes three delay buffers ahead of its root gate that group 0 does not.
- CI took 1,911 s (32 min) at the last landing, against the 20 minutes aimed at, because global placement's
  timing-driven mode takes most of it and is kept.
- Mutant survivors, none failing the bar, are listed with their reasons in the specification's mutants section.
- The checker reads no traffic class, so headers of every class are held to one order. The PCIe ordering rules apply
  within a class, so a device that legally reorders across classes would be reported.
- The macros are accessed during shift. The specification gives the reason their enables are not held.
- The synthesized netlist is 41% over the cell estimate (67,763 cells). Function was not cut to reach it.
- The bump land size (16 um) that IR assumes is a requirement on the package, stated in the integration notes.
- A change that loads the result record whatever the outcome (`runs/r09_result_record.patch`) is not in the RTL.

## Release 1.0

Release 1.0 is not made, because the block is not signed off. It will be the commit whose `make signoff` from an
empty build folder ends in SIGNOFF PASS, with these hand-off views from `make views`: GDS, LEF abstract, Liberty at
SS and FF, netlist, SPEF, SDC for func, shift and capture, the scan chain and group definitions, and the IR reports
of func and shift. Its known limitations are the traffic class that is not read, the macros' typical-only views, the
bump land assumption and any miss listed then. The views of r19r1 were built (`make views` targets, flow of
543dba2) but are not a release.

## Building

The flow is the project's own Tcl library, driven by make, with the ASAP7 platform of OpenROAD-flow-scripts read in
place from `$FLOW_HOME`. Tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Rumur (only for
`make model`), and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench on RTL through `signoff`, the flow through global placement with its checks, `signoff --early` on the global placement database, and the floorplan check |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `eco`, `finish` | One stage each, into `build/orc/`. `eco` runs the ECO's two rounds, with the first round's extraction between them |
| `make floorplan-trial` | A trial placement and global route of the floorplan, for the overflow over the macros (outside CI) |
| `make views` | Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC by mode, chain definitions, IR reports of func and shift |
| `make model` | The Murphi models (outside CI) |
| `make sim` | The bench on RTL in Verilator, run by hand |
| `make final-checks` | The project's own scripts (scan shift, shift IR, idle ratio, functional IR, memory test on the netlist with good macros and with a stuck bit, design figures, clock report per corner) on the final database |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run signoff/orc.toml`, `make four-state-reset` and `make final-checks` |

Documents: `doc/specification.rst` (the plan, floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/integration.rst`, `doc/design_review.rst`, `doc/model.rst`. Runs and their records: `runs/`.
