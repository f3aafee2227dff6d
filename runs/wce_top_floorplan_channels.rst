wce_top: column channels on the 80.2 um slice
=============================================

Run: ``make top-floorplan`` on the placed slice abstract of 2026-12-22 12:45 UTC, at 12:47 UTC and
again at 12:54 UTC with the fix below.

What the tool said
------------------

::

  floorplan: H 367.200 um, W 734.400 um, row channel 11.600 um, column channel 4.800 um
  Error: floorplan.tcl, 58 floorplan: a channel of 4.80000000000004 um lies outside 6.0..11.8 um

Diagnosis
---------

The slice abstract is 240 x 80.2 um, not the 240 x 82.5 um of the first cut. Four rows then set
H = 367.2 um (row channel 11.6 um), and W = 2H leaves 734.4 - 3 x 240 = 14.4 um across the three
columns. Centring each slice in its slot gave that width to four gaps: two column channels of
4.8 um and half channels of 2.4 um on the west and east edges. No port sits beside columns a and
c on those edges, so the half channels there served nothing.

Fix
---

Column a starts at the west edge, column c ends at the east edge, and column b lies midway, so the
two column channels share the whole 14.4 um. Rows keep their half channels, which hold the port
buffers on the south edge and under the notch.

Before and after
----------------

=============================  ===========  ===========
figure                         12:47        12:54
=============================  ===========  ===========
column channel (plan)          4.8 um       7.2 um
column channels (placed)       not placed   7.128, 7.008 um
row channels (placed)          not placed   11.576-11.624 um
west and east edge gaps        2.4 um       0.0, 0.264 um
=============================  ===========  ===========

``make top-check`` measured the placed channels. It was also run once on a copy of a placed database
with slice 4 moved 3 um north, and failed as it should::

  check_channels: MISS channel slice 1 to 4 is 14.624 um, over 12.0 um
  check_channels: FAIL, 1 misses

Second change: the column channels set H
----------------------------------------

Run: a trial global route at 15:13 UTC of the trial tree database (``runs/wce_top_cts_tree.rst``)
on the 7.1 um column channels, five congestion iterations::

  [INFO GRT-0096] Final congestion report:
  M2             1326344        496777           37.45%            11 /  1 / 81098
  M3             1732723        581259           33.55%             1 / 16 / 222083
  Total          7330606       1728925           23.59%            27 / 33 / 384693

Binned by place, the overflow lies in the a-b column channel (x 200 to 280 um), which holds the pin
groups of slices 0, 1, 3 and 4: about 750 pins a row on their M4 edge pins, against some 450
vertical tracks on M3, M5 and M7 across 7.1 um. No horizontal track crosses a slice, so every such
net reaches its pin down that channel.

The column channels now set H: W = 3 x 240 + 2 x 11.8 um gives H = 371.52 um on the row grid. The
slot of a row (92.88 um) then leaves 12.68 um beside an 80.2 um slice, so each row sits 0.88 um
lower in its slot than the row above: every row channel stays at 11.8 um, and the south and top
edges keep 7.6 to 7.7 um of rows for the port buffers.

=============================  ===============  ===============
figure                         12:54            15:27
=============================  ===============  ===============
die                            734.4 x 367.2    743.04 x 371.52
column channels (placed)       7.008, 7.128 um  11.328, 11.448 um
row channels (placed)          11.576-11.624    11.768-11.816 um
place WNS / TNS (SS)           -0.8 / -2.7 ps   -0.2 / -0.2 ps
place cells                    48,036           48,117
=============================  ===============  ===============

Place figures are from the 14:34 and 15:38 UTC runs on the placed abstract of 14:17 UTC.

Notes moved from the flow scripts
---------------------------------

``scripts/check_floorplan.tcl`` noted that the first cut's 240 x 82.5 um outline gave 51.5% at the
floorplan, and that 80.2 um gives the required 53%.
