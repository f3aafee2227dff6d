wce_top: global route with M7 open over the slices, and the band under the notch
================================================================================

Question: once the top's global route sees M7 over the slices, where does it still overflow, and
what can the floorplan change before detailed routing?

Runs
----

All of 2026-12-23, on this machine, 6 threads unless named, in build folders of their own. Both
trials start from the flow of commit ``ab5ff69`` with the slice views of commit ``2f69353`` (the
slice's sign-off record of 2026-12-22 17:07).

- Trial A, the top's floorplan of ``2f69353`` (band under the notch 5.96 um): the clock-tree
  database of 2026-12-22 22:29, then ``flow/top/grt.tcl`` as of commit ``9e5629b`` (slice master
  shown to the router as CORE for its first route, adjustment 0.10, 5 extra iterations, no repair)
  at 01:01-01:05, then ``flow/top/drt.tcl`` with the router's stock 64 passes from 01:07, stopped
  at 01:47.
- Trial B, the floorplan of commit ``9e5629b`` (rows packed down from the top row, band under the notch
  10.90 um): top floorplan to grt at 01:48-02:13, then ``flow/top/drt.tcl`` with one pass
  (commit ``01f021a``) from 02:30.

What the tool said
------------------

Trial A, first route with the slice master as CORE (03:18)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1692988        421119           24.87%             5 /  0 / 5061
  M3             2195390        409732           18.66%             0 /  6 / 6417
  M4             1600081        282859           17.68%             8 /  0 / 6753
  M5             1555928        155774           10.01%             0 /  6 / 3216
  M6             1130497        115632           10.23%            12 /  0 / 35187
  M7             4941349        243811            4.93%             1 /  8 / 4742
  Total         13116233       1628927           12.42%            26 / 20 / 61376

Against the last route with the slices as BLOCK (84,114 at adjustment 0, 215,333 at 0.25, in
``runs/wce_top_north_pins_trial.rst``), M7 now carries 243,811 of demand, five times as much, and
the total falls to 61,376 at adjustment 0.10.

Trial B, the same route on the new floorplan::

  Total         13108030       1618806           12.35%            25 / 22 / 44188

Where it overflows
------------------

``flow/top/congestion_map.py`` draws each report's overflowing gcells over the floorplan
(horizontal red, vertical blue):

- Trial A: ``doc/images/wce_top_grt_congestion_notch6.png``
- Trial B: ``doc/images/wce_top_grt_congestion_notch11.png``

Trial A has two hot spots. The first lies under the notch's south-west corner and over the east
half of slice 4, where the nets of column c and the fill nets of columns b and c turn west to the
top logic: the band under the notch was 5.96 um, and the router laid some 190 nets a column
across slice 4 on layers that the slice blocks. The second is channel a-b, in rows 1 and 2: the
pin groups of slices 0, 1, 3 and 4 all end in this channel of 11.52 um, and the nets of slices 0
and 1 climb it past those of slices 3 and 4, some 800 nets against about 730 tracks on M3, M5
and M7.

The first hot spot was the floorplan's to fix. Each row of slices now sits lower than the row
above by a slot's spare less the channel (0.88 um), the top row at the bottom of its slot, so every
channel between rows stays 11.77-11.82 um and the band under the notch grows from 5.96 to 10.90 um.
The south band shrinks from 7.58 to 2.64 um (nine rows for the program ports' buffers) and the north
band grows to 12.68 um. Trial B shows the corner nearly clear and the total 28% lower. Channel
a-b is unchanged: its nets must become fewer (Design review S6).

Repair on the routed wires
--------------------------

The first form of ``flow/top/grt.tcl`` repaired slew and timing inside ``global_route
-start_incremental``. With the bands overflowing, every repeater made the router rip up the
congested nets near it (``FastRouteCore::getCongestionNets`` under ``repair_design``, read from
the running process), and after 20 minutes the first pass of ``repair_design`` had not reported
one net. The stage now leaves repair to the clock-tree stage, which repairs on estimated wires.

Detailed routing
----------------

Trial A's first pass of the detailed router::

      Completing 60% with 287152 violations.
      elapsed time = 00:20:31, memory = 18259.28 (MB).
      Completing 80% with 706578 violations.
      elapsed time = 00:24:59, memory = 21148.02 (MB).

It was stopped there. With the guides crossing slices on layers that the slices block, the
router's later passes have no tracks to move the shorts to, so ``flow/top/drt.tcl`` runs one pass
in this first full pass and reports the violations it leaves.

Open
----

- Channel a-b carries more nets than its tracks; the route does not converge and the detailed
  route leaves shorts. The fix is Design review S6.

Reset registers beside the slices
---------------------------------

The slice's reset keeps the register budget (``runs/wce_slice_port_budgets.rst``), so
``flow/top/place.tcl`` moves each slice's reset register and the inverter behind it (the scan flops
have only QN) beside the slice's reset pin after global placement. ``make top-check`` now requires
every cell between a slice's reset pin and its register to lie within 10 um of the pin: it passes
on the top placed on 2026-12-23 03:29 (17 reset cells outside the top logic), and fails on trial
A's placed database, where the registers stand in the fence and repair has strung four repeaters
on each reset net ("wire8391 lies 132.4 um from its slice's reset pin, over 10.0 um").

Notes moved from the flow scripts
---------------------------------

``flow/top/floorplan.tcl`` gave the band under the notch's south edge as 10.9 um with the row
offsets, against 6.0 um with the spare split between the south and north edges.
