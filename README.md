# huai-wce

huai-wce is the write-coalescing and merge engine of an eight-channel automotive SSD controller.
It appends partial 512-byte sector writes to a small log in each of eight channel slices and merges
the newest version of every sector of a 4 KiB unit into one full-unit PROGRAM to flash.

The design is eight identical slices (`wce_slice`, ten `fakeram_256x64` SRAMs each) and a top
(`wce_top`), 80 SRAM macros in all, built for ASAP7 at 850 MHz (1.176 ns) with end-of-life aging.
**It is not signed off.** The slice is routed to GDS and its sign-off run is OPEN on its pending
rows. The top was rebuilt on that slice with the changes of this session's runs and is routed
globally; its detailed route came down to 1,269 violations after nine passes and was stopped
unfinished, so its last routed sign-off figures belong to the earlier design. The state of each target is in the table
below.

![wce_top after detailed routing](doc/images/wce_top_route.png)

*`wce_top` after its first detailed-routing pass (top final database of 2026-12-23 09:39, on the
RTL of commit `4165eb5`, picture by `flow/top/picture.tcl`): the L outline with the notch for the
LDPC decoder cluster at the upper right, eight slices in four rows, the top logic at the inner
corner, and the top's M7 routes over the slices. The overflow map of the rebuilt top's first global
route (18:02) is `doc/images/wce_top_grt_congestion.png` (drawn by `flow/top/congestion_map.py`).*

## Targets and results

Figures from the runs of 2026-12-23 on this repository. The slice was built from synthesis (15:39)
to its final database (16:29) and abstract (16:30) on commit `709ee88`'s RTL and flow, and signed
off from 16:48. The top was rebuilt on that abstract with the flow of commit `2f16fdc`: synthesis
16:47, placement 17:50, clock tree 17:58, global route 18:25, detailed route 18:25-20:24 (stopped).
Top figures marked *(09:39)* are of the previous top (RTL of commit `4165eb5`, final database
09:39, sign-off from 09:43) and do not describe the current design. Figures that rest on the
SRAMs' typical-only model are estimates.

| Target | Result | Run |
|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV and the 6% aging derate | slice: -5.0 ps on 3 of 9,898 endpoints, the chain-index match loop; shift +8.82 ns. Top at global route (flow mode, estimated wires): -141.4 ps on slice 7's program port (Design review S10), -111.4 ps from slice 2's status pins, -68.2 ps into the read arbiter (S11, -265.6 ps *(09:39)*). Fail | slice sign-off 16:48; `flow/top/worst_paths.tcl` and OpenSTA on the top's `grt.odb` |
| Hold at SS and FF | slice: +25.5 ps at SS, -3.1 ps at FF on one configuration input. Top at global route: +9.5 ps (flow mode). Fail at the slice | slice sign-off 16:48; top `runs.txt` |
| Max transition at SS: 75 ps data, 45 ps clock | slice: 355 data pins over at SS (worst 171.3 ps, scan-enable pins of one log bank); clock 39.8 ps at TT (passes). Top at global route: 161 pins over (worst 149.3 ps). Fail | slice sign-off 16:48; top `grt_electrical.rpt` 18:25 |
| Clock trunks on M5-M6 (slice), M6-M7 (top); leaves on M2-M4 | slice: trunk 3,789.6 um on M5-M6 and 608.1 um off; leaf 7,272.5 um on M2-M4 and 321.9 um off. Top: trunk 5,506.2 um on M6-M7 and 342.8 um off *(09:39)*. Fails | `scripts/checks/clock_layers.tcl` on the slice's `final.odb`, 18:34 |
| Clock insertion and skew at each corner | slice register arrivals 246.1-534.4 ps SS, 180.7-397.5 ps TT, 143.8-320.1 ps FF; sign-off's skew 109.0 ps and mean latency 411.5 ps at SS; port skew 62.0 ps at SS against 58.8 ps (fails, 2 of 1,238 port registers), 45.5 ps TT, 36.8 ps FF. Top tree of 17:58: slices' flops 697.7 ps, top flops 704.4 ps mean arrival at SS (estimated wires), worst clock slew 54.9 ps | `make check-clock-figures` on the slice 17:53; slice sign-off; top `cts.log` |
| SLVT at most 25% of cells | slice 0.0% of 34,471 cells; top 0.0% of 48,610 cells | `runs.txt` of each level (`record_stage`) |
| Static IR drop: 0.8% slice, 1.7% top | slice VDD 0.698%, VSS 0.494% (passes); top VDD 1.17%, VSS 1.22% *(09:39)* | slice sign-off `ir` |
| At most 2 mW per SRAM at full rate | worst 1.524 mW; estimate, typical-only SRAM model | `make check-sram-power` on the slice sign-off's power report, 17:53 |
| Merge of a unit without fill within 900 cycles | 795 cycles (slice), 798 cycles (top) | sign-off bench, both levels |
| No append stall caused by a merge | 0 cycles | slice bench |
| First read beat within 11 cycles, plus one per version skipped | 11 cycles | top bench `test=latency` |
| About 216,000 instances in all | slice 22,174 cells at synthesis (4,521 registers), 34,471 after scan, tree and repair; top 20,042 at floorplan, 48,610 after the tree, most of them channel repeaters; 324,378 in all (8 x 34,471 + 48,610) | slice sign-off; `runs.txt` |
| Slice starting utilization 53% | 53.6%, 240 x 80.2 um | `scripts/checks/floorplan_figures.tcl` on the slice floorplan, 17:53 |
| Channels between slices at most 12 um | 11.33-11.82 um | `scripts/checks/floorplan_figures.tcl` on the top floorplan of 17:34 |
| Routing to M6 (slice), M7 (top), 0 DRC, LVS | slice: 0 router violations, sign-off drc and lvs pass. Top: first global route overflows by 1,536 in 790 gcells (24,277 in 11,650 at 09:07), 470 of them pin gcells along column a's slices; detailed route 18,783 violations after its first pass, 1,269 after its ninth (shorts on M6 and M4, the slices' pin layers), stopped unfinished. Fail | slice sign-off 16:48; top `grt.log` 18:02, `drt.log` |
| Every scan chain shifts | slice: 4 chains of 1,130-1,131 flops PASS; top: 8 chains through the slices PASS *(09:39)* | `make check-scan` 17:53 on the slice's final netlist |
| No control output unknown after reset | PASS at both levels (18 slice, 43 top control outputs) | `make check-xcheck` 19:26. Icarus 12 aborted on the read arbiter of commit `25d34a7` (elab_expr.cc assertion); the arbiter now gathers its outcomes field by field, proven equal to that form by yosys `equiv_induct` (2,901 of 2,901), which the rebuilt top was synthesized from |
| Flat timing across both levels | func setup -341.2 ps at SS, hold -43.4 ps at FF *(09:39)* (`reports/flat_timing.txt`); not run on the rebuilt levels | `make check-flat-timing` 09:43-10:25 |
| Coverage and mutants | slice 99.26% lines, 99.15% branches, mutants 100%; top 99.40%, 99.31%, mutants 90% (the survivors lie in slice units, which the slice bench kills) | slice sign-off 16:48; top `--only coverage,mutants,faults` run on the RTL of commit `25d34a7` |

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
  pass at both levels (slice whole run of 16:48; top runs of the RTL of commit `25d34a7`);
  sign-off's `faults` check catches 16 of 16 slice and 7 of 7 top fault patches, one for each
  review fix of function (*Design review*). `make model` passed 4 of 4 runs and `make model-faults`
  found 13 of 13 errors on 2026-12-22; the models have not changed since.
- The slice from synthesis to GDS: routed to M6 with 0 router violations, drc and lvs pass. Its
  whole sign-off run of 16:48 passes every check but slack, clocks and electrical; a run of those
  three with the pending rows as committed ends OPEN. Its abstract (LEF, SS, TT and FF Liberty, one
  session a corner, without port drivers) is in `build/wce_slice/abstract/`.
- Channel a-b (Design review S6, S12): the top's first global route overflows by 1,536 in 790
  gcells, against 24,277 in 11,650. The slices send event pulses instead of counters, repeaters
  over a slice leave it northwards or southwards, and the west-edge ports stay inside their
  channels (`runs/wce_top_channel_ab.rst`).
- Scan of the slice: four chains shift in simulation of the final netlist.

Open (`signoff/pending` gives each row's measured reason):

- The rebuilt top's detailed route: 18,783 violations after its first pass, 1,269 after its ninth,
  most of them shorts on M6 and M4 at the slices' pin edges; it was stopped unfinished. Fill, the
  final database, the top's sign-off, the top's project checks and flat timing on the rebuilt
  levels are not done.
- Top timing at global route: slice 7's and 6's program ports (-141.4 and -116.0 ps) need a stage
  halfway to the south edge (Design review S10); slice 2's status, request-ready and read-return
  pins (-111.4, -90.3, -68.2 ps) cross the die from under the notch. The read arbiter's late
  select (S11) took its logic from 314.6 to 170.8 ps.
- Slice: setup -5.0 ps on the chain-index match loop, hold -3.1 ps at FF on one configuration
  input, port skew 62.0 ps on two log-bank registers behind their clock gate, and 355 pins over
  the slew limit at SS, all after detailed routing, which no repair follows. The scripted ECO
  (`make slice-eco`) routes clean after it unroutes every net but left setup at -40.5 ps on the
  earlier slice; it is not in the main chain.
- Clock layers at both levels: the layer report fails (slice 608.1 um of trunk wire on M2-M4).

## RTL freeze

The RTL was frozen at commit `2f69353` (tag `rtl-freeze`) on 2026-12-22. The routed runs of
2026-12-23 called for RTL changes, each made with its Design review row: a shared write-data bus
at the top (S6, commit `d100bf2`), buffers at the slice's read-return and program ports (S8,
commits `a766b58` and `d520c0e`), ingress on a registered stop (S9, commits `a766b58`, `d100bf2`
and `b652736`), and in commit `25d34a7` the event counters at the top (S12), the read arbiter in
late-select form (S11) and five read-pointer copies at the read-return port (the slice's placement
of 15:23, -69.3 ps). Row S10 still calls for a program stage for slices 6 and 7, so the RTL is not
declared frozen again. Both levels exceed 90% line and branch coverage. Each later RTL change
cites a report, a review finding or a failing test.

## Documents

- [Specification](doc/spec.rst): the plan, with the floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and ordering rules, for verification
- [Slice units](doc/slice_units.rst): the signals between slice units
- [Design review](doc/design_review.rst): the review table
- [Integration](doc/integration.rst): notes for chip integration
- [Runs](runs/README.rst): the table of flow runs and the run records
