# Jackfruit-ORC

Jackfruit-ORC (`orc`) checks PCIe transaction ordering across a device under test in a Gen5 protocol analyzer. It
watches the ingress tap, where TLPs enter the device, and the egress tap, where they leave it, two headers per cycle on
each, matches every egress header to its ingress record, and reports each TLP that passed an older one against the
ordering rules on a 128-bit violation stream. Registers, counters, log and trace readout and a memory test sit on a
daisy-chained register ring with its own clock. The block is implemented flat in ASAP7 at a 1.0 GHz core clock, with
ten SRAM macros.

![orc after the clock tree, hold repair and global route, run r11: three queue columns (west), window and matrix (middle), trace and log columns (east)](doc/images/orc_tree.png)

The picture is made by `scripts/layout_picture.py` from a DEF of run r11's global-route database (`5_1_global`),
with standard cells as outlines and macros filled. The densest rows are the west band and the rows south of the queue
columns; the lighter strip at the window band's west edge is the half-density funnel.

## Targets and results

Figures come from the runs named, recorded in `runs/`; commits as given there (this table: up to c76e10a; run r11 used db5a0b4 for the tree and fa6500b from routing on). Nothing is
signed off yet. The first full pass (r11) took the block through the clock tree, hold repair, routing (clean, 0 router
markers), fill, GDS and the hand-off views, and one whole `signoff run` in every mode judged it (SIGNOFF FAIL, run before signoff/pending existed): setup misses by 402 ps at SS,
hold by 23 ps at FF, and the misses stand in `signoff/pending`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | WNS -49.1 ps, TNS -28.9 ns after placement, ideal clock; -112.6 ps after the tree; routed and extracted -402 ps, TNS -351.9 ns, 1,893 endpoints (func, SS); -52 ps at TT | r07, r12, r11 (`signoff` slack) |
| Hold, func and shift, SS and FF | closed | routed: -23.1 ps at FF in func, shift and capture (32 to 40 endpoints, scan inputs), -11.0 ps at SS in func, -0.7 ps at SS in shift | r11 (`signoff` slack) |
| Throughput | 2,000 egress headers checked per 1,000 cycles | 2,000 (bench `workload` on RTL) | `make ci` |
| Verdict latency | at most 12 cycles | 9 cycles, at most 12 in a three-record burst (bench `stream`) | `make ci` |
| Cell count | about 48,000 (estimate); sign-off ceiling 96,000 x 1.5 | 60,262 synthesized at `WINDOW_DEPTH = 48`, 60,775 after placement, 69,744 after the tree and hold repair | r01, r07, r11 |
| Floorplan | 1.6:1 at 52% | 199.476 x 124.740 um (1.599:1), 52.00% at the floorplan, 55.51% after placement, 58.95% after hold repair | r07, r11 |
| SLVT share | at most 28% of cells | 1.7% after placement, 1.5% after the tree | r07, r11 |
| Functional static IR | at most 2.4% per rail at the heaviest case (3% at 1.25 times) | not measured: `signoff` ir stopped on the 1,063 tree cells without supply pins (r11); the early analysis of r03 solved about 14 mW, not the 77 mW it reports | r11 |
| Shift static IR | at most 3% per rail | 1.59% VDD, 1.38% VSS on r05's placement, before the clock tree; 0.34% on r11's final database, not valid (tree cells without supply pins) | r05, r11 (`make shift-ir`) |
| Idle power | standard-cell idle power at most 15% of full load | 6.0% (0.82 of 13.60 mW) on r05's placed netlist, before the clock tree | `make idle-ratio` |
| Signal layers | M1 to M7, power on M8 and M9 | grid on M1, M2, M5 to M9; global route without overflow (M2 at 55.8% of capacity); detailed route clean, signals on M2 to M7; `signoff` routing, drc and lvs pass | r11 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 in control | r11 (`signoff` mutants) |
| Coverage | the sign-off bar | 100% of lines (786) and branches (385); 4 points in constant code not counted | r11 (`signoff` coverage) |
| Netlist and layout checks | pass | gatesim (bench on the synthesized and the final netlist, BIST run included), equiv, rtl, lvs, drc, placement, macros, routing, parasitics, corners pass; structure, crossings and grid fail on configuration and one flow fault | r11 |
| Power at the workload | (input to IR) | 73.4 mW at TT, 44.5 mW of it the macros' estimate | r11 (`signoff` power) |

## Status

Closed:

- RTL freeze: the RTL is frozen at 7c2601c, the RTL of the first full pass (r11). A later RTL change needs a reason
  from a report, a review or a failing test, named in its run record.
- Routing to a clean detailed route, fill, GDS and the hand-off views (`make views`: LEF, netlist, SPEF, Liberty at SS
  and FF, SDC by mode, scan chain file), and one whole `signoff run` in the three modes on the result (r11): every
  check ran, with the misses in `signoff/pending`. LVS, DRC, equivalence, the RTL comparison, gate-level simulation of the bench on
  both netlists (the memory test run included), coverage and mutants pass.
- Specification, interface, integration notes and review table (`doc/`); the Murphi models of the ordering rules and
  the window pipeline (`make model`, `doc/model.rst`).
- Full RTL at `WINDOW_DEPTH = 48`, set from the first synthesis count (run r01), and its testbench: twelve runs, all
  passing on RTL through `signoff run --only lock,design,bench,mutants`, with 28 of 30 mutants caught.
- Synthesis, floorplan, power grid to M9 with bump feed points, placement with 16 scan chains, and an early IR analysis
  (runs r01 to r05). The placed design meets the period within 5% (r04 at -46.0 ps, r05 at -31.4 ps). On r05's
  database `signoff run --early` (lock, placement, exceptions, constrained, sdc in every mode), the placement checks
  and the floorplan check pass.

Open:

- Mutant survivors, none of them failing the bar: the trace's readout request edge held (the done pulse then lasts
  four cycles longer, which the ring's four-phase handshake cannot show), the always-on gate's enable with
  ``test_mode`` stuck high (no effect at the ports), two busy bits that change only power, a reset constant of an
  internal queue flag, and the always-on gate closed in test mode, which only a core register access in capture mode
  would show; the specification gives no behaviour for that access.
- CI time: `.ci/run` passes end to end with an empty HOME, in 3,278 s on the last landing, over the 20 minutes aimed
  at. The flow through placement is most of it.
- Sign-off misses of the first full pass (r11), each a row of `signoff/pending`: setup at SS (-402 ps) and TT (-52 ps)
  in func, hold at every corner and mode (worst -23.1 ps at FF), slew on 139 pins at SS, four ports without an input
  buffer, the tree cells' supply pins (the finish stage's `global_connect` skipped the cells kept from repair; fixed in
  the flow, not yet run again), and with it the IR check, which could not run. The `[[allow]]` entry for the header bits that the
  checker does not read is not written yet, so structure fails. Crossings failed for want of `[[crossing]]` entries;
  with the entries now in `signoff/orc.toml` (the ring bridge's handshake as synchronizers, its held fields as
  qualified data, both resets), `signoff run --only crossings` passes on r11's database. The clock slew check misses at TT on 23 clock pins (104 ps against 60 ps).
  sdc, constrained, exceptions and goals pass; the run's figures are in runs/signoff.csv.
- Routing takes 2 h 49 min of detailed routing after about 25 minutes of global route and repair (r11). Routing now
  starts from the saved global route (`make global-route`, then `make route`).
- Setup is missed by about 110 ps after the tree with placement parasitics, and by 402 ps with global-route and with
  extracted parasitics alike. The worst paths carry about 1 ns of logic (the select loop's match vector to the hole flags, a queue's
  head record to its read-ahead slot), and paths between groups up to 100 ps of clock skew. Setup repair after the tree
  is off in the flow (`blocks/orc/repair.tcl`): 100 iterations took 44 minutes for 2.3 ps of WNS (r12).
- The flow constraints still time the `scan_in` ports against ring registers' scan inputs, a path that no sign-off mode
  has; the ports belong in the scan-link exception, and the change waits for the next run from the tree (r12).
- A change that loads the result record whatever the outcome (`runs/r09_result_record.patch`) passes the bench,
  coverage and mutants and cuts placed TNS from -28.9 to -19.3 ns at nearly the same WNS (-49.5 against -49.1 ps). It
  is not in the RTL.
- The project's own scripts on r11's final database: the four-state reset simulation (no unknown control output) and
  the scan shift through all 16 chains pass; shift IR reads 0.34% VDD, but on a database whose tree cells have no
  supply pins, so it is not a valid figure. The idle ratio (still running when this work was landed), the design
  figures and the clock report have no figure on the final database yet, and the idle ratio has not been measured
  with the specified 10,000-cycle idle interval.
- `scripts/early_ir.tcl` now gives each instance its whole power (the version of r03 replaced the Liberty power with
  the difference and solved about 14 mW, not the 77 mW it reported). It has not been run again since the fix, so there
  is no functional IR figure.
- The macros are accessed during shift (their enables are not held by `scan_en`), about 4.8 mW of group 0's window.
- The cell count is 26% over the estimate at the lowest accepted window depth (r01). Function was not cut to reach it.
- The bump land size (16 um) used for IR is an assumption, not a figure from a bump drawing.
- The macros have typical views only, so their timing and power figures are estimates.

## Building

The flow is the project's own Tcl library, driven by make, with the ASAP7 platform of OpenROAD-flow-scripts read in
place from `$FLOW_HOME`. Tools: Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Rumur (only for
`make model`), and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench on RTL through `signoff`, the flow through placement with its checks, `signoff --early` on the placed database, and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `finish` | One stage each, into `build/orc/` |
| `make views` | Hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC by mode |
| `make model` | The Murphi models (outside CI) |
| `make sim` | The bench on RTL in Verilator, run by hand |
| `make final-checks` | The project's own scripts (scan shift, shift IR, idle ratio, design figures, clock report per corner) on the final database |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff run signoff/orc.toml`, `make four-state-reset` and `make final-checks` |

Documents: `doc/specification.rst` (the plan, floorplan and clocking), `doc/interface.rst` (ports and registers),
`doc/integration.rst`, `doc/design_review.rst`, `doc/model.rst`. Runs and their records: `runs/`.
