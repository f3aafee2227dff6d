# huai-wce

huai-wce is the write-coalescing and merge engine of an eight-channel automotive SSD controller.
It appends partial 512-byte sector writes to a small log in each of eight channel slices and merges
the newest version of every sector of a 4 KiB unit into one full-unit PROGRAM to flash.

The design is eight identical slices (`wce_slice`, ten `fakeram_256x64` SRAMs each) and a top
(`wce_top`), 80 SRAM macros in all, built for ASAP7 at 850 MHz (1.176 ns) with end-of-life aging.
**It is not signed off.** Both levels are routed to GDS and run through sign-off whole: the slice's
run is OPEN on its pending rows and the top's fails. The state of each target is in the table below.

![wce_top after detailed routing](doc/images/wce_top_route.png)

*`wce_top` after its first detailed-routing pass (top final database of 2026-12-23 04:32, picture
by `flow/top/picture.tcl`): the L outline with the notch for the LDPC decoder cluster at the upper
right, eight slices in four rows, the top logic at the inner corner, and the top's M7 routes over
the slices. The global route's overflow map is `doc/images/wce_top_grt_congestion.png`; the routed
slice is in `doc/images/wce_slice_routed.png`.*

## Targets and results

Figures from the databases built on 2026-12-23 from the RTL of tag `rtl-freeze` and the flow of
commit `9a08b8f`: the slice from synthesis (01:15) to its final database (03:04), then the top from
its floorplan (03:14) to GDS (04:32). Later commits change documents, sign-off configuration,
checks and the way `flow/top/drt.tcl` counts violations, not the design. Each figure names the run
that made it; all runs are of 2026-12-23 on this repository. Figures that rest on the SRAMs'
typical-only model are estimates.

| Target | Result | Run |
|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV and the 6% aging derate | slice: -80.6 ps on 103 of 9,414 endpoints, all from `rr_ready` (Design review S8); shift +8.74 ns. Top: -337.2 ps on 777 of 13,970 endpoints (a slice's `in_ready` to its gearbox), output setup -335.5 ps on slice 7's program data; shift +0.89 ns. Fail | slice sign-off 03:14-03:39, top sign-off 04:40-05:16 (`signoff run ... --record`) |
| Hold at SS and FF | slice: -19.2 ps at SS, -12.3 ps at FF (`in_data` into the skid registers at the pins). Top: +14.6 ps at SS, -44.0 ps at FF (`prog0_ready`); shift -30.6 ps at SS, -46.1 ps at FF (`s_axil_irq`). Fail | same runs |
| Max transition at SS: 75 ps data, 45 ps clock | slice: 435 data pins over at SS (worst 230 ps); clock 75.8 ps at TT on 15 of 4,281 pins. Top: 2,022 data pins over at SS (worst 336 ps); clock 57.0 ps at TT on 1 of 6,073 pins. Fail | same runs |
| Clock trunks on M5-M6 (slice), M6-M7 (top); leaves on M2-M4 | slice: trunk 4,018 um on M5-M6 and 690 um off; leaf 7,527 um on M2-M4 and 365 um off. Top: trunk 5,969 um on M6-M7 and 405 um off; leaf 8,763 um on M2-M4 and 14 um off. Fails at both levels | `make check-clock-layers` 03:49 (slice), `scripts/checks/clock_layers.tcl` on top `final.odb` 05:19 |
| Clock insertion and skew at each corner | slice register arrivals 241.8-565.0 ps SS, 180.1-418.1 ps TT, 145.0-336.0 ps FF; sign-off's skew 157 ps, mean latency 428 ps at SS; port skew 47.5 ps (passes). Top `core_clk` register arrivals 531.6-1026.1 ps SS, 396.3-775.2 ps TT, 316.6-629.5 ps FF, the latest at the slices' reset registers; sign-off's mean 659.1 ps at SS; port skew 284.4 ps at SS on those registers (fails) | `make check-clock-figures` 03:54 (slice), 05:30 (top); sign-off runs |
| SLVT at most 25% of cells | slice 0.0% of 32,707 cells; top 0.0% of 52,898 cells | `make check-slvt` 05:18 |
| Static IR drop: 0.8% slice, 1.7% top | slice VDD 0.499%, VSS 0.525% (passes); top VDD 17.1% at a west-edge port buffer, VSS not in one piece (923 pins cut off). Fail at the top | `make check-ir`, sign-off runs |
| At most 2 mW per SRAM at full rate | worst 1.523 mW (assembly banks), log banks 0.482-0.491 mW; estimate, typical-only SRAM model | `make check-sram-power` on the slice sign-off's power report |
| Merge of a unit without fill within 900 cycles | 795 cycles (slice), 797 cycles (top) | sign-off bench, both levels |
| No append stall caused by a merge | 0 cycles | slice bench |
| First read beat within 11 cycles, plus one per version skipped | 11 cycles | top bench `test=latency` |
| About 216,000 instances in all | 172,594 cells at both levels (sign-off's figure); slice 21,007 at synthesis, 32,707 after scan, tree and repair; top 17,022 at synthesis, 52,898 after placement, most of them channel repeaters | sign-off runs |
| Slice starting utilization 53% | 52.9%, 240 x 80.2 um | `make check-floorplan-figures` |
| Channels between slices at most 12 um | 11.33-11.45 um (columns), 11.77-11.82 um (rows); band under the notch 10.90 um | `make check-floorplan-figures`, `make top-check` on top place 03:29 |
| Routing to M6 (slice), M7 (top), 0 DRC, LVS | slice: 0 router violations, sign-off drc and lvs pass. Top: global route overflows by 44,759 (15,913 gcells) in channel a-b; the router's first pass leaves 675,155 violations; sign-off drc fails 32 of 35 rules, lvs finds 1,903 shorts. Fail (Design review S6) | `make top-grt` 03:41, `make top-drt` 04:30, top sign-off |
| Every scan chain shifts | slice: 4 chains of 1,070-1,071 flops PASS; top: 8 chains through the slices, 40,319 flops, PASS | `make check-scan` 03:51, `make check-scan-top` 05:18, on the final netlists |
| No control output unknown after reset | PASS at both levels (18 slice, 43 top control outputs) | `make check-xcheck` (2026-12-22; RTL unchanged) |
| Flat timing across both levels | func setup -346.4 ps at SS, hold -15.7 ps at SS and -21.9 ps at FF; shift hold -144.2 ps at SS and -121.1 ps at FF (`reports/flat_timing.txt`) | `make check-flat-timing` on both final databases, 04:41-04:57 |
| Coverage and mutants | slice 99.3% lines, 99.1% branches, mutants 100%; top 99.0%, 98.5%, 93.3% | sign-off runs |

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
| `make signoff` | both levels from synthesis to GDS, then `signoff run` at each |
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

- RTL, benches and models at both levels: sign-off's design, bench, coverage and mutant checks
  pass at both levels in the whole runs of 2026-12-23; `make model` passes 4 of 4 runs and
  `make model-faults` finds 13 of 13 errors; sign-off's `faults` check catches 14 of 14 slice and
  5 of 5 top fault patches, one for each review fix (*Design review*).
- The slice from synthesis to GDS on the port budgets of Design review S7: routed to M6 with 0
  router violations; its whole sign-off run is OPEN (every failure under a pending row) and passes
  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
  exceptions, goals and faults (runs/wce_slice_port_budgets.rst). Its abstract (LEF, SS, TT and FF
  Liberty, one session a corner, without port drivers) is in `build/wce_slice/abstract/`.
- The top from floorplan to GDS, on that abstract, with the slice master shown to the global router
  as CORE so that M7 over the slices is open (runs/wce_top_route_m7.rst). Its whole sign-off run
  passes lock, design, bench, coverage, mutants, gatesim, size, placement, macros, antenna, power,
  corners, parasitics, sdc, constrained, exceptions, goals and faults; crossings and structure pass
  on the configuration as committed (`--only crossings` 05:20, `--only structure` 05:24).
- Scan: four chains a slice and eight top chains through the slices shift in simulation of the
  final netlists.
- Flat timing of both routed levels (`reports/flat_timing.txt`).

Open (`signoff/pending` gives each row's measured reason):

- The top's route (Design review S6). With M7 open the global route overflows by 44,759 in
  channel a-b, where the pin groups of slices 0, 1, 3 and 4 end; the band under the notch no
  longer overflows since it widened to 10.9 um. The detailed router ran its first pass alone and
  left 675,155 violations, so the top fails drc, lvs, routing, grid and ir. The fix the review
  names is a shared write-data bus, an RTL change at the top not yet made.
- Timing: the slice misses setup by 80.6 ps from `rr_ready` (Design review S8: a two-entry output
  buffer at the read-return port, an RTL change not yet made), and its input ports miss hold by up
  to 19.2 ps. The top misses setup by 337.2 ps and hold by 44.0 ps; flat timing reads -346.4 ps
  for setup and -21.9 ps for hold at FF. No repair follows the top's global route, since its incremental repair does not finish
  while the bands overflow.
- Slew at both levels (435 and 2,022 data pins at SS), clock slew at TT at both levels, and the
  top's port skew on the slices' reset registers (284.4 ps).
- Clock layers at both levels: the layer report fails (slice 690 um of trunk wire on M2-M4, top
  405 um on M2-M5).
- Top scan stitching: the scan stage joins the top's flops ahead of each slice's chains, so the
  slices' scan inputs differ from the RTL (equiv, rtl); sign-off's [[inserted]] takes ports only,
  and the fix is to stitch the top's flops after the slices' chains. The rtl check also finds 3,080 of 5,464 registers' next states different from the RTL, while the
  bench on the final netlist passes; not yet diagnosed.
- `scripts/checks/clock_figures.tcl` read only the first clock of each report until commit
  `7a5df79` (the top's `core_clk` was skipped); it now fails on a clock block that it cannot parse,
  and that failure path has not yet been seen to fail on a bad input.

## RTL freeze

The RTL is frozen at commit `2f69353`, tagged `rtl-freeze`. Both levels exceed 90% line and branch
coverage. The routed runs of 2026-12-23 call for two RTL changes, neither yet made: a shared
write-data bus at the top (Design review S6) and a two-entry output buffer at the slice's
read-return port (Design review S8). Each later RTL change cites a report, a review finding or a
failing test.

## Documents

- [Specification](doc/spec.rst): the plan, with the floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and ordering rules, for verification
- [Slice units](doc/slice_units.rst): the signals between slice units
- [Design review](doc/design_review.rst): the review table
- [Integration](doc/integration.rst): notes for chip integration
- [Runs](runs/README.rst): the table of flow runs and the run records
