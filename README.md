# Jackfruit-ORC

Jackfruit-ORC (`orc`) checks PCIe transaction ordering across a device under test in a Gen5 protocol analyzer. It
watches the ingress tap, where TLPs enter the device, and the egress tap, where they leave it, two headers per cycle on
each, matches every egress header to its ingress record, and reports each TLP that passed an older one against the
ordering rules on a 128-bit violation stream. Registers, counters, log and trace readout and a memory test sit on a
daisy-chained register ring with its own clock. The block is implemented flat in ASAP7 at a 1.0 GHz core clock, with
ten SRAM macros.

![orc routed and filled, run r24: three mirrored queue columns (west), window and matrix (middle), trace and log columns (east)](doc/images/orc_routed.png)

The picture is made by `scripts/layout_picture.py` from the DEF of r24's route, finished without the ECO. The strip
beside the completion queue's odd macro holds fill only, and why the placer leaves it empty was not read.

## Status

The block is not signed off. r24's layout with the ECO (RTL of 635e53e, flow of 2206475) ended its whole `signoff
run --record` in SIGNOFF OPEN: 27 checks passed, and clocks is open on its one pending row, a clock pin's slew at TT
on the one register that the ECO's early launch moved up its clock tree (`runs/r24_rtl_repairs.rst`, last
sections).

- Passed on r24 with the ECO: setup and hold in every mode and corner, slew and capacitance, routing (no marker in
  the router or in sign-off's routing check), DRC, LVS, crossings, equiv, gatesim, bench, mutants, coverage, IR,
  power, grid and the rest. Worst setup slack 0.4 ps and worst hold slack 2.1 ps in sign-off's figures
  (`runs/signoff.csv`, written by this run).
- Failed: clocks. `u_checker.staged_next_key[18]`'s clock pin sees 81.6 ps of slew at TT against 60 ps. The ECO's
  early launch moved that pin from its leaf buffer's output to the buffer's input net, which drives 14 leaf buffers
  over 598 um of wire. The early launch checks the register's setup and hold room, not the clock slew limit. This is
  the one pending row.

The RTL was repaired in four places (design review rows 21 to 24): the posted key no longer aliases writes whose tag
counts with the address, a record stamped in a header's own cycle is no longer taken as older, expired entries of the
pending-match table never keep a header out, and each reset reaches the other half of the ring bridge only through
a synchronizer on that half's clock. The bench has a directed test for each of the first three that fails on the
former RTL, and for the reset windows of the bridge that show in a zero-delay simulation.

The ECO on r24's route, as it now runs:

1. Edits on the routed database against the route's extraction: one early launch, 183 threshold swaps (setup -63.9
   ps to met), one slew buffer, and 74 hold buffers on the ring inputs. The ECO times those inputs' hold in the
   test modes against `core_clk`, since the flow's constraints leave them false.
2. A routing pass that routes every net again from the ECO's global route: 53.7 min at 14 threads, no marker after
   its sixth pass. Routing only the changed nets failed twice: nets held as special nets left thousands of
   markers, and wires kept as the router's own stopped on a pin without an access point (DRT-1231).
3. A swap stage against the ECO's own extraction, since the new wires moved setup to -36.4 ps. It made 113
   threshold swaps to met setup, and swapped one driver to SLVT for 11 pins over the data slew limit. The swaps are
   chosen in the timing session and made in a session with the database alone, because in the timing session
   every net on a swapped cell lost its wire (418 nets open in LVS before this was found).

r25 (branch `outline`) sizes the core at 52% for r24's netlist, against the 54.18% that r24 reads in the outline
fixed at the RTL freeze: core 211.68 x 132.57 um, 0.81 um from the die edge, die 213.30 x 134.19 um (28,623 um2,
within the specification's die area). Its route reads -41.2 ps (TNS -0.48 ns) against r24's -63.9 ps (-15.91 ns),
with 10 router markers, and the ECO's first session is done (28 swaps to met against the route's extraction, 50
ring hold buffers). Its ECO routing pass, swap stage, finish and sign-off are to come
(`runs/r25_outline.rst` on that branch). The branch also carries the specification's and integration notes'
figures for that outline.

## Targets and results

Figures are from r24 with the ECO (RTL of 635e53e, route with its flow, ECO, swap stage and finish with the flow of
2206475) unless a run is named; "r24 route" is the route finished without the ECO. `make final-checks` had not
ended on the ECO's database when this was written, so its figures other than functional IR are r24 route's. Earlier
runs are listed in `runs/runs.rst` with their records.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | met in every mode and corner (r24 route: -63.9 ps in func at SS) | `signoff` slack |
| Hold | met in every mode at SS, TT and FF | met (r24 route: -2.4 ps at FF in shift and capture on `ring_in_frame`) | `signoff` slack |
| Slew | 320 ps at SS | met, with one driver swapped to SLVT in the swap stage; capacitance met | `signoff` electrical |
| Clock tree | one insertion delay for the five groups, about 380 ps aimed at | mean 372.0 ps at SS, group means within 13.8 ps, 66.0 ps over the core registers; 225.3 ps at FF (r24 route). With the ECO, one register's clock pin sees 81.6 ps of slew at TT against 60 ps (open) | clock report on the final database |
| Throughput | 2,000 egress headers checked per 1,000 cycles | 2,000 | `signoff` bench (RTL) |
| Verdict latency | at most 12 cycles | 9 cycles, at most 12 in a three-record burst | bench `stream` |
| Cell count | about 48,000 (estimate) | 80,179 in the final database, 72,663 synthesized | design figures, `signoff` |
| Floorplan | 1.6:1 at 52% | core 207.36 x 129.87 um, 54.18% at the floorplan (missed, see open items) | design figures, `signoff` size |
| SLVT share | at most 28% of cells | 3.56% (r24 route) | design figures |
| Functional static IR | 2.4% per rail at the heaviest case, or 3% at 1.25 times it | 2.94% VDD, 2.60% VSS at 1.25 times 57.00 mW, worst at the core's north edge (34.3, 130.4 um) | functional IR script |
| Shift static IR | 3% per rail | 1.07% VDD, 1.51% VSS for group 0 (14.1 mW in its 2.5 ns window) (r24 route) | shift IR script |
| Idle power | standard-cell idle power at most 15% of full load | 11.06% (r24 route) | idle ratio script |
| Power at the workload | input to IR | 56.70 mW at TT, 27.71 mW standard cells and 28.99 mW the macros' estimate (r24 route) | idle ratio script |
| Memory test on the netlist | passes on good macros, names a faulty one | passes; a stuck bit in the non-posted queue's odd regfile reads 00000802, naming that regfile (r24 route) | memory test script |
| Scan | every chain shifts on the final netlist | 16 chains flushed, no mismatch (r24 route) | scan shift script |
| Reset | no unknown output after reset | none in 400 samples (RTL and synthesized netlist) | four-state reset script |
| Mutants and coverage | the sign-off bars | pass; 3 survivors, each explained in the specification | `signoff` mutants, coverage |
| Layout | DRC, LVS and routing clean | DRC, LVS and routing pass; no marker in the ECO's router or in sign-off's routing check (r24 route: 7 markers) | `signoff` drc, lvs, routing |

The macros have typical views only, so every timing and power figure that includes them is an estimate.

## Open items

Each open item of sign-off has a row in `signoff/pending` with its figure and cause.

- Clock slew at TT: 81.6 ps against 60 ps at `u_checker.staged_next_key[18]`'s clock pin, the register that the
  ECO's early launch moved to its leaf buffer's input net. The early launch needs a clock slew bound, or the ECO
  can do without it now that a swap stage follows the routing pass; either needs the ECO run again (about 2 h with
  sign-off).
- Utilization is 54.18% at the floorplan against the 52% of the specification on r24, in the outline fixed at the
  RTL freeze, since the repairs added 4,900 cells. `make final-checks` fails on it. r25 on branch `outline` meets it
  with a larger core and a narrower margin, and is not yet signed off.
- The ECO's routing pass routes the whole die again (54 min at 14 threads), so the ECO's edits meet timing only
  against the route's wires, and the swap stage closes what the new wires move. Threshold swaps can close only so
  much; a larger move would need another ECO round. Why the router found a pin without an access point when it kept
  the routed wires was not read, nor why the resizer's swap lost wires in the timing session.
- The route stage stops after five router passes (r24: 7 markers left, r25: 10); the ECO's sixth pass cleared its
  last three. The route's markers are left to the ECO, which routes every net again.
- The repair at global route makes setup worse (r24: -22.7 to -35.3 ps; r25: -16.9 to -20.2 ps), and why was not
  read.
- Functional IR is within its limit by 0.4 mV (2.94% against 3%), on the macros' estimated 3 mW an access.
- Clock tree: 66.0 ps between the earliest and latest core register at SS.
- Under more than two results per cycle for a long stretch, the unmatched report of an expired table entry can be
  dropped, counted in `VIOLATIONS_DROPPED` and `UNMATCHED` and flagged lost. A header without a record still counts
  among the eight table entries that can leave a header unchecked while an older record is queued.
- CI took 1,239 s at the last landing, just over the 20 minutes aimed at, because global placement's timing-driven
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
bump land assumption and any miss listed then. The views of r24 with the ECO were built (`make views` targets,
flow of 2206475) but are not a release.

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
