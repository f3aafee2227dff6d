# huai-wce

huai-wce is the write-coalescing and merge engine of an eight-channel automotive SSD controller.
It appends partial 512-byte sector writes to a small log in each of eight channel slices and merges
the newest version of every sector of a 4 KiB unit into one full-unit PROGRAM to flash.

The design is eight identical slices (`wce_slice`, ten `fakeram_256x64` SRAMs each) and a top
(`wce_top`), 80 SRAM macros in all, built for ASAP7 at 850 MHz (1.176 ns) with end-of-life aging.
**It is not signed off.** The slice was rebuilt on 2026-12-24 with one balanced clock tree for
gates, SRAMs and registers, and its whole sign-off run passes every check but the clock-layer
target, which is the project's own (see below). The top was rebuilt on the slice's earlier views with a write-bus copy for slices 2 and 5, blocked M7 lanes at the slices' edges and repair after global route; its detailed route of 20:02 leaves 91 router violations, and its ECO, final stages and sign-off did not run, so the top's last sign-off is still that of 08:51 (OPEN on routing, drc, lvs, slack, electrical and levels).

![wce_top after detailed routing](doc/images/wce_top_route.png)

*`wce_top` after detailed routing (final database of 2026-12-24 08:49, the last top signed off; picture by `flow/top/picture.tcl`): the L outline with the notch for the LDPC decoder cluster at the upper right, eight slices in four rows, the top logic at the inner corner, and the top's M7 routes over the slices.*

## Targets and results

The slice's figures come from its rebuild of 2026-12-24 (floorplan 15:16, placement 15:42, tree
16:03, global route 16:19, detailed route 16:36-18:33, stage bands 18:34, routed views 18:36,
ECO 18:56, final 19:01, final views 19:03) at commit 0042e30 and its whole sign-off run with
`--record` at commit 737cd90 (2026-12-24 19:49-20:03, SIGNOFF PASS, 29 checks passed). The top's figures come from its sign-off of 2026-12-24 08:51 on the build of 05:03-08:49 unless a rebuild of 15:09-20:02 (commit 3de20f0) is named. Figures that rest on the SRAMs'
typical-only model are estimates.

| Target | Result | Run |
|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV and the 6% aging derate | slice: +5.0 ps (passes). Top: -92.6 ps on 355 endpoints (write bus into slice 2) at sign-off 08:51; the rebuild reads -93.7 ps at global route, now on `host_rd_ready` through a clock gate placed 316 ps early in the tree. Fail | slice sign-off 19:49 |
| Hold at SS and FF | slice: +26.4 ps at SS, +7.6 ps at FF (passes). Top: -1.0 ps at FF (sign-off 08:51); +13.9 ps at the rebuild's global route. Fail | same runs |
| Max transition at SS: 75 ps data, 45 ps clock | slice: no pin over either limit (worst data 74.9 ps at SS; clock 38.0 ps at TT). Top: 1,368 pins over at SS (sign-off 08:51); the rebuild repairs slew after global route, not signed off. Fail | same runs |
| Clock trunks on M5-M6 (slice), M6-M7 (top); leaves on M2-M4 | slice: 468.8 um of trunk wire off M5-M6 and 349.1 um of leaf wire off M2-M4 (556.2 and 331.5 um before). Top: 982.4 um of trunk off M6-M7 (08:49); not measured on the rebuild. Fail | `scripts/checks/clock_layers.tcl` on the slice's final database of 19:01 (`runs/wce_slice_closure.rst`) |
| Clock insertion and skew | slice register arrivals (views, no derates) 321.3/346.8/385.3 ps min/mean/max at SS, 237.8/256.8/290.4 ps TT, 188.8/205.7/236.7 ps FF (375.3/407.0/476.3 ps at SS before); port skew 24.2 ps at SS against 58.8 ps (55.3 ps before). Top: port skew 41.6 ps at SS (sign-off 08:51); the top's delay chains are not yet cut to the new slice latency. | `flow/slice/clock_arrivals.tcl`; sign-off `clocks` |
| SLVT at most 25% of cells | slice 0.5% of 35,922 cells (3.3 uW of 1,317.8 uW leakage at TT); top 0.0% | `scripts/checks/slvt_share.tcl` |
| Static IR drop: 0.8% slice, 1.7% top | slice 0.51% (passes); top VDD 1.325%, VSS 1.368% on the build of 08:49 (passes) | sign-off `ir` |
| At most 2 mW per SRAM at full rate | worst 1.525 mW on the slice of 05:42; estimate, typical-only SRAM model; not rerun on the rebuilt slice | `scripts/checks/sram_power.py` |
| Merge of a unit without fill within 900 cycles | 795 cycles (slice), 798 cycles (top) | sign-off bench, both levels |
| No append stall caused by a merge | 0 cycles | slice bench |
| First read beat within 11 cycles, plus one per version skipped | 11 cycles (locked goal `bench_max_read_latency_cycles` at most 11) | top bench `test=latency` |
| Die area | slice 240 x 80.2 um = 19,248 um2 (goal 18,900-19,500, passes); top bounding box 743.04 x 371.52 um = 276,054 um2 (goal at most 280,000) | sign-off `goals` (slice 19:49); top floorplan |
| About 216,000 instances in all | 198,288 at synthesis; 333,626 standard cells with eight rebuilt slices and the last top (table below) | `make report-cells` |
| Routing to M6 (slice), M7 (top), 0 DRC, LVS | slice: 0 router violations, drc and lvs pass. Top: 69 router violations (08:24) and 91 on the rebuild (20:02), 0 overflow at its global route; drc and lvs fail on the build of 08:49. Fail | slice sign-off 19:49 |
| Every scan chain shifts | slice and top PASS on the netlists of 05:42 and 08:49 (4 chains of 1,130-1,131 flops; 8 chains of 5,383-5,390); not rerun on the rebuilt slice | `scripts/checks/scan_flush.py` |
| No control output unknown after reset | PASS at both levels (RTL, 18 slice and 43 top control outputs) | `scripts/checks/xcheck.py` |
| Flat timing across both levels | func setup -160.7 ps at SS, hold -1.0 ps at FF on the builds of 05:42 and 08:49; the flat check's port reference is 78.5 ps later than sign-off's (`runs/wce_handoff.rst`). Fail | `make check-flat-timing` |
| Coverage and mutants | slice 99.27% lines, 99.16% branches, mutants 30 of 30, control 20 of 20; top 99.42%, 99.33%, 28 of 30, control 19 of 20; survivors 25 and 92 proved equivalent on the slice, 8 argued from the top's ports | slice sign-off 19:49; top bench 16:41, mutants 17:07; `make equiv-mutants` 18:35 |

### Instances

Standard cells of each final database by source (`make report-cells`, `scripts/cell_sources.tcl`).
Synthesis gave 22,174 slice cells and 20,896 top cells (8 x 22,174 + 20,896 = 198,288 against the
plan's 216,000). The rest are added by the flow.

| Source | slice, final of 2026-12-24 05:42 | slice, final of 2026-12-24 19:01 | top, final of 2026-12-24 08:49 |
|---|---|---|---|
| synthesised logic (scan flops included) | 21,317 | 21,247 | 21,819 |
| repair buffers (placement, global route, ECO) | 10,153 | 10,775 | 18,104 |
| hold buffers | 2,257 | 2,625 | 2,742 |
| port buffers | 386 | 386 | 1,561 |
| clock buffers | 447 | 451 | 689 |
| clock delay chains | 0 | 438 | 1,335 |
| standard cells | 34,560 | 35,922 | 46,250 |
| taps (apart) | 2,793 | 2,793 | 7,336 |
| fill and decap (apart) | 42,250 | 41,982 | 170,060 |

Eight rebuilt slices and the last top give 8 x 35,922 + 46,250 = 333,626 standard cells. The
repair buffers are the largest addition: the 75 ps slew limit at SS, held with 20% margin at the
slice's global route, and the long channel wires at the top. The slice's new tree removed none of
them; it took the tree's own delay chains from the builder's BUFx12f pads to 438 balancing BUFx2
and raised the hold buffers from 2,257 to 2,625 (cause not found yet). Closure has so far removed
no class of added cells.

## Build

The flow is OpenROAD-flow-scripts for synthesis, then the project's own OpenROAD stages. Each stage
writes `build/<level>/<stage>.odb` and one line of `build/<level>/runs.txt`, and is redone when the
content of its inputs changes. `FLOW_HOME` must name the OpenROAD-flow-scripts installation.

| Command | What it does |
|---|---|
| `make` | the slice from synthesis to GDS, and its abstract (LEF and SS, TT, FF Liberty) |
| `make slice-abstract-routed` | the slice's views of its routed database (stage bands), on which the top is built |
| `make slice-<stage>`, `make top-<stage>` | one level up to one stage: synth, floorplan, pdn, scan, place, cts, grt, drt, eco, fill, final; the slice has bands between drt and eco |
| `make kit` | the settings derived from the installed kit, `scripts/kit/asap7.tcl`, and each beside the kit figure it comes from |
| `make check-floorplan` | the placed slice against its floorplan and scan targets |
| `make top-check` | the placed top against its slots, channels, program stage areas and port edges |
| `make checks` | the project's own checks beside sign-off (reset, scan, clock layers, SLVT, SRAM power, IR, flat timing) |
| `make model`, `make model-faults` | the protocol models, outside CI |
| `make signoff` | both levels from synthesis to GDS, the hand-off set, then `signoff run` at each |
| `make handoff` | the hand-off set of each level from its final database (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, manifest) in `build/handoff/` |
| `make report-cells` | the standard cells of each level's final database by source |
| `make equiv-mutants` | the proofs that mutants 25 and 92 of the top's draw are equivalent, and their bad case |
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

The sign-off command `signoff` (1.6d) is the only sign-off; nothing is signed off until it prints
SIGNOFF PASS. Open items stand in `signoff/pending`, one row each, with their figure and cause.

Closed:

- `wce_slice`: SIGNOFF PASS in its whole run of 2026-12-24 19:49 (commit 737cd90). One clock tree
  now serves gates, SRAMs and registers, balanced branch by branch (`runs/wce_slice_closure.rst`):
  register arrivals at SS 321.3-385.3 ps against 375.3-476.3 ps, port skew 24.2 ps against
  55.3 ps, and no data pin over 75 ps (19 before) after the global route's slew repair kept 20%
  margin. The slice's pins are drawn across the pin access bands in the placement stage.
- RTL, benches and models: sign-off's design, bench, coverage, mutant and fault checks pass at both
  levels. Mutants 25 and 92 of the top's draw are proved equivalent on the slice
  (`make equiv-mutants`). The reference model accepts a hit or a miss for a read at the last
  PROGRAM beat and one cycle after it, as *Interface*, section Ordering rules allows.
- Hand-off: `make handoff` writes each level's set with a manifest; the handed-over SDC stands
  alone. The slice's views carry derated check arcs and are at least as pessimistic as flat timing
  on the worst paths through the slice pins (`runs/wce_handoff.rst`). `make kit` shows each setting
  beside the kit figure it comes from.

Open:

- `wce_top`: not rebuilt on the rebuilt slice. Its rebuild of 15:09-20:02 on the slice's earlier
  views removed the cause of the M6 shorts (global routes hopping over the slices' M6 obstruction
  to M7 lanes inside their edges: 0 overflow, against 64 gcells) and of the missing repair after
  global route (GRT-0232 under overflow, and repair that routed every new repeater through the
  overflow), and gave the write bus a register copy for slices 2 and 5. Its detailed route leaves
  91 violations at the head of channel a-b; the ECO stage is in the chain but did not run on it
  (`runs/wce_top_closure.rst`). Setup at its global route is -93.7 ps on `host_rd_ready` through
  the host read registers' clock gate.
- Clock layers at both levels (slice 468.8 um of trunk and 349.1 um of leaf wire off their
  layers), and flat timing (not rerun on the rebuilt slice).
- Known weaknesses: the slice's hold buffers rose from 2,257 to 2,625 with the new tree, cause not
  found; the slice's worst data slew is 74.9 ps, 0.1 ps under the limit. The slice views still read
  some pins better than flat timing (`runs/wce_handoff.rst`). Mutant 8 of the top's draw is argued
  from the top's ports only. The reference model lets a merge take any first part of its unit's
  chain that was visible before its first command beat, as *Interface* leaves that order free.
  SRAM power and scan were not rerun on the rebuilt slice. No release has been made: `v1.0` waits
  for a clean-clone `make signoff`.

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
