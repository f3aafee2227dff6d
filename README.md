# huai-wce

huai-wce is the write-coalescing and merge engine of an eight-channel automotive SSD controller.
It appends partial 512-byte sector writes to a small log in each of eight channel slices and merges
the newest version of every sector of a 4 KiB unit into one full-unit PROGRAM to flash.

The design is eight identical slices (`wce_slice`, ten `fakeram_256x64` SRAMs each) and a top
(`wce_top`), 80 SRAM macros in all, built for ASAP7 at 850 MHz (1.176 ns) with end-of-life aging.
**It is not signed off.** Both levels are routed to GDS and run through sign-off whole: the slice's
run is OPEN on its pending rows and the top's fails. The state of each target is in the table below.

![wce_top after detailed routing](doc/images/wce_top_route.png)

*`wce_top` after its first detailed-routing pass (top final database of 2026-12-23 09:39, picture
by `flow/top/picture.tcl`): the L outline with the notch for the LDPC decoder cluster at the upper
right, eight slices in four rows, the top logic at the inner corner, and the top's M7 routes over
the slices. The global route's overflow map is `doc/images/wce_top_grt_congestion.png` (drawn by
`flow/top/congestion_map.py`); the routed slice is in `doc/images/wce_slice_routed.png`.*

## Targets and results

Figures from the databases built on 2026-12-23 from commit `4165eb5` (RTL and flow): the slice from
synthesis (07:52) to its final database (08:27) and abstract (08:28), then the top from synthesis
(08:41) to GDS (09:39). Later commits change documents, sign-off configuration and checks, not the
design or its flow, except where the run records say so. Each figure names the run that made it;
all runs are of 2026-12-23 on this repository. Figures that rest on the SRAMs' typical-only model
are estimates.

| Target | Result | Run |
|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV and the 6% aging derate | slice: -4.5 ps on 3 of 10,002 endpoints, the chain-index match loop; shift +8.82 ns. Top: -265.6 ps on 721 of 14,139 endpoints, a slice's `rr_valid` into the read arbiter's grant (Design review S11); output setup -297.2 ps on slice 3's program data (Design review S10). Fail | slice sign-off 08:42-08:54, top sign-off from 09:43 (`signoff run ... --record`) |
| Hold at SS and FF | slice: +31.7 ps at SS, +7.0 ps at FF (passes). Top: -15.0 ps at FF on `prog1_ready` into slice 1; shift output hold -15.6 ps on `s_axil_arready`. Fail at the top | same runs |
| Max transition at SS: 75 ps data, 45 ps clock | slice: 274 data pins over at SS (worst 96.3 ps); clock 36.2 ps at TT (passes). Top: 1,493 data pins over at SS (worst 302.5 ps); clock passes. Fail | same runs |
| Clock trunks on M5-M6 (slice), M6-M7 (top); leaves on M2-M4 | slice: trunk 3,841.5 um on M5-M6 and 553.0 um off; leaf 7,513.0 um on M2-M4 and 209.1 um off. Top: trunk 5,506.2 um on M6-M7 and 342.8 um off; leaf 9,269.4 um on M2-M4 and 11.5 um off. Fails at both levels | `scripts/checks/clock_layers.tcl` on each `final.odb`, 09:14 (slice), 09:53 (top) |
| Clock insertion and skew at each corner | slice register arrivals 232.1-492.5 ps SS, 170.9-368.1 ps TT, 136.4-298.9 ps FF; sign-off's skew 80.3 ps and mean latency 407.3 ps at SS, port skew 35.0 ps (passes). Top `core_clk` register arrivals 497.1-684.1 ps SS, 369.7-501.6 ps TT, 294.8-396.1 ps FF; `axil_clk` 168.1-251.0 ps SS, 124.3-180.7 ps TT, 99.8-141.5 ps FF; sign-off's port skew and clock slew pass | `make check-clock-figures` 09:14 (slice), 09:55 (top); sign-off runs |
| SLVT at most 25% of cells | slice 0.0% of 34,724 cells; top 0.0% of 50,690 cells | `scripts/checks/slvt_share.tcl` on each `final.odb` |
| Static IR drop: 0.8% slice, 1.7% top | slice VDD 0.525%, VSS 0.707%; top VDD 1.17%, VSS 1.22%. Passes at both levels | sign-off `ir`; `scripts/checks/ir_drop.py` (slice) |
| At most 2 mW per SRAM at full rate | worst 1.524 mW; estimate, typical-only SRAM model | `make check-sram-power` on the slice sign-off's power report |
| Merge of a unit without fill within 900 cycles | 795 cycles (slice), 798 cycles (top) | sign-off bench, both levels |
| No append stall caused by a merge | 0 cycles | slice bench |
| First read beat within 11 cycles, plus one per version skipped | 11 cycles | top bench `test=latency` |
| About 216,000 instances in all | slice 22,518 cells at synthesis (4,573 registers), 34,724 after scan, tree and repair; top 17,859 at synthesis, 50,690 after repair, most of them channel repeaters; 328,482 in all (8 x 34,724 + 50,690) | sign-off runs |
| Slice starting utilization 53% | 53.8%, 240 x 80.2 um | `scripts/checks/floorplan_figures.tcl` on the slice floorplan |
| Channels between slices at most 12 um | 11.33-11.82 um | `scripts/checks/floorplan_figures.tcl` and `make top-check` on the top |
| Routing to M6 (slice), M7 (top), 0 DRC, LVS | slice: 0 router violations, sign-off drc and lvs pass. Top: global route overflows by 24,277 (11,650 gcells) in channel a-b, against 44,759 before the shared write bus; the router's first pass leaves 273,741 violations; lvs finds 1,866 shorts. Fail (Design review S6, S10) | `make top` 09:07 (grt), 09:38 (drt), top sign-off |
| Every scan chain shifts | slice: 4 chains of 1,143-1,144 flops PASS; top: 8 chains through the slices, 42,739 flops, 5,338-5,343 a chain, PASS | `make check-scan` 09:13, `make check-scan-top` 09:53-10:10, on the final netlists |
| No control output unknown after reset | PASS at both levels (18 slice, 43 top control outputs) | `make check-xcheck` 07:55 |
| Flat timing across both levels | func setup -341.2 ps at SS, hold -21.6 ps at SS and -43.4 ps at FF; shift hold -79.0 ps at SS and -76.1 ps at FF (`reports/flat_timing.txt`) | `make check-flat-timing` on both final databases, 09:43-10:25 |
| Coverage and mutants | slice 99.26% lines, 99.15% branches, mutants 100%; top 99.0%, 98.6%, 93.3% (the survivors lie in slice units, which the slice bench kills) | sign-off runs |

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
| `make slice-eco` | the scripted ECO on the routed slice (off the main chain; it routes clean but leaves setup worse than before it) |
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
  pass at both levels in the whole runs of 2026-12-23; sign-off's `faults` check catches 15 of 15
  slice and 6 of 6 top fault patches, one for each review fix of function (*Design review*).
  `make model` passed 4 of 4 runs and `make model-faults` found 13 of 13 errors on 2026-12-22;
  the models have not changed since.
- The slice from synthesis to GDS: routed to M6 with 0 router violations; its whole sign-off run
  with the pending rows as committed ends SIGNOFF OPEN (2026-12-23, finished 12:43): it passes
  every check but slack and electrical (setup -4.5 ps, data slew), which stand under their pending
  rows; hold, clock slew, port skew and IR drop pass (runs/wce_slice_port_buffers.rst). Its abstract (LEF, SS, TT and FF
  Liberty, one session a corner, without port drivers) is in `build/wce_slice/abstract/`.
- The top on that abstract: scan chains run through each slice's chains and then the top's flops,
  as the RTL wires the slices, so sign-off's equiv and rtl pass; every row's rails join the grid
  and the IR drop passes; each slice's reset register hangs on the slice's clock tree, and port
  skew and clock slew pass (runs/wce_top_write_bus.rst).
- Scan: four chains a slice and eight top chains through the slices shift in simulation of the
  final netlists.
- Flat timing of both routed levels (`reports/flat_timing.txt`).

Open (`signoff/pending` gives each row's measured reason):

- The top's route (Design review S6, S10). The shared write-data bus took the global route's
  overflow from 44,759 to 24,277; what is left lies in channel a-b, where the program streams of
  six slices run to the south edge. The detailed router ran its first pass alone and left 273,741
  violations, so the top fails routing, drc and lvs. A program stage at each port (S10) was built
  and taken out again: the floorplan has no room for it beside the program ports.
- Top timing: setup -265.6 ps on the read arbiter's direct path from the slices (Design review
  S11, which the 11-cycle read bound holds in one cycle), output setup -297.2 ps on the program
  ports (S10), hold -15.0 ps at FF on `prog<n>_ready`. Flat timing reads -341.2 ps for setup and
  -43.4 ps for hold at FF. No repair follows the top's global route while it overflows.
- Slice: setup -4.5 ps on the chain-index match loop and 274 data pins over the slew limit at SS,
  both from detailed routes longer than the global routes that the last repair saw. The scripted
  ECO (`make slice-eco`) now routes clean after it unroutes every net (0 violations, 09:02-09:26),
  but its full reroute left setup at -40.5 ps and 129 slew misses; it is not in the main chain.
- Slew at the top (1,493 data pins at SS) on wires that detour around channel a-b.
- Clock layers at both levels: the layer report fails (slice 553.0 um of trunk wire on M2-M4, top
  342.8 um on M2-M5).
- The top's grt, drt and fill stages read the SDC with ideal clocks, so the timing in their
  `runs.txt` lines is not a figure of the layout; their layout does not depend on it while no
  repair runs (runs/wce_top_write_bus.rst).
- The slice's stage databases from floorplan to global route in `build/wce_slice` were rebuilt at
  09:43-09:59 with 2 threads by a picture target that passed `SLICE_THREADS=2`; the figures of that
  rerun equal the first, and the detailed route, final database and abstract remain those of
  08:26-08:28.

## RTL freeze

The RTL was frozen at commit `2f69353` (tag `rtl-freeze`) on 2026-12-22. The routed runs of
2026-12-23 called for RTL changes, each made with its Design review row: a shared write-data bus
at the top (S6, commit `d100bf2`), buffers at the slice's read-return and program ports (S8,
commits `a766b58` and `d520c0e`) and ingress on a registered stop (S9, commits `a766b58`,
`d100bf2` and `b652736`). The same runs found two rows that call for further RTL and floorplan
changes, S10 (program ports on the top's tree) and S11 (the read arbiter's direct path against the
11-cycle read bound), so the RTL is not declared frozen again. Both levels exceed 90% line and
branch coverage. Each later RTL change cites a report, a review finding or a failing test.

## Documents

- [Specification](doc/spec.rst): the plan, with the floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and ordering rules, for verification
- [Slice units](doc/slice_units.rst): the signals between slice units
- [Design review](doc/design_review.rst): the review table
- [Integration](doc/integration.rst): notes for chip integration
- [Runs](runs/README.rst): the table of flow runs and the run records
