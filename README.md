# huai-wce

huai-wce is the write-coalescing and merge engine of an eight-channel automotive SSD controller.
It appends partial 512-byte sector writes to a small log in each of eight channel slices and merges
the newest version of every sector of a 4 KiB unit into one full-unit PROGRAM to flash.

The design is eight identical slices (`wce_slice`, ten `fakeram_256x64` SRAMs each) and a top
(`wce_top`), 80 SRAM macros in all, built for ASAP7 at 850 MHz (1.176 ns) with end-of-life aging.
**It is not signed off.** The slice passes its whole sign-off (SIGNOFF PASS, run of 2026-12-24
23:46 to 2026-12-25 00:14 on its rebuild of 2026-12-24). The top's build of 2026-12-25 (run D,
`runs/wce_top_short_insertion.rst`) routes with 0 violations and passes its clocks, hold, drc and
lvs, but setup misses by 62.6 ps at SS on the read returns of the far slices, and 505 pins exceed
the data slew limit. Its whole sign-off reads SIGNOFF OPEN (28 passed; open: slack, electrical,
record, each on its pending row). The ECO stage now routes the whole top again after its edits; on
run D it took the slew misses to 194 but stopped at its pass limit with 33 router violations, so
that database is not the signed-off one (`runs/wce_top_eco_reroute.rst`). A clean clone builds the
slice byte for byte and signs it off (SIGNOFF PASS, `runs/release.rst`); the clone's top is
being built at commit 783b3f8, and its sign-off and the release follow.

![wce_top after detailed routing](doc/images/wce_top_route.png)

*`wce_top` final database of run D, 2026-12-25 08:02 (detailed route 05:56-06:50, no ECO; picture by `flow/top/picture.tcl`): the L outline with the notch for the LDPC decoder cluster at the upper right, eight slices in four rows, the top logic at the inner corner, and the top's M7 routes over the slices.*

## Targets and results

The slice's figures come from its rebuild of 2026-12-24 (floorplan 15:16 to final 19:01, commit
0042e30), its views written again on 2026-12-24 at 21:12 (routed) and 23:39 (final) with the present
`flow/slice/abstract.tcl`, and its whole sign-off run of 2026-12-24 23:46 to 2026-12-25 00:14 at
commit 1730b90 (SIGNOFF PASS, 30 checks passed; the same figures as the `--record` run of
2026-12-24 19:49 at 737cd90). The top's figures come from run D of 2026-12-25 (`runs/wce_top_short_insertion.rst`):
synthesis to global route at commit e31df68 (05:08-05:56), detailed route 05:56-06:50, then fill and
final from the detailed route without the ECO stage (08:02), since the ECO stage's reroute was
stopped by the kernel for memory and did not converge when run alone; its whole sign-off ran
2026-12-25 09:57-10:35 at commit fefcda0 on cores 0-14, with the slice's own sign-off run beside it
(SIGNOFF OPEN, 28 passed; drc, lvs, routing, clocks, levels, faults and mutants pass). Figures that
rest on the SRAMs' typical-only model are estimates.

| Target | Result | Run |
|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV and the 6% aging derate | slice: +5.0 ps (passes). Top (run D, no ECO): -62.6 ps, 242 of 15,854 endpoints, TNS -4.38 ns, on the read returns of slices 5, 2 and 1 into `u_rrarb/host_rd_data` and the slices' event counts into `u_regs`; `host_wr_valid` into `host_wr_ready` -33.4 ps (-113 ps on run B); output `fill1_ready` -32.7 ps. Fail | slice sign-off 23:46; top sign-off of 2026-12-25 09:57-10:35 |
| Hold at SS and FF | slice: +26.4 ps at SS, +7.6 ps at FF (passes). Top: passes at every corner without hold repair after routing (run B: -15.3 ps at FF on the write-bus copies' broken clock branch) | same runs |
| Max transition at SS: 75 ps data, 45 ps clock | slice: no pin over either limit (worst data 74.9 ps). Top: 505 data pins over at SS (77 at TT, 42 at FF), worst 152.4 ps at `output1449/A` (834 on run B); clock slew passes (407.6 ps on run B's write-bus copies). The ECO stage with a whole reroute (12:55-14:14) read 194 on its own extraction, with 33 router violations left at its pass limit. Fail | same runs; ECO log of 14:14 |
| Clock trunks on M5-M6 (slice), M6-M7 (top); leaves on M2-M4 | slice: 468.8 um of trunk wire off M5-M6 and 349.1 um of leaf wire off M2-M4 (317 nets). Top: 546.0 um of trunk off M6-M7 and 26.2 um of leaf off M2-M4 on 439 nets (780.4 um and 21.1 um on run B). Fail | `scripts/checks/clock_layers.tcl` on the final databases of 2026-12-24 19:01 and run D |
| Clock insertion and skew | slice register arrivals (views, no derates) 321.3/346.8/385.3 ps min/mean/max at SS; port skew 24.2 ps against 58.8 ps. Top (tree stage, SS): slices' pins at 337.3 ps (486.0 ps on run B), the top's registers at 680.8 ps mean (819.5 ps), 8 delay buffers at the root (13), 562 leaf delay buffers (606) | `flow/slice/clock_arrivals.tcl`; sign-off `clocks`; top tree stage of 05:39 |
| SLVT at most 25% of cells | slice 0.5% of 35,922 cells (3.3 uW of 1,317.8 uW leakage at TT); top 0.0% of 49,400 | `scripts/checks/slvt_share.tcl` |
| Static IR drop: 0.8% slice, 1.7% top | slice 0.51% (passes); top 1.43% (passes; each slice now counts with its own run's 13.39 mW, against none on run B's 0.68%) | sign-off `ir` |
| At most 2 mW per SRAM at full rate | worst 1.525 mW (passes); estimate, typical-only SRAM model | `scripts/checks/sram_power.py` of 2026-12-24 23:33 on the power of the slice sign-off of 19:49 |
| Merge of a unit without fill within 900 cycles | 795 cycles (slice), 798 cycles (top) | sign-off bench, both levels |
| No append stall caused by a merge | 0 cycles | slice bench |
| First read beat within 11 cycles, plus one per version skipped | 11 cycles (locked goal `bench_max_read_latency_cycles` at most 11) | top bench `test=latency` |
| Die area | slice 240 x 80.2 um = 19,248 um2 (goal 18,900-19,500, passes); top bounding box 743.04 x 371.52 um = 276,054 um2 (goal at most 280,000) | sign-off `goals`; top floorplan |
| About 216,000 instances in all | 198,288 at synthesis; 8 x 35,922 + 49,400 = 336,776 standard cells in the final databases (table below) | `scripts/cell_sources.tcl` |
| Routing to M6 (slice), M7 (top), 0 DRC, LVS | slice: 0 router violations, drc and lvs pass. Top: 0 router violations after the detailed route of 05:56-06:50 (1 on run B), 0 overflow; sign-off's routing and lvs pass | slice sign-off 23:46; top sign-off of run D |
| Every scan chain shifts | slice PASS on its final netlist of 19:01 (4 chains, 4,521 flops); top PASS on run D's final netlist (8 chains, 43,178 scan flops, check of 09:15) | `scripts/checks/scan_flush.py` |
| No control output unknown after reset | PASS at both levels (RTL, 18 slice and 43 top control outputs) | `scripts/checks/xcheck.py` |
| Flat timing across both levels | func setup -57.5 ps at SS (TNS -3,192.6 ps), hold +12.4 ps at SS and +6.0 ps at FF; shift passes at SS and FF (hold +7.7 ps at FF, -15.3 ps on run B), with the top's own reference registers (`runs/wce_flat_reference.rst`). Fail on func setup | `make check-flat-timing` of 2026-12-25 09:16-09:26 on the slice's final of 2026-12-24 19:01 and run D's top final |
| Coverage and mutants | slice 99.27% lines, 99.16% branches, mutants 30 of 30, control 20 of 20; top 99.42%, 99.33%, 28 of 30, control 19 of 20; survivors 25 and 92 proved equivalent on the slice, 8 argued from the top's ports | slice sign-off 23:46; top bench 16:41, mutants 17:07; `make equiv-mutants` 18:35 |

### Instances

Standard cells of each final database by source (`scripts/cell_sources.tcl`, as `make
report-cells` runs it). Synthesis gave 22,174 slice cells and 20,896 top cells (8 x 22,174 +
20,896 = 198,288 against the plan's 216,000). The rest are added by the flow.

| Source | slice, final of 2026-12-24 05:42 | slice, final of 2026-12-24 19:01 | top, final of 2026-12-24 08:49 | top, final of 2026-12-25 02:16 | top, run D final of 2026-12-25 08:02 |
|---|---|---|---|---|---|
| synthesised logic (scan flops included) | 21,317 | 21,247 | 21,819 | 21,874 | 21,873 |
| planned repeaters | 0 | 0 | 0 | 941 | 1,050 |
| repair buffers (placement, global route, ECO) | 10,153 | 10,775 | 18,104 | 18,350 | 20,458 |
| hold buffers | 2,257 | 2,625 | 2,742 | 3,090 | 2,924 |
| port buffers | 386 | 386 | 1,561 | 1,561 | 1,561 |
| clock buffers | 447 | 451 | 689 | 676 | 676 |
| clock delay chains | 0 | 438 | 1,335 | 905 | 858 |
| standard cells | 34,560 | 35,922 | 46,250 | 47,397 | 49,400 |
| taps (apart) | 2,793 | 2,793 | 7,336 | 7,336 | 7,336 |
| fill and decap (apart) | 42,250 | 41,982 | 170,060 | 177,189 | 177,369 |

Eight rebuilt slices and run D's top give 8 x 35,922 + 49,400 = 336,776 standard cells. The
repair buffers are the largest addition: the 75 ps slew limit at SS, held with 20% margin at the
slice's global route, and the long channel wires at the top, where repair places a buffer about
every 30 um. The top's tree cut its delay chains from 1,335 to 905 buffers (clock gates
delayed ahead of their leaves, 127 buffers, instead of every leaf behind them), and run D's to 858
(the slices' pins no longer balanced as leaves). Run D's repair buffers rose by 2,108 with the
global route's 20% slew margin and its sizing on the global routes. The last column
is counted with the planned repeaters and the gates' and the builder's delay buffers as their own
sources; the earlier columns counted the builder's few delay buffers as synthesised logic.
Closure has not yet removed the repair buffers; the slice's hold buffers rose from 2,257 to 2,625 with its new
tree, cause not found.

## Build

The flow is OpenROAD-flow-scripts for synthesis, then the project's own OpenROAD stages. Each stage
writes `build/<level>/<stage>.odb` and one line of `build/<level>/runs.txt`, and is redone when the
content of its inputs changes. `FLOW_HOME` must name the OpenROAD-flow-scripts installation.

| Command | What it does |
|---|---|
| `make` | the slice from synthesis to GDS, and its abstract (LEF and SS, TT, FF Liberty) |
| `make slice-abstract-routed` | the slice's views of its routed database (stage bands), on which the top is built |
| `make slice-<stage>`, `make top-<stage>` | one level up to one stage: synth, floorplan, pdn, scan, place, cts, grt, drt, eco, fill, final; the slice has bands between drt and eco, the top swap (SLVT on the paths that miss) between eco and fill |
| `make kit` | the settings derived from the installed kit, `scripts/kit/asap7.tcl`, and each beside the kit figure it comes from |
| `make check-floorplan` | the placed slice against its floorplan and scan targets |
| `make top-check` | the placed top against its slots, channels, program stage areas and port edges |
| `make checks` | the project's own checks beside sign-off (reset, scan, clock layers, SLVT, SRAM power, IR, flat timing) |
| `make model`, `make model-faults` | the protocol models, outside CI |
| `make signoff` | both levels from synthesis to GDS, `signoff run` at each (the slice's first), the hand-off set, then `make checks`; it fails if a check fails |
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

## Closed and open

The sign-off command `signoff` (1.6d) is the only sign-off; nothing is signed off until it prints
SIGNOFF PASS. Open items stand in `signoff/pending`, one row each, with their figure and cause.

Closed:

- `wce_slice`: SIGNOFF PASS (30 passed) in its whole run of 2026-12-24 23:46 to 2026-12-25 00:14,
  on the final views written with the present `flow/slice/abstract.tcl`. One clock tree serves
  gates, SRAMs and registers, balanced branch by branch (`runs/wce_slice_closure.rst`). Scan
  flush and SRAM power pass on the rebuilt slice.
- RTL, benches and models: sign-off's design, bench, coverage, mutant and fault checks pass at both
  levels. Mutants 25 and 92 of the top's draw are proved equivalent on the slice
  (`make equiv-mutants`). The reference model accepts a hit or a miss for a read at the last
  PROGRAM beat and one cycle after it, as *Interface*, section Ordering rules allows.
- Hand-off: `make handoff` writes each level's set with a manifest; the handed-over SDC stands
  alone. `make kit` shows each setting beside the kit figure it comes from. Flow scripts carry
  labels and reasons only; their run history moved into the run records.
- Top routing, lvs and clocks (run D): 0 router violations and 0 overflow; sign-off's routing,
  lvs, drc, hold, clocks, ir, power and levels pass (levels with the slice's own run beside the
  top's); port skew 49.8 ps against 58.8 ps. The placement density at the fence's south-west corner (target 0.45)
  and 100 congestion iterations at the global route took the violations from 91 to 1, and run D
  to 0. The clock slew of run B (407.6 ps on the write-bus copies) came from the tree stage's
  last step, which pulled every single-load clock repeater against its driver, long wires' too;
  links over 10 um now stay where they are.
- The top's insertion fell from 819.5 to 680.8 ps: leaf balancing no longer delays the slices'
  clock pins, which set the top's root chain. `host_wr_valid` into `host_wr_ready` went from
  -113 to -33.4 ps.
- Flat timing counts the port budgets from the top's own reference registers; it read 78.5 ps
  too tight before (`runs/wce_flat_reference.rst`).

Open:

- `wce_top` setup, -62.6 ps at SS on run D (242 endpoints): the read returns of the far slices
  into `u_rrarb/host_rd_data` (slices 5, 2, 1), the slices' event counts into `u_regs`, paths into
  slice 2, and `host_wr_valid` (-33.4 ps). Repair strings BUFx2 to BUFx6f about every 30 um on
  these 200-390 um channel wires, and the extracted routes read them 22.5 ps slower than the
  global routes, with the top registers' clock 22.1 ps earlier. Planned chains for the read
  returns took that class off the global route's miss list in a trial but crowded the column
  channels that the fill inputs share; a slice clock trunk of BUFx16f cut the insertion by a
  further 83 ps but moved misses into slice 2; moving the host write buffer to its ports needs
  its ready and beat logic moved with it (`runs/wce_top_short_insertion.rst`). Wire estimates
  fitted to the extraction (run E) made the global route read -260.1 ps, with repair's extra
  repeaters piled at the slices' edges (`runs/wce_top_layer_rc.rst`). The read returns cannot take
  a pipeline stage, since the first read beat already needs the 11 cycles that the locked goal
  allows (top bench `test=latency`). For the event counts, a register stage near each slice (an
RTL change below `rtl-freeze-2`, counting one cycle later) is the candidate not yet tried.
- `wce_top` slew: 505 data pins over 75 ps at SS on run D. Four attempts: the global route's
  sizing at a 20% margin (run D: 813 to 17 on the global routes, 505 extracted); the ECO stage
  rerouting only its 568 changed nets (did not converge: 2,138 violations after eight passes);
  wire estimates fitted to run D's extraction (run E: every long net read as a bus, -260.1 ps at
  global route, stopped; `runs/wce_top_layer_rc.rst`); the ECO stage rerouting the whole top
  (194 pins, 33 router violations left in one spot at column b's edge when its 12-pass limit
  stopped it; the limit is now 30). The misses lie on buses at minimum pitch over the slices, whose
  extracted M7 wire reads 0.24 fF/um against the platform's 0.147, driven by BUFx3 across a slice
  where no repeater can stand. Since commit 783b3f8 every such driver takes BUFx16f at global
  route and in the ECO stage (trial T on run D's tree: 2 misses on the global routes after sizing,
  17 before; `runs/wce_top_eco_reroute.rst`); its extracted figure comes with the release build.
- Clock layers at both levels (slice 468.8 um trunk and 349.1 um leaf wire off their layers, top
  546.0 um trunk and 26.2 um leaf), from the balancing chains' short nets.
- Flat timing: func setup -57.5 ps at SS on run D; hold and shift pass.
- Known weaknesses: the slice's hold buffers rose from 2,257 to 2,625 with its new tree, cause not
  found; the slice's worst data slew is 74.9 ps, 0.1 ps under the limit. The slice views still
  read some pins better than flat timing (`runs/wce_handoff.rst`). Mutant 8 of the top's draw is
  argued from the top's ports only. The reference model lets a merge take any first part of its
  unit's chain that was visible before its first command beat, as *Interface* leaves that order
  free. RTL comments in `wce_rdp.sv` and `wce_pstage.sv` still carry figures of earlier runs,
  since the RTL is frozen. No release has been made: `v1.0` waits for a clean-clone
  `make signoff` (slice about 2.5 hours at 6 threads, top about 3 hours at 12, sign-off about 1
  hour). The clone's slice is built and signed off (`runs/release.rst`); its top is being built.
  The first clone run found that the top's stages did not wait for the slice's views.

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
