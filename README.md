# huai-wce

huai-wce is the write-coalescing and merge engine of an eight-channel automotive SSD controller.
It appends partial 512-byte sector writes to a small log in each of eight channel slices and merges
the newest version of every sector of a 4 KiB unit into one full-unit PROGRAM to flash.

The design is eight identical slices (`wce_slice`, ten `fakeram_256x64` SRAMs each) and a top
(`wce_top`), 80 SRAM macros in all, built for ASAP7 at 850 MHz (1.176 ns) with end-of-life aging.
**It is not signed off.** The build of 2026-12-27 carries the repairs of the program
stage's handshake and of the AXI4-Lite slave at reset entry (`runs/wce_program_stage_repair.rst`),
a new layout of the top (`runs/wce_top_relayout.rst`), a reroute of the top's slow long nets
on its routed database (`runs/wce_top_reroute.rst`) and the split of the slice's slowest clock
branches on its routed database (`runs/wce_slice_clock_split.rst`): `wce_slice` reads **SIGNOFF
PASS** (29 passed), with every clock pin within the 45 ps clock-path limit at SS, TT and FF in
both modes (worst 41.5 ps), and `wce_top` reads **SIGNOFF OPEN** (29 passed; open: electrical).
The top meets setup (+7.2 ps at SS) and hold (+3.4 ps at FF) in both modes, with SLVT on 3,916
cells (7.7%); its port registers stand within the port skew limit; the router's violations are
cleared by stage eco's metal edit and stage reroute_drc, and routing, drc, lvs and IR drop
(1.43%) pass. What stays open is data slew at 19 pins over 75 ps at SS, worst 96.3 ps at
`u_slice4/fill_tag[4]` (the release build's 78 and 107.5 ps), the top's clock slew, and the
clock layer checks at both levels, each on its row in `signoff/pending`.

![wce_top after detailed routing](doc/images/wce_top_route.png)

*`wce_top` final database of 2026-12-27 23:30 (floorplan 20:51 to detailed route 22:42, then
stages eco, reroute, reroute_drc and swap; picture by `flow/top/picture.tcl`): the L outline with the notch for the LDPC decoder
cluster at the upper right, eight slices in four rows, the top logic at the inner corner, and the
top's M7 routes over the slices.*

## Targets and results

All figures come from the build of 2026-12-27 on a new machine in `build` → a folder on this
machine, at 12 threads: the slice from synthesis 19:32 to its detailed route and stage bands at
20:48 on cores 3-14, then its stages split, eco, fill and final on cores 0-2 (22:03-23:23, its
files as at commit 26a22e7), and the top from its floorplan at 20:51 to its final database at
23:30 on cores 3-14 (its files as at commit ced8c91, on the slice's routed views of stage bands,
which stage split does not change). The top's stages repeat the build of 2026-12-26 and 27 to
the run record line. The steps of `make signoff` were run one by one: the slice's sign-off
(`signoff run --record`, 2026-12-27 23:27 to 2026-12-28 00:04, cores 0-2), the top's (`signoff run
--record`, 2026-12-28 00:29-01:15, cores 3-14), the hand-off set of both levels (`make handoff`,
00:29-00:43, core 0), and the targets of `make checks` in two streams, the top's scan flush on
core 0 and the rest on cores 1-2 (00:19-00:56; the top's IR check, which reads its sign-off report, after that run). The tag `v1.0` stays
on the release build of 2026-12-25 (`runs/release.rst`), whose figures are in the README of that
tag. Figures that rest on the SRAMs' typical-only model are estimates.

| Target | Result | Run |
|---|---|---|
| Setup at SS (0.63 V, 100 C) with 5% OCV and the 6% aging derate | slice: +5.1 ps (func, SS). Top: +7.2 ps (func, SS), shift +872.9 ps, after stage swap (3,916 cells SLVT; -68.3 ps before it on the extraction of stage reroute_drc). Passes | sign-off of both levels |
| Hold at SS and FF | slice: +9.3 ps at FF, +28.2 ps at SS, in both modes. Top: +10.3 ps at SS, +3.4 ps at FF; shift mode +3.5 ps at FF. Passes | same runs |
| Max transition at SS: 75 ps data | slice: no pin over the limit. Top: 19 data pins over at SS (7 at TT, 5 at FF), worst 96.3 ps at `u_slice4/fill_tag[4]`; thirteen nets: eight at `u_slice4`'s west edge near its north-west corner (its fill inputs `fill_tag[0]`, `[4]`, `[5]`, `fill_valid` and `fill_data[3]`, and its read outputs into `u_rrarb`, top nets `rr_data[289]`, `[296]` and `[297]`), and five M7 spans over a slice to output ports and repeaters (75.8-86.7 ps) (release build 78, worst 107.5 ps; top of 2026-12-27 00:09 48, worst 135.7 ps). Fail | same runs |
| Max transition: 45 ps clock | slice: 0 of 7,680 clock pins over in both modes, worst 41.5 ps at SS (`u_cidx/branchdelay_6716767/A`), 36.2 ps at TT and 35.5 ps at FF, after stage split gave four clock buffers a copy for their far loads (9 over at SS, worst 49.6 ps, before it). Passes. Top: 53 of 12,604 over at SS, worst 66.2 ps at `clkbuf_4_2_0_u_hsteer/_4150_/A`. Fail. Sign-off's `clocks` reads clock pins at TT only (slice 36.2 ps) | `make checks` (`clock_slew.tcl`) on both final databases with their SPEF: the slice at SS, TT and FF in func and shift mode, the top at SS in func mode |
| Clock trunks on M5-M6 (slice), M6-M7 (top); leaves on M2-M4 | slice: 495.8 um of trunk wire off M5-M6 and 344.8 um of leaf wire off M2-M4 (322 nets). Top: 493.0 um of trunk off M6-M7 and 23.3 um of leaf off M2-M4 (405 nets). Fail | `make checks` (`clock_layers.tcl`) |
| Clock insertion and skew | slice latency 282.7/414.7 ps min/max at SS, port skew 32.7 ps against 58.8 ps. Top: port skew 29.2 ps at SS, 0 of 786 port registers over against 58.8 ps; the taken registers of slices 0 to 5 hang on their slices' clock nets behind measured chains. Passes | `make checks` (`clock_figures.tcl`); sign-off `clocks` |
| SLVT at most 25% of cells | slice 0.4% of 35,910 cells; top 7.7% of 50,545 (3,916 cells by stage swap, whose cap is 10%) | `make checks` (`slvt_share.tcl`) |
| Static IR drop: 0.8% slice, 1.7% top | slice 0.55% (VDD), 0.53% (VSS); top 1.38% (VDD), 1.43% (VSS), each slice counted with its own run's 13.40 mW. Passes | sign-off `ir` |
| At most 2 mW per SRAM at full rate | worst 1.523 mW (passes); estimate, typical-only SRAM model | `make checks` (`sram_power.py`) on the slice sign-off's power |
| Merge of a unit without fill within 900 cycles | 795 cycles (slice), 798 cycles (top) | sign-off bench, both levels |
| No append stall caused by a merge | 0 cycles | slice bench |
| First read beat within 11 cycles, plus one per version skipped | 11 cycles (locked goal `bench_max_read_latency_cycles` at most 11) | top bench `test=latency` |
| Die area | slice 240 x 80.2 um = 19,248 um2 (goal 18,900-19,500, passes); top bounding box 743.04 x 371.52 um = 276,054 um2 (goal at most 280,000) | sign-off `goals`; top floorplan |
| About 216,000 instances in all | 199,631 at synthesis (8 x 22,304 + 21,199); 8 x 35,910 + 50,545 = 337,825 standard cells in the final databases (table below) | `scripts/cell_sources.tcl` |
| Routing to M6 (slice), M7 (top), 0 DRC, LVS | slice: 0 router violations, drc and lvs pass. Top: 0 overflow at global route; the detailed route's 15 shorts on one net's M7 run over `u_slice4` are cleared by stage eco's metal edit; stage reroute routes 74 slow nets again and stage reroute_drc gives 12 of them back their wires of stage eco after the router's check on the whole top. Sign-off: routing pass (0 router violations, 0 shorts), drc pass, lvs pass | sign-off of both levels |
| Every scan chain shifts | slice PASS (4 chains, 4,520 flops); top PASS (8 chains, 43,186 scan flops), on the final netlists | `make checks` (`scan_flush.py`) |
| No control output unknown after reset | slice PASS (18 control outputs), top PASS (43 control outputs, 0 unknown cycles in 200) | `make check-xcheck` (`xcheck.py`) |
| Flat timing across both levels | func setup +6.4 ps at SS, hold +10.3 ps at SS and +6.2 ps at FF; shift hold +28.3 ps at SS and +8.7 ps at FF. Passes | `make checks` (`flat_timing.tcl`) |
| Coverage and mutants | slice 99.26% lines, 99.16% branches, mutants 30 of 30, control 20 of 20; top 99.43%, 99.33%, 29 of 30, control 19 of 20; survivors 26 and 92 proved equivalent (`make equiv-mutants`) | slice sign-off; top `signoff --only lock,design,bench,coverage,mutants` |

### Instances

Standard cells of each final database by source (`scripts/cell_sources.tcl`, as `make
report-cells` runs it). Synthesis gave 22,304 slice cells and 21,199 top cells (8 x 22,304 +
21,199 = 199,631 against the plan's 216,000). The rest are added by the flow. The counts of
earlier builds are in the README of tag `v1.0`.

| Source | slice, final of 2026-12-27 23:23 | top, final of 2026-12-27 23:30 |
|---|---|---|
| synthesised logic (scan flops included) | 21,372 | 22,170 |
| planned repeaters | 0 | 1,050 |
| repair buffers (placement, global route, ECO) | 10,776 | 20,661 |
| hold buffers | 2,496 | 3,438 |
| port buffers | 388 | 1,561 |
| clock buffers | 446 | 701 |
| clock delay chains | 432 | 964 |
| standard cells | 35,910 | 50,545 |
| taps (apart) | 2,793 | 7,336 |
| fill and decap (apart) | 42,289 | 176,766 |

The repair buffers are the largest addition: the 75 ps slew limit at SS, held with 20% margin at
the slice's global route, and the long channel wires at the top, where repair places a buffer
about every 30 um. The top's count includes the global route's sizing of long-net drivers to 60%
of the slew limit.

## Build

The flow is OpenROAD-flow-scripts for synthesis, then the project's own OpenROAD stages. Each stage
writes `build/<level>/<stage>.odb` and one line of `build/<level>/runs.txt`, and is redone when the
content of its inputs changes. `FLOW_HOME` must name the OpenROAD-flow-scripts installation.

| Command | What it does |
|---|---|
| `make` | the slice from synthesis to GDS, and its abstract (LEF and SS, TT, FF Liberty) |
| `make slice-abstract-routed` | the slice's views of its routed database (stage bands), on which the top is built |
| `make slice-<stage>`, `make top-<stage>` | one level up to one stage: synth, floorplan, pdn, scan, place, cts, grt, drt, eco, fill, final; the slice has bands and split (clock branches over the slew limit split) between drt and eco, the top reroute (slow long nets routed again on M6-M7), reroute_drc (the router's check of those nets) and swap (SLVT on the paths that miss) between eco and fill |
| `make kit` | the settings derived from the installed kit, `scripts/kit/asap7.tcl`, and each beside the kit figure it comes from |
| `make check-floorplan` | the placed slice against its floorplan and scan targets |
| `make top-check` | the placed top against its slots, channels, program stage areas and port edges |
| `make checks` | the project's own checks beside sign-off (reset, scan, clock layers, clock slew at SS, SLVT, SRAM power, IR, flat timing) |
| `make model`, `make model-faults` | the protocol models, outside CI |
| `make signoff` | both levels from synthesis to GDS, `signoff run` at each (the slice's first), the hand-off set, then `make checks`; it fails if a check fails |
| `make handoff` | the hand-off set of each level from its final database (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, manifest) in `build/handoff/` |
| `make report-cells` | the standard cells of each level's final database by source |
| `make equiv-mutants` | the proofs that mutants 26 and 92 of the top's draw are equivalent, and their bad cases |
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
SIGNOFF PASS. Open items stand in `signoff/pending`, one row each, with their figure and cause;
sign-off's own items are keyed `NAME:CHECK:ITEM`, the project's checks by a key without a colon.

Closed:

- `wce_slice`: SIGNOFF PASS (29 passed, faults 17 of 17) on the build of 2026-12-27. Scan flush,
  SRAM power, SLVT share, floorplan, reset X-check and clock figures pass on it.
- `wce_slice` clock slew against the SDC's 45 ps clock-path limit, which the sign-off command here
  does not apply (items `wce_slice:electrical:slew/func/SS`, `/TT`, `/FF` and `slew/shift/SS`,
  `/TT`, `/FF`): 0 of 7,680 clock pins over at any corner in either mode, worst
  41.5 ps at SS, 36.2 ps at TT, 35.5 ps at FF (`clock_slew.tcl` on the final database with its
  SPEF). Stage split gives each clock buffer still over 42 ps at its largest size on the routed
  slice a copy for the farther half of its loads (`runs/wce_slice_clock_split.rst`).
- The program-stage repairs: the slices end a merge, free the entry, count MERGES and clear
  FLUSH only once the channel has taken the PROGRAM's last beat at `prog<n>_*`, and count the fill
  time-out from the channel's acceptance of the FILL_READ, on every slice (Design review S13). The
  AXI4-Lite slave raises no ready and gives no response once the register file is in reset. Each
  has a test in the top bench that fails on the RTL before the repair (`registers` and `reset`
  runs; the bench is capped at twelve runs), a fault patch that the named run catches, and the
  slice bench runs behind a model of the program stage (`+test=stage`).
- RTL, benches and models: sign-off's design, bench, coverage and mutant checks pass at both
  levels; the reference model judges the read window of *Interface*, section Slice ports, exactly.
  Mutants 26 and 92 of the top's draw are proved equivalent (`make equiv-mutants`); 104 is caught
  by the `r8` run's reads beside a copy.
- `wce_top` timing: setup, hold and output budgets pass in both modes at SS, TT and FF at sign-off
  (setup +7.2 ps, hold +3.4 ps), and flat timing across both levels passes (func setup +6.4 ps at
  SS, hold +6.2 ps at FF).
- `wce_top` port skew: every port register within 58.8 ps of the mean clock arrival at every
  corner. The clock tree stage hangs each port register that feeds one slice at its program pins
  on that slice's clock net behind a measured chain (commit 78f7563), as it does the slices' reset
  registers.
- `wce_top` routing and LVS: sign-off's routing (no router violation, no short) and lvs pass. The corner of `u_slice4` where every route since
  2026-12-25 left violations is kept clear of cells (a placement blockage in stage cts), and a
  repair buffer at a slice's program pin stays in the band below it. The detailed route's only
  violations, one net's M7 run on a VSS stack over `u_slice4`, are cleared by a metal edit in stage
  eco (daa182d). Stage reroute_drc checks every net that stage reroute routed again with the
  router's checker and gives the 12 in markers, and those whose tracks they need, their
  eco wires back (ced8c91).
- `wce_top` drc, IR drop (1.43%), power (120.9 mW), levels, corners, reset X-check, SLVT share
  (7.7%), bench, coverage, mutants, faults.
- Hand-off set of both levels written from the final databases of this build at commit 26a22e7
  (`make handoff`, 2026-12-28 00:29-00:43; its manifest says "with local changes": README,
  pending rows and the cell-count script, no flow file): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  SDC by mode and manifest, with the slice's inputs `prog_read_taken` and `prog_program_taken`;
  the slice's abstract covers its routing and each SDC loads without warnings.

Open (each on its row in `signoff/pending`):

- `wce_top` data slew (`wce_top:electrical:slew/*`): 19 pins over 75 ps at SS, worst
  96.3 ps at `u_slice4/fill_tag[4]` (7 at TT, 5 at FF), within the release build's 78 pins
  and 107.5 ps. The pins are on thirteen nets: eight at `u_slice4`'s west edge near its north-west corner, whose reroute met the router's markers there or whose wire runs mostly on M6-M7 already, and five M7 spans over a slice in the bundles of program port spans. Stage reroute routes a slow net again on M6-M7 only where most of
  its wire runs on M2-M5, and keeps the detailed route of a net whose reroute meets markers
  (`runs/wce_top_reroute.rst`).
- Clock slew at SS at the top (`clock_slew_top`): 66.2 ps at `clkbuf_4_2_0_u_hsteer/_4150_/A`
  (53 pins); sign-off reads clock pins at TT only, so the project's `clock_slew.tcl` stands in.
  The top's stages have no clock branch split like the slice's stage split.
- Clock layers at both levels (slice 495.8 um trunk and 344.8 um leaf wire off their layers, top
  493.0 um trunk and 23.3 um leaf (405 nets)), on the balancing chains' short nets and pin landings.
  Stages split and eco at this commit route each changed clock net off its layers again, at most
  twice, as stage drt does (`route_clock_layers`). Built with it to stage final
  (2026-12-28): 320 nets off their layers against 319 on the bands database, the split's two new
  pieces being a 0.54 um join on M3 of two tree buffers' input pins and a 0.10 um M5 jog on a leaf
  net; stage eco then reads 321, one more on a leaf net that its route took up without changing
  its pins, and the final database 321 (493.7 um trunk, 340.3 um leaf wire off their layers),
  with clock slew unchanged (worst 41.5 ps at SS)
  (`runs/wce_slice_split_clock_layers.rst`). The slice's figures above are of the flow as at
  commit 26a22e7. The slice's sign-off with the change reads SIGNOFF PASS (setup +2.6 ps, hold
  +9.0 ps) and the top's on the slice's new views SIGNOFF OPEN on electrical only (setup +6.8 ps,
  hold +3.4 ps), neither recorded.
- Known weaknesses: the slice's worst setup at sign-off is +5.1 ps and its hold +9.3 ps; the top's
  setup is +7.2 ps and its hold at FF +3.4 ps on the slice's views of this build (+10.2 and
  +4.0 ps on those of 2026-12-26), after SLVT on five buffers of `u_slice2`'s clock branch brought
  that slice's registers earlier. The top was built on the slice's routed views of stage bands,
  which stage split and the ECO change by a few picoseconds; sign-off and flat timing read the
  final views. Stage split's line in the slice's run record reads -19.9 ps of setup and -1.0 ps of
  hold, its session's estimate on the edited nets' stale parasitics; the ECO reads +3.5 ps and
  +9.3 ps on the split's extraction. `flow/slice/split.tcl` opens its database with the same ten
  lines as `flow/slice/eco.tcl`, left so that the ECO need not be built again. The split's edits
  leave the timer's graph so that a later path search stops the tool, so stage split has a
  session of its own (`runs/wce_slice_clock_split.rst`). The scratch route of stage reroute holds the other nets as special
  wires, against which the router checks no corner spacing or end-of-line rule; stage reroute_drc
  catches what that leaves with the router's checker, which itself must run in a new session after
  each edit (in the editing session it reads the design of before). Stage reroute clears the
  routed database's access points in its scratch copy, since the router crashed writing its own
  over them. `flow/top/wires.tcl` holds two nine-line loops of the same shape (`ops_length`,
  `ops_layer_lengths`), left so that the stages that source it need not be built again. Stage swap's line in the run record reads -1,226.7 ps of setup, one endpoint after its slew swaps in the session, where stage final reads +2.7 ps and sign-off +10.2 ps (`runs/wce_top_reroute.rst`). Stage eco's line in the run record reads -1,259.3 ps of setup, the session's
  estimate after its cell swaps, not the saved database's -79.0 ps (`runs/wce_top_relayout.rst`).
  The eco stage's metal edit moves only M7 runs shorted to a supply stack; other router
  violations would stay as routed, since an ECO route on the routed top did not converge. The m92
  proof assumes the slice's taken inputs as the top drives them for slices 0 to 5, so it says
  nothing of a slice alone. The slice views still read some pins better than flat timing
  (`runs/wce_handoff.rst`). The reference model lets a merge take any first part of its unit's
  chain that was visible before its first command beat, as *Interface* leaves that order free. A
  comment in `wce_rdp.sv` and the slice SDC's budget comment still carry figures of runs of
  2026-12-23, since changing them would have rebuilt the slice for no change of function.

## RTL freeze

The RTL is frozen at commit `0e03958` (tag `rtl-freeze-2`, 2026-12-23): the program stage for
slices 6 and 7 (Design review S10) was the last change that the routed runs called for. The
first freeze was commit `2f69353` (tag `rtl-freeze`, 2026-12-22). The changes between the two
each cite their Design review row: a shared write-data bus (S6), buffers at the slice's
read-return and program ports (S8), ingress on a registered stop (S9), event counters at the top
(S12), the read arbiter in late-select form (S11), five read-pointer copies at the read-return
port, and the program stage (S10). Both levels exceed 90% line and branch coverage. Each later
RTL change cites a report, a review finding or a failing test. Three came on 2026-12-26, each
with its failing case in the commit message: the slices end a merge and start the fill time-out
at the channel's handshake at `prog<n>_*` (0154cd1, Design review S13), the AXI4-Lite slave
starts and answers no access once the register file is in reset (8c775d6), and the top's taken
registers drive vectors of their own, which Icarus needs (ee22917). Benches, models and documents
may change after the freeze.

## Documents

- [Specification](doc/spec.rst): the plan, with the floorplan, clocking and budgets
- [Interface](doc/interface.rst): ports, registers and ordering rules, for verification
- [Slice units](doc/slice_units.rst): the signals between slice units
- [Design review](doc/design_review.rst): the review table
- [Integration](doc/integration.rst): notes for chip integration
- [Runs](runs/README.rst): the table of flow runs and the run records
