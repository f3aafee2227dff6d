wce_top: slice interface pins on the north edge, trial global route
===================================================================

Question: Design review S6 asks that no column channel end two pin groups. Does moving each
slice's top-interface and fill pins from the east edge to the east half of the north edge, so that
every slice ends its top nets in the band above it, let the top's global route converge?

Runs
----

All of 2026-12-22, on this machine, from commit ``5d563aa`` with the changes below, in build
folders of their own (the trial's patch is ``runs/wce_top_north_pins_trial.patch``).

- Slice floorplan to place with the new pin regions, 6 threads: place 19:06, WNS +19.7 ps, 28,891
  cells; ``check_floorplan`` PASS with the new pin-side rule. Placed abstract 19:06.
- Slice clock tree 19:08 (WNS +6.6 ps) and global route from 19:09, stopped (see Slice below).
- Top floorplan, power grid, scan and place on the placed slice views, 6 threads: floorplan 19:15,
  place 19:24, WNS -0.6 ps, 47,485 cells; ``scripts/check_channels.tcl`` PASS on the scan
  database (channels 11.33-11.82 um).
- Top trial global route: the first route of ``flow/top/grt.tcl`` (M2-M7, adjustment 0.25) with 30
  extra iterations and no clock tree, on the trial ``place.odb``, 19:26-20:49; the same without
  the adjustment and with 10 extra iterations, 21:00-21:03, again at 21:20-21:24 to write its
  route guides, at 21:25-21:29 with the grid's M6-M7 landings over the slices removed, and twice more, without
  the slice's obstructions, for the router's resource table.

Floorplan of the trial
----------------------

- Slice: program pins on the south edge as before; clock, reset, scan and test mode at the east
  end; fill, configuration, status, write, read-request and read-return pins on M5 over x 120-239 um
  of the north edge, fill at the west end of that span.
- Top: orientations as planned (column a R0, columns b and c MY), so every group faces north.
  Rows 1 and 2 pack down from the notch, with a 10.5 um band under the notch; the south band is
  3.06 um, the row channels 11.58-11.80 um, the north band 12.48 um. The west-edge port groups
  stand inside the four bands that lead east to the top logic. Column b's fill ports start at the
  notch's corner; column c's stand over their pins.

What the tool said
------------------

Top trial global route::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1427186        632508           44.32%             8 /  0 / 57617
  M3             1844407        694388           37.65%             0 /  7 / 132467
  M4             1393713        388696           27.89%            10 /  0 / 11597
  M5             1354183        259115           19.13%             0 /  7 / 8675
  M6              854628        117615           13.76%             6 /  0 / 3923
  M7              955052         29810            3.12%             0 /  4 / 1054
  Total          7829169       2122132           27.11%            24 / 18 / 215333
  [INFO GRT-0303] Global routing runtime = 01:22:52

The congestion report lists its first 20,000 overflowing gcells. Of these, 18,975 have a capacity
of 0: 4,766 lie inside the notch, 4,172 over slice 4, and 9,899 over the four slices of column a.

Slice global route with the new pins::

  grt: 719 overflowing gcells after the first route      (30 extra iterations)
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_asm\/_2654_

The 719 gcells lie over log banks 5 to 7 (x 140-180 um, y 50-80 um), where the new pins' nets
cross the SRAM row on M5 and M6. With 100 extra iterations one gcell kept an overflow of 1; the
router then restarted once for each clock trunk net whose spacing rule it dropped, and after
40 minutes the run was stopped.

Diagnosis
---------

- The top's route does not converge: nets that find no room in the bands between the slices cross
  blocked gcells, the notch and the slices, where the top has no horizontal layer. M7, the one
  layer over the slices, carries 3% of its capacity.
- The bands are too few for the nets. Every net between a column-a slice and the top logic, every
  west-edge port and every column-a fill net crosses x = 240 um, the east edge of column a, in a
  band: 4 x 274 slice nets of their own, the 26 shared configuration nets, 4 x 76 fill nets and
  441 west-edge ports, about 1,870 nets. The five bands there measure 50.7 um in all. M2, M4 and
  M6 give 27.8, 20.8 and 15.6 tracks per um (pitches 0.036, 0.048 and 0.064 um in the kit's
  technology LEF), 64 tracks per um before the cell rails, the M6 straps, the repeaters' pins and
  the router's 25% reserve.
- A second trial route without the reserve (adjustment 0, 10 extra iterations, 21:00-21:03) left a
  total overflow of 84,114, of which 68,039 on M3; 13,155 of its 14,882 overflowing gcells have no
  capacity. Of the horizontal ones, most lie over and between the slices of column a (a-row 1
  1,213, a-row 2 897, a-channel 1-2 646, a-row 0 641 gcells): the bands at column a stay short
  even with every track. The vertical ones lie over the row-2 slices (slice 4 3,595, slice 3
  3,170, slice 5 1,909 gcells), each with one net on a layer that the slice blocks, while M7, the
  layer the top has there, carries 2% of its capacity. The route guide of one of them, written by a
  third trial route with the same settings (21:20-21:24), runs on M3 from y 94.05 to 176.70 um at
  x 359.1 um, across the whole of slice 4::

    net31004
    359100 176130 359670 176700 M2
    359100 94050 359670 176700 M3
    359100 94050 359670 94620 M2

  A fourth trial route (21:25-21:29) removed the grid's 2,700 M6-M7 landings over the slices first
  and ended with the same figures to the last digit (total 84,114, M3 68,039): the landings do not
  hold these nets off M7. The router's layer assignment is the next suspect. Its maintainers
  describe it (OpenROAD pull request 6232, "grt: MakeWireParasitics consider segments out of range
  when the design is congested") as assigning a segment to a layer without capacity when every
  layer at that edge is congested. That is not the case here: of the third trial's guides that
  cross y = 135 um over slice 4 (x 251-371 um, 210 gcell columns), 10 lie on M7 and 176 on M3 or
  M5. M7 is free there and the router leaves it unused.
- The router's resource table explains that. At adjustment 0 it gives M7 1,415,781 tracks, some
  19% of what the die's 0.57 um gcells hold on M7 (0.57 / 0.064 tracks on about 1,303 x 651
  vertical edges); M3 shows 18.5% and M2 16%. The share of the die outside the slices and the
  notch is 19.2% (53,057 of 276,054 um2). A fifth and a sixth trial (22:52-22:54, 23:06-23:08)
  removed the slice's M6 obstruction, then all its obstructions on M1-M6, from the trial
  database before the route: the table did not change by one track. The router therefore counts
  every layer, M7 included, as blocked over the slices, and not from the abstract's obstructions;
  the only obstructions in the top's database are the notch's. Two more trials (23:12-23:17)
  found the cause: with the slice instances taken out, M7 comes to 5,569,073 tracks; with the
  slice master's class changed from BLOCK to CORE in the trial database, M7 comes to the same
  5,569,073 while M2-M6 stay blocked by the obstructions (M3 2,490,673). The global router of
  the installed OpenROAD (26Q2) blocks every routing layer over an instance of a CLASS BLOCK
  master, whatever its obstructions say. Until the top's route sees M7 over the slices, no
  floorplan or pin side can route the top.
- East of the top logic the same holds for the band under the notch and row 1's channel: slices
  2 and 5 (2 x 274 nets) pass x = 371 um westward while the 152 fill nets of column b pass it
  eastward.
- Under the requirements (channels of at most 12 um, the top on M7 alone over the slices, M8 and M9
  for power, host ports on the west edge) no pin side relieves this: the nets must be fewer.
- The north pins also congest the slice, whose nets cross the SRAM row.

Decision
--------

The slice keeps its pins at the east end and the top its floorplan, as built at commit
``2f69353``; the trial's changes stay in the patch named above. The next step is to let the top's
global route see M7 over the slices, since the plan's top routes depend on that layer there; the
trials below show the slice master as CORE to the router for that. Design review S6 also names a fix for the bands: the write data and read request
reach the slices on buses shared by all eight, with a valid and a ready for each slice, as the
configuration nets already are. A shared net runs on M7 over a column of slices and crosses a
band once instead of once per slice: about 110 of each slice's 274 nets. That is an RTL change at
the top and in the slice's port list, and it cites this record.

Routing with M7 open over the slices
------------------------------------

Two trials (23:19-00:05) ran the first route of ``flow/top/grt.tcl`` (adjustment 0.25, 30 extra
iterations, no clock tree) with the slice master shown to the router as CORE: one on the top's
own ``place.odb`` of 17:07 (east-end pins, final slice views), one on this trial's ``place.odb``
(north-edge pins). Both still needed extra iterations, and each iteration grew from about 1.4 to
about 10 minutes; both were stopped after 20 of the 30 at 00:05. The router prints no overflow
before its end, so neither gave a figure. Whether the top routes with M7 open over the slices is
therefore not known; a run with fewer iterations, read at its end, comes next.
