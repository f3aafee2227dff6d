Pin access bands, port clearance and leaf balancing
====================================================

Runs of 2026-12-24 from 03:27 on this machine: the slice rebuilt from its
floorplan (cores 0-5, 6 threads), trials of the top's tree stage on the
placed top of 2026-12-23 23:15 (scratch folders, cores 6 to 14), and the top
rebuilt on the slice's routed views (cores 7-14, 8 threads). Figures are
OpenSTA in the stage's own session, flow mode, SS, unless a line says
otherwise.

Causes, read from the top of 2026-12-24 02:15 and its sign-off run of 03:28
---------------------------------------------------------------------------

- 528 of the 801 violations that the top's detailed route left lie within
  1.2 um of the slices' pin edges. The slice's abstract, written by
  ``write_abstract_lef -bloat_occupied_layers``, covered the whole outline on
  M1 to M6, its pins included (0.084 um stubs at the edge). The top's router
  found no legal access to a pin and dropped vias inside the obstruction:
  shorts with the slice (``inst:u_slice3``) on M2 to M6. The global router
  counted no capacity in the gcells over the pins (730 overflowing gcells),
  which also held back repair after the global route (limit 500).
- 193 violations lie at the west and south port edges, and the drc deck
  fails M4, M6 and M7 spacing and bend rules there: the first M5 strap pair
  and its M2-M5 stacks stood 0.3 um from the west edge's M4 pins, M6 straps
  ran into the west edge's M6 pins (an lvs short of VDD to VSS through two
  host read-data ports), and the M6 straps and their M9 stacks lay 0.5 um
  from the south edge's M7 pins.
- The drc deck's sample fails M7.W.2 on 830 markers: the M7 landings of the
  M6-to-M9 stacks are drawn as wide as the 1.6 um M9 strap (limit 0.64 um).
- The top's tree spread the registers' arrivals from 492.8 to 707.5 ps at SS
  on the routed wires. ``flow/top/cts.tcl`` measured arrivals by names that
  met only 45 of the 6,895 core_clk registers (the database escapes brackets
  and slashes in flat names, the timer does not), and timed the slice pins'
  and reset registers' chains on incrementally updated delays that went
  stale once buffers entered the tree.

Changes
-------

Slice (``flow/slice/pins.tcl``, ``bands.tcl``, ``abstract.tcl``):

- A pin access band along the east and south edges, 0.49 um deep, blocks
  every slice signal layer but the pin's own (M4 east, M5 south). The band
  stops 0.05 um short of the core's edge: over the whole margin, pdngen cut
  the first row's rails and left its taps unconnected (PSM-0069).
- Stage ``bands`` (after the detailed route) draws every east and south pin
  from the die's edge to the core's edge, over the pin's own wire across the
  band. Placement places the pins again at their default length, so the
  floorplan's ``set_pin_length`` does not reach the final database; the
  stage does.
- The abstract's obstructions end at the bands (``clip_obstructions``), and
  ``scripts/checks/abstract_cover.py`` proves on the stage's DEF that every
  routed point of the slice lies under an obstruction of its layer or in a
  pin of its own net. It passes on the routed slice (1,497,456 points) and
  fails on the same abstract with its east obstructions cut back 5 um
  (``make case-abstract-cover``).
- The ECO (``flow/slice/eco.tcl``) enters the main chain, on the routed
  database with its long pins. Its slew target keeps 10% (the trial's rerouted
  neighbours rose up to 14% in capacitance), a session of its own
  (``eco_swaps.tcl``) swaps flavours on the routed extraction, supply shapes
  keep 0.3 um from the M5 program pins (the detailed route of 04:57 left
  three shorts between them and a VSS stack at the first row's rail), and a
  detailed route that stops on DRT-1231 routes the named pin's net from
  scratch and runs again.
- The top is built on the routed views (``abstract_routed``), written from
  stage ``bands``; sign-off, flat timing and the GDS read the final views.

Top (``flow/common/supply_clearance.tcl``, ``flow/top/pdn.tcl``,
``flow/top/leaves.tcl``, ``flow/top/cts.tcl``):

- Supply shapes from the layer under a pin's layer upwards keep 2 um from
  every port pin (723 supply vias removed, 202 straps cut, rails kept whole).
- The M6-to-M9 stacks take at most four columns of cuts, which keeps their
  M7 landing under 0.64 um.
- Leaf balancing: each leaf net whose registers come more than half a step
  before the 95% quantile of all arrivals gets a BUFx4 between its driver
  and its registers, one a round, each round measured.
- Every slice clock pin gets a driver of its own, and clock drivers over
  40 ps of branch slew take a larger size after the delay buffers went in.
- Every arrival that the tree stage measures is timed on fresh delays
  (``estimate_fresh``).

Tree trials on the placed top of 2026-12-23 23:15
-------------------------------------------------

Each trial ran ``flow/top/cts.tcl`` on a copy of that ``place.odb`` with the
slice views of 2026-12-23 22:13. Arrivals are the core_clk registers' at SS
on placement estimates; the last column is the stage's own summary line.

.. list-table::
   :header-rows: 1

   * - Trial
     - Leaf buffers
     - Registers' arrivals after the stage
     - Stage end
   * - before (2026-12-23 23:22)
     - none
     - 600 to 738 ps (leaf means), 648 of 6,878 over 58.8 ps from the mean
     - WNS -121.7 ps, TNS -1,641 ps
   * - 03:55, target the 75% quantile, names unescaped only
     - 36
     - 675 to 793 ps (leaf means)
     - WNS -109.0 ps, TNS -2,524 ps
   * - 04:56, target the 95% quantile, names met, fresh delays
     - 968
     - 833.1 / 843.8 / 857.5 ps at 5 / 50 / 95%
     - WNS -93.4 ps, TNS -618 ps, hold +2.3 ps

In the last trial the worst setup path is host_wr_valid into
u_hsteer/host_wr_ready: an input port budget against the mean arrival of
838.4 ps, with the capture clock at 701.7 ps after the early derates (5% OCV
and 6% aging), not a skew between registers.

The slice, rebuilt from its floorplan
-------------------------------------

=========================  ======  ==========  ==========  ==================================
Stage                      Time    Setup       Hold        Note
=========================  ======  ==========  ==========  ==================================
place                      03:55   +6.2 ps     -23.5 ps    30,980 cells
cts                        03:57   +1.8 ps     -24.4 ps    33,774 cells
grt                        04:03   +4.5 ps     -4.2 ps     no overflow
drt                        04:57   +31.6 ps    +1.5 ps     3 violations after 64 passes
bands                      04:59                           384 pins across the bands
eco (with eco_swaps)       05:40                           0 violations; 34,560 cells
final                      05:42                           flow mode; scan_en at core_clk
=========================  ======  ==========  ==========  ==================================

The three violations of the detailed route were shorts between program pins on M5 and a VSS stack
at the first row's rail (x 224.5-224.7 um); the ECO's supply clearance and reroute took them out.
Its first run stopped at 05:20 on DRT-1231 (``u_asm/write_data[43]$_DFFE_PP_/SE``); that pin's net
now routes from scratch, and the rerun routed clean. The routed flavour swaps took the slew misses
on the ECO's extraction from 35 to 19.

Sign-off of the final database (``signoff run signoff/wce_slice.toml --record``, 06:49): OPEN on
electrical alone, 28 checks passed. Setup +3.8 ps at SS (``in_data[43]`` into
``u_ingr/entry_data``), hold +3.2 ps at FF, port skew 55.3 ps at SS (limit 58.8 ps), clock slew
41.4 ps at TT, routing, drc and lvs pass, IR VDD 0.70% and VSS 0.49%. 19 data pins exceed 75 ps at
SS (worst 88.4 ps at ``u_cidx/_10196_/A``); TT and FF have none. The abstract's cover check passed
on the final DEF (1,502,026 points).

A second ECO round (trial, not in the chain): four drivers of the 19 pins' nets took a stronger
twin (19 misses to 4 on the estimates), and the 18 nets routed again. The detailed route ended at
141 violations after 64 passes, all in the chain-index unit's dense corner (x 100-180 um, y 0-40
um), so the round stays out and fill reads the first ECO's database.

The top, rebuilt on the routed slice views
------------------------------------------

=========================  ======  ==========  ===========  ==========  =========================
Stage                      Time    Setup       TNS          Hold        Note
=========================  ======  ==========  ===========  ==========  =========================
floorplan, pdn, scan       05:06                                        port clearance as above
place                      05:26   -43.3 ps    -439.3 ps    +13.1 ps    40,589 cells
cts                        06:02   -66.7 ps    -479.3 ps    +14.7 ps    46,250 cells
grt                        06:28   -105.6 ps   -8,335.6 ps  +11.3 ps    64 overflowing gcells
drt                        08:24                                        69 violations, 12 passes
final                      08:26   -91.5 ps    -10,476.9 ps -1.4 ps     extracted
=========================  ======  ==========  ===========  ==========  =========================

The first global route overflowed in 64 gcells, all in channel a-b (x 240-250 um, y 110-170 um),
against 730 before the bands. Repair after the global route was tried twice and stays off: under
the incremental router the stage stopped with GRT-0232 at 06:12, and with a second whole route
instead, repair_design on the global routes' parasitics had not ended its first pass after 15
minutes (06:12-06:27).

The tree stage balanced 1,190 leaves (core_clk registers at 825.6 / 844.8 / 865.7 ps at 5 / 50 /
95%), gave axil_clk a chain of 20 BUFx4 (its registers 2.4 ps before the top's), and left the
worst clock slew at 51.5 ps on placement estimates.

Detailed route, violations after each pass: 21,519, 5,342, 4,490, 684, 275, 184, 165, 124, 105,
102, 82, 69 (the route of 2026-12-24 00:09: 23,237, 6,888, 5,918, 1,849, ..., 801). None is left
at the port edges. 53 lie at the slices' pin edges and 16 elsewhere; 56 of them are M6 shorts of
top wires over column b's slices (x 252-255 um) with a slice's M6 supply strap and obstruction,
counted once for each.

A first whole sign-off run on the final database of 08:26 (started 08:30, stopped at 08:47) found
the grid cut: pdngen draws a supply pin wherever a strap meets the die's edge, and the port
clearance had moved four strap ends (M6 at the east edge, M8 at the west edge, one of each for VDD
and VSS) away from their pins, which the grid check found cut off; the IR check then stopped
(``VDD is not in one piece``). Stage ``trim`` (``flow/top/trim.tcl``) removes every supply pin
shape that no wire of its net touches, on the detailed route: it found exactly those four. The
pdn stage is to drop them itself at the next rebuild of the top. Fill, final and GDS were redone
from it (08:47-08:49), and the routed wires did not change.

Sign-off of the top (``signoff run signoff/wce_top.toml --record``, 08:51 to 09:49 on the final
database of 08:49): grid, IR (VDD 1.325%, VSS 1.368%), clocks' port skew (41.6 ps at SS), bench,
coverage, mutants (28 of 30, control 19 of 20), gatesim, equiv and the constraint checks pass.
Open: routing (69 markers), drc (the sample fails 6 of 9 judged rules, at the slices' pin edges and
the arbiter's cluster; 830 M7.W.2 markers of the supply stacks before), lvs (one VDD-VSS short
through two M6 wires over slice 4), slack (setup -92.6 ps, output setup -11.4 ps, hold -1.0 ps at
FF), electrical (1,368 slew pins at SS) and levels. Its clocks and faults checks failed on the
pending file, edited during the run (a stale clocks row, and a drc row that for some seconds held
a placeholder); a second whole run (09:58 to 10:57, ``--record``) on the finished file ended SIGNOFF OPEN with 24
checks passed, clocks and faults (8 of 8) among them, and the same open items and figures.

Notes moved from the flow scripts
---------------------------------

These facts stood in comments of the flow scripts until the comments were cut down to labels.

- ``flow/common/supply_clearance.tcl`` cited the two routes behind the port clearance. The top's
  detailed route of 2026-12-24 00:09 left 193 violations between port wires and the supply at the
  west and south edges, and the slice's detailed route of 2026-12-24 04:57 left three shorts
  between its program pins and the landings of a VSS stack at the first row's rail.
- ``flow/slice/pins.tcl`` cited the same top route for the pin access bands. With obstructions
  over the whole outline the pins lay inside them, 528 of the 801 violations lay within 1.2 um of
  the slices' pin edges, and the global route saw no capacity in the gcells over the pins (730
  overflowing gcells). With the band over the whole margin, pdngen cut the south row's rails and
  left its taps unconnected (PSM-0069).
- ``flow/top/pdn.tcl`` noted that the grid's straps and via stacks left the port wires no room and
  shorted an M6 pin to a strap. The comment named no run.
- ``flow/top/cts.tcl`` noted for the register balancing that a quantile lower than 95% left the
  registers where they were. The comment named no run.
