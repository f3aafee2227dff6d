# huai-wce

huai-wce is the write-coalescing and merge engine of an eight-channel automotive SSD controller.
It appends partial 512-byte sector writes to a small log in each of eight channel slices and merges
the newest version of every sector of a 4 KiB unit into one full-unit PROGRAM to flash.

The design is eight identical slices (`wce_slice`, ten `fakeram_256x64` SRAMs each) and a top
(`wce_top`), 80 SRAM macros in all, built for ASAP7 at 850 MHz (1.176 ns) with end-of-life aging.
**It is not signed off.** Both levels were rebuilt on 2026-12-24 with pin access bands along the
slice's pin edges, the scripted ECO in the slice's main chain, supply shapes kept clear of the
top's port pins, and a balanced top clock tree (`runs/wce_pin_access.rst`). The slice's whole
sign-off run is OPEN on electrical alone (19 data pins over the slew limit). The top's detailed
route leaves 69 violations (801 before), and its whole sign-off run is OPEN on routing, drc, lvs,
slack, electrical and levels; its clocks, grid and IR pass. The state of each target is in the
table below.

![wce_top after detailed routing](doc/images/wce_top_route.png)

*`wce_top` after detailed routing (final database of 2026-12-24 02:15, picture by
`flow/top/picture.tcl`): the L outline with the notch for the LDPC decoder cluster at the upper
right, eight slices in four rows, the top logic at the inner corner, and the top's M7 routes over
the slices.*

## Targets and results

Figures from the builds of 2026-12-24 (flow of commit a8685c1 and later; RTL of the freeze). The
slice, from its floorplan on the synthesis of 2026-12-23 21:10: floorplan 03:32, detailed route
04:57, stage bands 04:59 (routed views 05:00), ECO 05:40, final database 05:42, final views
05:43, whole sign-off 06:49 (`--record`). The top, from synthesis on the slice's routed views:
floorplan 05:03, placement 05:26, clock tree 06:02, global route 06:28, detailed route 06:28 to
08:24, stage trim 08:47, final database 08:49, whole sign-off 08:51 to 09:49 (`--record`; its clocks and faults checks failed on rows of
`signoff/pending` that were edited while it ran), and a second whole run 09:58 to 10:57
(`--record`) on the finished file: SIGNOFF OPEN, 24 checks passed (clocks and faults 8 of 8
among them), open on routing, drc, lvs, slack, electrical and levels with the same figures. Checks
(`make checks`) 08:30 to 09:24 on the final databases. Figures that rest on the SRAMs'
typical-only model are estimates.

| Target | Result | Run |
|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV and the 6% aging derate | slice: +3.8 ps (passes). Top: -92.6 ps on 355 of 15,723 endpoints (write bus into slice 2), output setup -11.4 ps on 28 endpoints (`host_rd_data`). Slices 6 and 7's program ports pass (Design review S10). Fail | sign-off 06:49 (slice), 08:51 (top) |
| Hold at SS and FF | slice: +3.2 ps at FF (passes). Top: -1.0 ps at FF on one endpoint in func and shift (`u_regs/cfg_err_retry[1]`). Fail | same runs |
| Max transition at SS: 75 ps data, 45 ps clock | slice: 19 data pins over at SS (worst 88.4 ps), none at TT or FF; clock 41.4 ps at TT. Top: 1,368 pins over at SS (worst 156.1 ps), no repair after global routing. Fail | same runs |
| Clock trunks on M5-M6 (slice), M6-M7 (top); leaves on M2-M4 | slice: trunk 3,805.2 um on M5-M6, 556.2 um off; leaf 7,290.0 um on M2-M4, 331.5 um off. Top: trunk 7,238.9 um on M6-M7, 982.4 um off (the short nets of the leaf and port delay chains route low); leaf 11,980.7 um on M2-M4, 39.4 um off. Fail | `scripts/checks/clock_layers.tcl` on each `final.odb` |
| Clock insertion and skew at each corner | slice register arrivals 241.6-525.7 ps SS, 177.3-390.1 ps TT, 141.2-313.9 ps FF; port skew 55.3 ps at SS against 58.8 ps (passes). Top: core-clock arrivals 404.5-836.1 ps SS, 299.8-620.6 ps TT, 235.9-493.4 ps FF (the slices' clock pins included); the tree stage put 90% of the top's registers within 40 ps (825.6-865.7 ps at SS on estimates); port skew 41.6 ps at SS (limit 58.8 ps) passes at every corner | `scripts/checks/clock_figures.tcl`; sign-off `clocks` |
| SLVT at most 25% of cells | slice 0.0% of 34,560 cells; top 0.0% of 46,250 cells | `scripts/checks/slvt_share.tcl` |
| Static IR drop: 0.8% slice, 1.7% top | slice VDD 0.700%, VSS 0.493%; top VDD 1.325%, VSS 1.368% (passes) | sign-off `ir` |
| At most 2 mW per SRAM at full rate | worst 1.525 mW; estimate, typical-only SRAM model | `scripts/checks/sram_power.py` on the slice sign-off's power report |
| Merge of a unit without fill within 900 cycles | 795 cycles (slice), 798 cycles (top) | sign-off bench, both levels |
| No append stall caused by a merge | 0 cycles | slice bench |
| First read beat within 11 cycles, plus one per version skipped | 11 cycles | top bench `test=latency` |
| About 216,000 instances in all | slice 22,174 cells at synthesis, 34,560 after scan, tree, repair and ECO; top 20,896 at floorplan, 46,250 final; 322,730 in all (8 x 34,560 + 46,250) | `runs.txt` of each level |
| Slice starting utilization 53% | 53.6%, 240 x 80.2 um | `scripts/checks/floorplan_figures.tcl` |
| Channels between slices at most 12 um | 11.33-11.82 um | `scripts/checks/floorplan_figures.tcl` on the top floorplan |
| Routing to M6 (slice), M7 (top), 0 DRC, LVS | slice: 0 router violations, drc and lvs pass. Top: 69 router violations after 12 passes (801 before; 56 are M6 shorts over column b's slices, none at the port edges), 10 of 14 routing rules fail, 1 short in lvs (VDD to VSS through two M6 wires over slice 4); the drc deck's sample of 570 windows fails 6 of 9 judged rules, all at the slices' pin edges and one cluster at the read arbiter; none of the supply stacks' 830 M7.W.2 markers remains. Fail | sign-off 06:49 (slice), 08:51 (top); `runs/wce_pin_access.rst` |
| Every scan chain shifts | slice: 4 chains of 1,130-1,131 flops PASS; top: 8 chains of 5,383-5,390 flops through the slices (43,113 scan flops) PASS | `scripts/checks/scan_flush.py` on the final netlists |
| No control output unknown after reset | PASS at both levels (18 slice, 43 top control outputs) | `scripts/checks/xcheck.py`, 2026-12-24 08:31 |
| Flat timing across both levels | func: setup -160.7 ps at SS (TNS -56.1 ns), hold +21.0 ps at SS and -1.0 ps at FF; shift: hold +22.9 ps at SS and +2.8 ps at FF. Fail | `make check-flat-timing` 08:54, `reports/flat_timing.txt` |
| Coverage and mutants | slice 99.27% lines, 99.16% branches, mutants 100%; top 99.42%, 99.33%, mutants 93.3% and control 95% (three survivors in slice units that the top's ports cannot reach, each argued beside the nearest bench test) | sign-off runs of 06:49 (slice) and 08:51 (top) |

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
  checks pass at both levels (slice 06:49, top 08:51); the faults check catches 16 of 16 slice
  and 8 of 8 top fault patches. The top bench's `r8` run now also catches a slice read path's
  wrong last flag under heavy back-pressure, and its `merge` run times reads 0 to 4 cycles before
  a PROGRAM's last beat in every slice; the reference model accepts a miss exactly where
  *Interface*, section Ordering rules, leaves the read order free. `make model` passed 4 of 4
  runs and `make model-faults` found 13 of 13 errors on 2026-12-22; the models have not changed
  since.
- The slice from synthesis to GDS: 0 router violations, drc and lvs pass; setup, hold, port skew,
  clock slew and IR pass. Its whole sign-off run of 06:49 passes every check but electrical.
  Its abstract's obstructions end at the pin access bands, and `scripts/checks/abstract_cover.py`
  proves on the routed and final DEF that they cover every routed shape but the pins.
- Top port edges: no router violation remains at the west and south port edges (193 before), and
  the grid, IR and clock checks pass at the top.
- Scan at both levels: every chain shifts in simulation of the final netlists.

Open (`signoff/pending` gives each row's measured reason):

- Top routing: 69 router violations after 12 passes; 56 of them are M6 shorts of top wires over
  column b's slices 4 and 5 with the slices' M6 supply straps, one of which reaches lvs as a VDD
  to VSS short. Drc follows from them.
- Top timing and slew: no repair follows the global route (the incremental router stopped with
  GRT-0232, and repair on the global routes' parasitics did not end its first pass in 15
  minutes), nor the detailed route. Sign-off reads -92.6 ps of setup (write bus into slice 2),
  -1.0 ps of hold at FF and 1,368 pins over the slew limit; flat timing reads -160.7 ps of setup.
- Slice: 19 data pins over the slew limit at SS (worst 88.4 ps). A second ECO round for them left
  141 router violations in the chain-index unit's corner and stays out of the chain.
- Clock layers at both levels: 556.2 um of the slice's trunk wire and 982.4 um of the top's lie
  off their layers; the top's figure rose with the short nets of the new leaf and port delay
  chains.
- Known weaknesses: the slice floorplan's `set_pin_length` is undone by placement, which places
  the pins again; stage `bands` draws them long. The top's pdn stage leaves supply pins behind
  at cut strap ends; stage `trim` removes them. Both are to move into their stages at the next
  rebuild. The reference model requires a miss for a read accepted one cycle after the last
  PROGRAM beat, where the specification allows a hit; the design misses there. Three top-level
  mutants in slice units survive (8, 25, 92): the top's ports cannot reach them, as argued beside
  the nearest top-bench test. A probe on scratch copies of the RTL found that the slice bench
  catches 8 but not 25 and 92, which the slice's own draw of mutants does not include.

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
