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
