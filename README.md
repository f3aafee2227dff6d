# huai-wce

huai-wce is the write-coalescing and merge engine of an eight-channel automotive SSD controller.
It appends partial 512-byte sector writes to a small log in each of eight channel slices and merges
the newest version of every sector of a 4 KiB unit into one full-unit PROGRAM to flash.

The design is eight identical slices (`wce_slice`, ten `fakeram_256x64` SRAMs each) and a top
(`wce_top`), 80 SRAM macros in all, built for ASAP7 at 850 MHz (1.176 ns) with end-of-life aging.
**It is not signed off.** Both levels were rebuilt from an empty build folder on 2026-12-23 and
24. The slice is routed to GDS and its sign-off run is OPEN on its pending rows. The top was rebuilt on that slice with a program stage for
slices 6 and 7 and routed to GDS; its detailed route leaves 801 violations, and its whole sign-off
run (2026-12-24 03:28 to 04:27) is OPEN on routing, drc, lvs, slack, electrical, clocks and levels.
The state of each target is in the table below.

![wce_top after detailed routing](doc/images/wce_top_route.png)

*`wce_top` after detailed routing (final database of 2026-12-24 02:15, picture by
`flow/top/picture.tcl`): the L outline with the notch for the LDPC decoder cluster at the upper
right, eight slices in four rows, the top logic at the inner corner, and the top's M7 routes over
the slices.*

## Targets and results

Figures from the rebuild of both levels from an empty build folder. The slice: synthesis 21:10 to
final database 22:12 on 2026-12-23, abstract 22:13, sign-off from 22:19 (`--record`), checks
22:45 to 23:35. The top, on that abstract: floorplan 22:57, placement 23:15, clock tree 23:22,
global route 23:24, detailed route 00:09 to 02:14 on 2026-12-24, final database 02:15, whole
sign-off run 03:28 to 04:27 (`--record`; a first run from 02:21 ended with the session before its
drc deck), checks 02:19 to 02:50. The slice reproduces the build of 2026-12-23
15:39 cell for cell. Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Result | Run |
|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV and the 6% aging derate | slice: -5.0 ps on 3 of 9,898 endpoints (chain-index match loop). Top: -97.3 ps on 369 of 15,723 endpoints (write bus into slice 2), output setup -39.3 ps (`fill4_ready`). Slices 6 and 7's program ports pass (Design review S10). Fail | sign-off 22:19 (slice), 03:28 (top) |
| Hold at SS and FF | slice: +25.5 ps at SS, -3.1 ps at FF on one configuration input. Top: shift output hold -8.8 ps at FF (`s_axil_wready`). Fail | same runs |
| Max transition at SS: 75 ps data, 45 ps clock | slice: 355 data pins over at SS (worst 171.3 ps). Top: 1,397 pins over at SS (worst 252.0 ps), no repair after global routing. Fail | same runs |
| Clock trunks on M5-M6 (slice), M6-M7 (top); leaves on M2-M4 | slice: trunk 3,789.6 um on M5-M6, 608.1 um off; leaf 7,272.5 um on M2-M4, 321.9 um off. Top: trunk 7,194.5 um on M6-M7, 432.4 um off; leaf 12,109.6 um on M2-M4, 29.2 um off. Fail | `scripts/checks/clock_layers.tcl` on each `final.odb` |
| Clock insertion and skew at each corner | slice register arrivals 246.1-534.4 ps SS, 180.7-397.5 ps TT, 143.8-320.1 ps FF; port skew 62.0 ps at SS against 58.8 ps (fails). Top: port skew 59.7 ps at SS against 58.8 ps on 36 of 770 port registers (fails); top register arrivals (core clock) 492.8-707.5 ps SS, 363.7-519.2 ps TT, 288.3-410.3 ps FF | `scripts/checks/clock_figures.tcl`; sign-off `clocks` |
| SLVT at most 25% of cells | slice 0.0% of 34,471 cells; top 0.0% of 44,847 cells | `scripts/checks/slvt_share.tcl` |
| Static IR drop: 0.8% slice, 1.7% top | slice VDD 0.698%, VSS 0.494%; top VDD 1.17%, VSS 1.23% (passes) | sign-off `ir` |
| At most 2 mW per SRAM at full rate | worst 1.524 mW; estimate, typical-only SRAM model | `scripts/checks/sram_power.py` on the slice sign-off's power report |
| Merge of a unit without fill within 900 cycles | 795 cycles (slice), 798 cycles (top) | sign-off bench, both levels |
| No append stall caused by a merge | 0 cycles | slice bench |
| First read beat within 11 cycles, plus one per version skipped | 11 cycles | top bench `test=latency` |
| About 216,000 instances in all | slice 22,174 cells at synthesis, 34,471 after scan, tree and repair; top 20,896 at floorplan, 44,847 final; 320,615 in all (8 x 34,471 + 44,847) | `runs.txt` of each level |
| Slice starting utilization 53% | 53.6%, 240 x 80.2 um | `scripts/checks/floorplan_figures.tcl` |
| Channels between slices at most 12 um | 11.33-11.82 um | `scripts/checks/floorplan_figures.tcl` on the top floorplan |
| Routing to M6 (slice), M7 (top), 0 DRC, LVS | slice: 0 router violations, drc and lvs pass. Top: 801 router violations after 12 passes (528 at the slices' pin edges, 193 at the port edges), 23 of 27 routing rules fail, 7 shorts in lvs (one VDD to VSS through a west-edge port's wires); the drc deck's sample of 570 windows fails 11 of 14 rules: M7.W.2 on 830 markers (the supply stacks' M7 landings under the 1.6 um M9 straps), spacing and bend rules at the port edges, M2.W.1 at the slices' pin edges. Fail | sign-off 22:19 (slice), 03:28 (top); `runs/wce_top_program_stages.rst` |
| Every scan chain shifts | slice: 4 chains of 1,130-1,131 flops PASS; top: 8 chains of 5,383-5,390 flops through the slices PASS | `scripts/checks/scan_flush.py` on the final netlists |
| No control output unknown after reset | PASS at both levels (18 slice, 43 top control outputs) | `scripts/checks/xcheck.py`, 2026-12-23 23:33 |
| Flat timing across both levels | func: setup -181.4 ps at SS (TNS -62.4 ns), hold -20.8 ps at SS and -36.1 ps at FF; shift: hold -42.1 ps at SS and -54.1 ps at FF. Fail | `make check-flat-timing` 02:19, `reports/flat_timing.txt` |
| Coverage and mutants | slice 99.26% lines, 99.15% branches, mutants 100%; top 99.42%, 99.33%, mutants 90% (the survivors lie in slice units) | sign-off runs of 2026-12-24 00:10-00:50 (`--only` RTL checks) |

## Build

The flow is OpenROAD-flow-scripts for synthesis, then the project's own OpenROAD stages. Each stage
writes `build/<level>/<stage>.odb` and one line of `build/<level>/runs.txt`, and is redone when the
content of its inputs changes. `FLOW_HOME` must name the OpenROAD-flow-scripts installation.

| Command | What it does |
|---|---|
| `make` | the slice from synthesis to GDS, and its abstract (LEF and SS, TT, FF Liberty) |
| `make slice-abstract-routed` | the slice's views of its routed database (stage bands), on which the top is built |
| `make slice-<stage>`, `make top-<stage>` | one level up to one stage: synth, floorplan, pdn, scan, place, cts, grt, drt, fill, final; the slice has bands and eco between drt and fill |
| `make kit` | the settings derived from the installed kit, `scripts/kit/asap7.tcl` |
| `make check-floorplan` | the placed slice against its floorplan and scan targets |
| `make top-check` | the placed top against its slots, channels, program stage areas and port edges |
| `make checks` | the project's own checks beside sign-off (reset, scan, clock layers, SLVT, SRAM power, IR, flat timing) |
| `make model`, `make model-faults` | the protocol models, outside CI |
| `make signoff` | both levels from synthesis to GDS, then `signoff run` at each |
| `make slice-eco` | the slice up to its scripted ECO on the routed database (`runs/wce_slice_eco.rst`) |
| `make slice-pictures` | the slice's layout pictures in `doc/images/` |
| `make check-cases` | each project check on its committed bad input, where it must fail |
| `python3 scripts/runs_table.py` | `runs/table.rst` from `build/*/runs.txt` |

## Test

`make ci` is the test command, and `.ci/run` calls it. It runs sign-off's lock, design, bench,
coverage and mutant checks at both levels, the slice flow through global placement with its
floorplan and scan check, and sign-off's early constraint check on the placed slice and on the
synthesized top.

## Tools

| Tool | Used for |
|---|---|
| `signoff` (1.6d) | the project's sign-off command; its configuration is in `signoff/` |
| OpenROAD | floorplan, power grid, placement, clock tree, routing, abstracts |
| Yosys (with `read_slang`) | synthesis through OpenROAD-flow-scripts |
| OpenSTA (`sta`) | kit derivation and flat timing |
| Verilator | the testbenches |
| Icarus Verilog | the four-state reset simulation and the scan shift simulation |
| KLayout | GDS |
| OpenROAD-flow-scripts | synthesis and the ASAP7 platform |
| rumur | the protocol models (`make model`); `.ci/run` installs it |

## Closed and open

The sign-off command `signoff` (1.6d) is the only sign-off; nothing here is signed off until it
prints SIGNOFF PASS. Open items stand in `signoff/pending`, one row each, with their reason.

Closed:

- RTL, benches and models at both levels: sign-off's design, bench, coverage, mutant and fault
  checks pass at both levels (runs of 2026-12-24 00:10-00:50 on the RTL of the freeze below);
  the faults check catches 16 of 16 slice and 7 of 7 top fault patches. The top bench's `r8` run
  now also kills the read arbiter's last surviving mutant, and its `merge` run holds a PROGRAM's
  last beats in the program stage of slices 6 and 7 (Design review S13). `make model` passed 4
  of 4 runs and `make model-faults` found 13 of 13 errors on 2026-12-22; the models have not
  changed since.
- Program ports of slices 6 and 7 (Design review S10): a two-entry stage in a row channel halfway
  down; at sign-off no program port misses setup.
- The slice from synthesis to GDS: 0 router violations, drc and lvs pass. Its whole sign-off run
  of 22:19 passes every check but slack, clocks and electrical, whose rows are in
  `signoff/pending`. Its abstract (LEF, SS, TT and FF Liberty, one session a corner, without port
  drivers) is in `build/wce_slice/abstract/`.
- Scan at both levels: every chain shifts in simulation of the final netlists.

Open (`signoff/pending` gives each row's measured reason):

- Top routing: 801 violations after 12 passes of the detailed router. At the south and west
  edges every one is a port pin's wire against the top's supply straps and landings; at the
  slices' pin edges the wires leaving the M4 pin columns meet the slices' obstructions and the
  ends of the top's M6 straps (`runs/wce_top_program_stages.rst`). Drc, lvs (7 shorts) and the
  routing check follow from it.
- Top timing and slew: no repair follows the global route at 730 overflowing gcells (nearly all
  of them pin gcells of zero capacity inside the slices' edges), nor detailed routing. Sign-off
  reads -97.3 ps of setup (write bus into slice 2) and 1,397 pins over the slew limit; flat
  timing reads -181.4 ps of setup and -36.1 ps of hold at FF.
- Top clock tree: the top's core-clock registers arrive over 492.8 to 707.5 ps at SS (extracted);
  36 port registers lie over the port skew limit.
- Slice: setup -5.0 ps, hold -3.1 ps at FF, port skew 62.0 ps and 355 slew pins, after detailed
  routing, which no repair follows in the main chain. The scripted ECO trial of
  `runs/wce_slice_eco.rst` closes setup, hold and port skew and leaves 20 slew pins on a copy of
  the build; it enters the main chain with the next rebuild of both levels.
- Clock layers at both levels: 608.1 um of the slice's trunk wire and 432.4 um of the top's lie
  off their layers.

## RTL freeze

The RTL is frozen at commit `0e03958` (tag `rtl-freeze-2`, 2026-12-23): the program stage for
slices 6 and 7 (Design review S10) was the last change that the routed runs called for. The
first freeze was commit `2f69353` (tag `rtl-freeze`, 2026-12-22). The changes between the two
each cite their Design review row: a shared write-data bus (S6), buffers at the slice's
read-return and program ports (S8), ingress on a registered stop (S9), event counters at the top
(S12), the read arbiter in late-select form (S11), five read-pointer copies at the read-return
port, and the program stage (S10). Both levels exceed 90% line and branch coverage. Each later
RTL change cites a report, a review finding or a failing test. Benches, models and documents may
change after the freeze.

## Documents

- [Specification](doc/spec.rst): the plan, with the floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and ordering rules, for verification
- [Slice units](doc/slice_units.rst): the signals between slice units
- [Design review](doc/design_review.rst): the review table
- [Integration](doc/integration.rst): notes for chip integration
- [Runs](runs/README.rst): the table of flow runs and the run records
