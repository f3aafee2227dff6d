Top: program stages for slices 6 and 7, and repeater piles in the channels
==========================================================================

Runs of 2026-12-23 from 21:09 on this machine: the slice rebuilt from
synthesis (21:10-22:12, cores 0-5, 6 threads) and the top rebuilt on its
abstract (from 22:18, cores 7-14, 8 threads). Figures are OpenSTA in the
stage's own session, flow mode, SS, unless a line says otherwise.

The slice
---------

The slice rebuilt from an empty build folder reproduces the slice of
15:39-16:29: 22,174 cells at synthesis, 34,471 after the tree and repair,
+5.3 ps and -3.6 ps of setup and hold slack at global routing, -5.0 ps of
setup at the final database. Its whole sign-off run (22:19, ``--record``)
ends OPEN on slack, clocks and electrical with the same figures as the run
of 16:48.

Program stages (Design review S10)
----------------------------------

``wce_pstage`` (two registered entries, registered readies) returns for
slices 6 and 7 only. ``flow/top/stages.tcl`` finds each stage's area: under
the slice's program pins (x 193.13-233.13 um), in column a's row channel
nearest to halfway between those pins and the south edge, three cell rows
clear of the slices:

.. list-table::
   :header-rows: 1

   * - Stage
     - Row channel
     - Area (um)
     - Slice pins to stage, stage to ports
   * - ``u_pstage6``
     - rows 1-2
     - y 83.65-93.85
     - 92 um, 84 um
   * - ``u_pstage7``
     - rows 2-3
     - y 175.67-185.86
     - 93 um, 176 um

First try (22:18): each stage's cells in a fence region of its area. The
scan stage's quick global placement diverged in the region of stage 7::

  2550 |   0.1298 |  3.264759e+05 |   +0.01% |  2.29e+33 |  (program_stage7)
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The region held 29 um² of cells in 408 um². The stages' cells now join no
fence, and after the placement stage's global placement
``place_program_stages`` moves each stage's 407 cells into its area in the
order of their x, and legalisation follows (22:24).

Repeater piles
--------------

At that placement (22:44, ideal clocks) slice 7's stage reached its port
through 17 buffers at about 24 ps each, and missed by 22.4 ps::

  u_pstage7/_443_   OA21x2     193.16 178.20
  wire2600          BUFx2      195.37 176.85   four buffers within 6 um
  wire22711         BUFx12f    198.72 176.58
  wire22710         BUFx6f     199.04  92.61   one crossing of slice 3 on M7
  wire20013 ...     BUFx2/x3   199.9-218.97 83.43-91.80   eleven buffers in one channel
  wire22468         BUFx12f    220.59  83.70
  output1459        BUFx12f    221.62   0.54   port buffer

Repair puts repeaters along each route, also over the slices, and
``clear_slices`` moves each to the nearer row channel, so those of one
crossing pile up at the channel's edge. ``collapse_chains`` (in
``flow/top/setup.tcl``) removes, along each run of single-load repair
buffers, every buffer within 15 um of the last one kept; the next slew repair
sizes the kept buffer for its wire. On the placement of 22:44, in a scratch
session:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst setup
     - TNS
     - Slice 7's program port
   * - placement of 22:44
     - -22.4 ps
     - -375.0 ps
     - -22.4 ps
   * - 6,655 repeaters collapsed
     - +10.9 ps
     - 0.0 ps
     -
   * - slew repair (2,197 buffers added), ``clear_slices``
     - -34.4 ps
     - -68.9 ps
     - +103.4 ps

The placement and tree stages now collapse after each move of repeaters.
The rebuilt top (22:57-23:24):

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (22:44-22:52)
     - With the collapse (23:15-23:24)
   * - placement: WNS, TNS, cells
     - -22.4 ps, -375.0 ps, 45,167
     - -44.2 ps, -246.6 ps, 40,597
   * - tree: WNS, TNS, cells
     - -122.9 ps, -37,176.3 ps, 51,742
     - -121.7 ps, -1,641.3 ps, 44,847
   * - global route: WNS, TNS, overflow
     -
     - -147.6 ps, -9,529.3 ps, 1,492 in 730 gcells

Of the 730 overflowing gcells, nearly all lie in the gcell column at
x 239.4-240.0 um, whose horizontal capacity is 0 because the slices of
column a cover it: the pin gcells of their east edges. The global route
repairs nothing above 500 gcells (``flow/top/grt.tcl``).

Timing at global route (23:24, estimated wires), the worst path of each
kind:

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack
     - Before (18:25)
   * - slice 7's program ports (stage to port)
     - +21.2 ps
     - -141.4 ps
   * - slice 6's program ports
     - +32.1 ps
     - -116.0 ps
   * - ``prog7_ready``, ``prog6_ready``
     - +49.1 ps, +177.8 ps
     - -94.9 ps (into slice 7)
   * - from slice 2's pins (``rr_last`` into ``host_rd_last``)
     - -52.9 ps
     - -68.2 ps
   * - into slice 2's pins (write bus ``bus_data`` into ``in_data``)
     - -64.7 ps
     -
   * - ``host_wr_valid`` into ``u_hsteer/host_wr_ready``
     - -147.6 ps
     -
   * - ``host_wr_data*``
     - -44.0 ps
     -

The worst path, from ``host_wr_valid``, is the clock's: its input delay
counts from the top flops' mean clock arrival (705.3 ps), and the capturing
flop's clock arrives at 538.8 ps. The top's core-clock flops arrive from
557.3 ps (1st percentile) to 742.3 ps (99th) at SS on the estimated wires of
the global route (OpenSTA on ``grt.odb``, ``arrival_max_rise`` of every top
flop's clock pin): the tree balances the gated gearbox and write-bus
branches against the free branches of ``u_hsteer`` and ``u_rrarb`` only
coarsely. The port budgets need the port registers within the port skew
limit of that mean; the tree stage does not yet hold them there.

The floorplan check
-------------------

``scripts/check_channels.tcl`` allows the stages' cells in their row channels.
On ``place.odb`` of 23:15 it first reported 22 repair buffers that carry a
stage's name (``u_pstage7/wire10222``) outside the stage's area; repeaters now
count as repeaters wherever they stand, and the check passes (14,533
repeaters, 18 reset cells and 626 stage cells outside the top logic). On a
copy of that database with one flop of ``u_pstage7`` moved to (150, 30) um it
fails::

  check_channels: MISS u_pstage7/_606_ at 150.5 30.1 um lies outside its program stage's area
  check_channels: FAIL, 1 misses

Detailed route
--------------

The first detailed route of this top (from 23:25) was lost at 80% of its first pass when the
kernel ran out of memory (23:48): a bench simulation on the same machine grew to 35.7 GB. The
route ran again from 00:09 with at most 12 passes (``flow/top/drt.tcl``), on 8 threads, and
ended at 02:14 after 2 h 3 min (peak 24.6 GB):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Violations
     - 23,237
     - 6,888
     - 5,918
     - 1,849
     - 1,456
     - 1,198
     - 1,083
     - 1,032
     - 1,000
     - 958
     - 877
     - 801

Of the 801 left (the router's report, ``drt_violations.rpt``), 491 are shorts (M6 219, M4 128,
M5 96, M3 72, M2 66, M7 42). By place:

.. list-table::
   :header-rows: 1

   * - Where
     - Violations
     - Of them with VDD or VSS
   * - within 1.2 um of the slices' pin edges on channels a-b and b-c (x 239.7, 251.7, 491.5,
       502.9 um)
     - 528
     - 89
   * - the program ports on the south edge (y under 1.5 um)
     - 111
     - 111
   * - the host and control ports on the west edge (x under 1.5 um)
     - 82
     - 81
   * - elsewhere
     - 80
     - 38

Two causes show. At the die's south and west edges every violation is a port pin's wire against
the top's supply: the M6 straps and the M2 and M4 landings reach the edge where the port pins
stand (``Metal`` M6 between ``VSS`` and ``prog7_data[56]`` at (229.2, 0.7) um). At the slices'
pin edges the wires that leave the dense M4 pin columns meet the slices' obstructions
(``Short`` M2 between ``inst:u_slice3`` and a net at x 239.7 um) and the ends of the top's M6
straps at the slice halo (``Lef58EolKeepOut`` M6 with ``VDD`` at x 239.45 um). The next
floorplan keeps the supply off the port pins' edge band and ends the M6 straps short of the pin
columns.

The final database (02:15, flow mode, SS, extracted wires) reads WNS -97.3 ps, TNS -10,790.7 ps,
hold -1.0 ps, 44,847 cells.

Notes moved from the flow scripts
---------------------------------

- ``flow/top/floorplan.tcl``: global placement inside a region of 40 x 10 um diverged (GPL-0305,
  2026-12-23 22:22), so the program stages' cells join no fence and the placement stage moves them
  into their areas after global placement.
- ``flow/top/setup.tcl`` (``collapse_chains``): in the placement of 2026-12-23 22:44, slice 7's
  program stream ran 186 um to its port through 17 buffers, 11 of them within 20 um of each other
  in one channel, at about 24 ps each.
