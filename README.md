# huai-wce

huai-wce is the write-coalescing and merge engine of an eight-channel automotive SSD controller.
It appends partial 512-byte sector writes to a small log in each of eight channel slices and merges
the newest version of every sector of a 4 KiB unit into one full-unit PROGRAM to flash.

The design is eight identical slices (`wce_slice`, ten `fakeram_256x64` SRAMs each) and a top
(`wce_top`), 80 SRAM macros in all, built for ASAP7 at 850 MHz (1.176 ns) with end-of-life aging.
**It is not signed off.** The state of each target is in the table below.

![wce_top after placement](doc/images/wce_top_place.png)

*`wce_top` after placement on the placed slice views (top place run of 2026-12-22 15:38, picture
by `flow/top/picture.tcl`): the L outline with the notch for the LDPC decoder cluster at the upper
right, eight slices in four rows with the channels between them, and the top logic fenced at the
inner corner. The routed slice is in `doc/images/wce_slice_routed.png`.*

## Targets and results

Figures from the databases built on 2026-12-22 from the flow and RTL of commit `2f69353`, except
the top's clock-tree and flat-timing figures of 22:29 and later, which come from the flow of
commit `0757b49`.
The slice was rebuilt at 22:15 from the flow of `2f69353` with the same figures to the last digit.
Each figure names the run that made it; all runs are of 2026-12-22 on this repository. "Open" gives the reason. Figures that rest on the SRAMs' typical-only model, or
on a level's abstract, are estimates.

| Target | Result | Run |
|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV and the 6% aging derate | slice: -5.7 ps on 3 of 9,414 endpoints (func); shift +8.8 ns. Top: not routed; placed -0.2 ps on the placed slice views, -118 ps on the final views with ideal clocks; after its clock tree -582 ps with the slices' pins balanced to its flops, -278.2 ps with the slices' own flops balanced to them (estimated wires; worst paths leave slices 2 and 5, Design review S7) | slice: `signoff run signoff/wce_slice.toml --record` 17:07; top: `build/wce_top/runs.txt` 15:38, 17:07, 17:10, 22:29 |
| Hold at SS and FF | slice: +22.3 ps at SS, +0.8 ps at FF; top: not routed | slice sign-off 17:07 |
| Max transition at SS: 75 ps data, 45 ps clock | slice: 280 data pins over at SS (worst 180 ps); clock pins 61.8 ps at TT on 32 of 4,281 pins. Open | slice sign-off 17:07 |
| Clock trunks on M5-M6 (slice), M6-M7 (top); leaves on M2-M4 | slice: trunk 3,895 um on M5-M6 and 423 um off (pin-access jogs, the clk port); leaf 7,493 um on M2-M4 and 260 um on M5-M6. Fails. Top: not routed | `scripts/checks/clock_layers.tcl` on slice `final.odb`, 17:18 |
| Clock insertion and skew at each corner | slice register arrivals 225.5-512.7 ps SS, 167.1-384.1 ps TT, 134.3-313.5 ps FF; sign-off's skew 118 ps, mean latency 412 ps at SS; port skew 64.5 ps against 58.8 ps. Top tree at SS (estimated wires): mean arrival 709.4 ps at its flops, 371.9 ps at the slices' pins (697.2 ps with their insertion); not routed | `scripts/checks/clock_figures.tcl` 17:24, slice sign-off 17:07; top `make top-cts` 22:29 |
| SLVT at most 25% of cells | slice 0.0% of 33,105 cells; top 0.0% of 48,117 cells (placed) | `scripts/checks/slvt_share.tcl` 17:24; top place 15:38 |
| Static IR drop: 0.8% slice, 1.7% top | slice VDD 0.828% (fails), VSS 0.511%; top: not routed | slice sign-off 17:07, `scripts/checks/ir_drop.py` |
| At most 2 mW per SRAM at full rate | worst 1.523 mW (assembly banks), log banks 0.482-0.493 mW; estimate, typical-only SRAM model | `scripts/checks/sram_power.py` on the slice sign-off's power report |
| Merge of a unit without fill within 900 cycles | 795 cycles (slice), 797 cycles (top) | `signoff run --only design,bench,coverage,mutants`, both levels |
| No append stall caused by a merge | 0 cycles | slice bench |
| First read beat within 11 cycles, plus one per version skipped | 11 cycles | top bench `test=latency` |
| About 25,000 instances per slice | 21,007 cells, 19,588 logic cells at `CHAIN_ENTRIES` = 32 at synthesis; 33,105 after scan, tree and repair | slice synthesis 12:34; slice sign-off `size` PASS |
| About 16,000 instances at the top | 17,030 cells at synthesis; 48,117 after placement, most of them channel repeaters | top synthesis 12:47, place 15:38 |
| Slice starting utilization 53% | 52.9%, 240 x 80.2 um | `make check-floorplan` |
| Channels between slices at most 12 um | 11.33-11.45 um (columns), 11.77-11.82 um (rows) | `make top-check` on top place 15:38 |
| Routing to M6 (slice), M7 (top), 0 DRC, LVS | slice: routed to M6, 0 router violations, sign-off drc and lvs PASS; top: global route does not converge: 221,273-253,902 overflow with the slice pins at the east end, 215,333 with them on the north edge, 84,114 on that trial with no routing reserve. Open (Design review S6) | slice sign-off 17:07; `runs/wce_top_grt_channels.rst`, `runs/wce_top_pin_layer_trial.rst`, `runs/wce_top_north_pins_trial.rst` |
| Every scan chain shifts | slice final netlist: 4 chains of 1,070-1,071 flops PASS; top (placed top with slice netlist): 8 chains of 5,039-5,040 flops PASS | `scripts/checks/scan_flush.py` 17:27 and 14:38 |
| No control output unknown after reset | PASS at both levels (18 slice, 43 top control outputs) | `make check-xcheck` |
| Flat timing across both levels | estimate only (top not routed, its wires estimated): func setup at SS -276.9 ps, hold +22.3 ps at SS and -6.0 ps at FF; shift hold -80.8 ps at SS and -74.9 ps at FF (`reports/flat_timing.txt`) | `make check-flat-timing` on the top's cts.odb of 22:29 and the slice's final netlist and SPEF of 22:15 |
| Coverage and mutants | slice 99.3% lines, 99.1% branches, mutants 30/30; top 99.0%, 98.5%, 28/30 | `signoff run --only ...coverage,mutants` |

## Build

The flow is OpenROAD-flow-scripts for synthesis, then the project's own OpenROAD stages. Each stage
writes `build/<level>/<stage>.odb` and one line of `build/<level>/runs.txt`, and is redone when the
content of its inputs changes. `FLOW_HOME` must name the OpenROAD-flow-scripts installation.

| Command | What it does |
|---|---|
| `make` | the slice from synthesis to GDS, and its abstract (LEF and SS, TT, FF Liberty) |
| `make slice-<stage>`, `make top-<stage>` | one level up to one stage: synth, floorplan, pdn, scan, place, cts, grt, drt, fill, final |
| `make kit` | the settings derived from the installed kit, `scripts/kit/asap7.tcl` |
| `make check-floorplan` | the placed slice against its floorplan and scan targets |
| `make top-check` | the placed top against its slots, channels and port edges |
| `make checks` | the project's own checks beside sign-off (reset, scan, clock layers, SLVT, SRAM power, IR, flat timing) |
| `make model`, `make model-faults` | the protocol models, outside CI |
| `make signoff` | both levels from synthesis to GDS, then `signoff run` at each (the top stops at global route today: see Open) |
| `make slice-eco` | the scripted ECO on the routed slice (off the main chain; its detailed route does not converge yet) |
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

- RTL, benches and models at both levels: `signoff run --only design,bench,coverage,mutants` passes
  at both levels; `make model` passes 4 of 4 runs and `make model-faults` finds 13 of 13 errors;
  sign-off's `faults` check catches 14 of 14 slice and 5 of 5 top fault patches, one for each
  review fix (*Design review*).
- The slice from synthesis to GDS: routed to M6 with 0 router violations; the whole sign-off run
  passes lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, drc, lvs, corners, parasitics, sdc, constrained,
  exceptions, goals and faults. Its abstract (LEF, SS, TT and FF Liberty, one session a corner,
  without port drivers) is in `build/wce_slice/abstract/`.
- Both levels placed within 5% of the period at SS: slice +19.7 ps, top -0.2 ps on the placed slice
  views (runs/table.rst).
- Scan: four chains a slice and eight top chains through the slices shift in simulation.

Open:

- Slice sign-off fails on four checks (`signoff/pending`): setup -5.7 ps on three endpoints, data
  slew on 280 pins at SS, clock slew 61.8 ps at TT and port skew 64.5 ps from wide gated leaves,
  and IR drop 0.828% on VDD. An ECO stage (`make slice-eco`) repairs the first two on estimates but
  its detailed route did not converge (runs/wce_slice_signoff.rst).
- Slice clock layers: 423 um of trunk wire lies on M2-M4 and 260 um of leaf wire on M5-M6; the
  layer report fails.
- The top is not routed (Design review S6). Its global route does not converge with the slice
  pins at the east end, where two pin groups face each other across a column channel, nor with
  them on the slices' north edges, where each group ends in its own band: the bands at column a
  cannot carry the some 1,870 nets that pass its east edge, and the router lays vertical runs over
  the slices on M3, which they block, while M7 stays 98% free (runs/wce_top_north_pins_trial.rst).
  The fix that the review names, shared write and read-request buses, is an RTL change not yet
  made; and the installed global router blocks every layer over an instance of a CLASS BLOCK master,
  M7 included, whatever the abstract's obstructions say: until the top's route sees M7 over the
  slices, no floorplan can route the top.
- The top's clock tree now balances its flops with the slices' own flops (the slices' pins lead by
  325 ps, the middle of their insertion delay at SS): setup after the tree improves from -582 ps
  to -278 ps on estimated wires (runs/wce_top_cts_tree.rst). The rest is Design review S7: the
  slice's port budgets leave the top no time for its wires, which reach 592 ps from slice 2.
- Flat timing of the routed design waits for the routed top; the committed flat report is an
  estimate on the top's clock-tree database of 22:29.

## RTL freeze

The RTL is frozen at commit `2f69353`, tagged `rtl-freeze`. The runs of 2026-12-22 call for no RTL change: the
slice's setup miss is 5.7 ps on a routed database, and the top's open items are its floorplan and
clock tree. Both levels exceed 90% line and branch coverage. Each later RTL change cites a report,
a review finding or a failing test.

## Documents

- [Specification](doc/spec.rst): the plan, with the floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and ordering rules, for verification
- [Slice units](doc/slice_units.rst): the signals between slice units
- [Design review](doc/design_review.rst): the review table
- [Integration](doc/integration.rst): notes for chip integration
- [Runs](runs/README.rst): the table of flow runs and the run records
