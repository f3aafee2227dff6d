wce_top: clock tree with the slices on a tree of their own
==========================================================

Runs: ``make top-cts`` at 14:10 UTC on the placed slice abstract of 12:45 UTC (stopped in setup
repair), then four trial runs of the top's tree script between 14:37 and 15:02 UTC on the placed
database of 14:34 UTC. The trials read a scratch copy of the placed slice views (14:17 UTC) in which
only the clock pin's capacitance was set to 1.5 fF, since the placed views give that pin the whole
untreed clock net of the slice (687 fF at SS). Their slice arcs still assume that net, so the trial
slacks on slice paths are not figures of the design: the trials judge the tree's structure alone.

What the tool said
------------------

On the placed views, the builder balanced the register tree against slice pins loaded with 687 fF::

  [INFO CTS-0037] Total number of delay buffers: 1481
  Clock core_clk
   5450.5 source latency gen_gbx[2].u_gbx/in_data[30]$_DFFE_PP_/CLK ^
   -577.3 target latency u_slice2/clk ^

Trial with the builder's default for macros (the slices' insertion delay of 253 ps balanced
against the top's flops)::

  0* | ... | -524.937 | ... | u_slice2/rr_ready
  [INFO RSZ-0032] Inserted 11584 hold buffers.      (hold still -139.2 ps)

Trial with ``-no_insertion_delay`` and the slices on the clock gates' tree::

  slice pins 231 to 436 ps, top flops 193 (min), 356 (median), 403 (max)
  cts       12-22 14:41  WNS  -359.2 ps  TNS  -59420.6 ps  hold   12.2 ps

A second ``clock_tree_synthesis -clk_nets slice_clk`` in the same session stops::

  [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

Diagnosis
---------

A slice's Liberty arcs already hold its insertion delay: a path into a slice ends 253 ps after the
pin (SS, placed views), a path out of it starts 253 ps after the pin. Placement closed the paths
both ways near zero slack with the slices' pins clocked like the top's flops. Balancing the slices'
own flops with the top's flops puts every slice pin 253 ps early, and that comes off every path into
a slice. With the slices on the clock gates' tree instead, that tree spans the die to reach them, so
the gates and their 5,000 flops come out up to 200 ps after the 680 ungated flops, and slices 2 and
5 arrive 80 ps after the median flop.

Fix
---

- The tree builder serves the top logic alone: the slices' clock pins are off the net while it runs.
- The slices get a tree of their own from the pin: a BUFx12f root beside the clk pin, clock net
  repair for the long wires, and BUFx4 delay buffers at the nearer slices' pins to meet the latest.
- A chain of BUFx4 beside the pin then delays the earlier side until the mean arrival at the top's
  flops meets that at the slices' pins.

Before and after
----------------

====================================  ===================  ===================
figure (trial, SS)                    14:41 (one tree)     15:02 (slice tree)
====================================  ===================  ===================
mean arrival at the slice pins        303 ps               358 ps
arrival at the top's flops            median 356 ps        mean 335 ps
arrival at the slice pins             231-436 ps           not yet read
setup WNS after repair                -359.2 ps            -275.0 ps
hold buffers                          3,300                2,175
====================================  ===================  ===================

In the 15:02 trial the worst paths start in slice 2, whose placed-view arcs grow from 253 to 510 ps
once its clock pin sees a real slew. The tree is judged again on the final slice views.

On the final slice views
------------------------

Run: ``make top-cts`` from 16:44 UTC on the final slice abstract of 16:42 UTC (floorplan to cts;
place at 17:07, cts at 17:10 in ``build/wce_top/runs.txt``)::

  cts: slices 31.0 ps after the top's flops, 2 delay buffers on the top side
  cts: mean clock arrival 371.1 ps at the slices, 405.4 ps at the top's flops
  [INFO RSZ-0032] Inserted 8905 hold buffers.
  cts       12-22 17:10  WNS  -582.1 ps  TNS -323403.9 ps  hold   14.9 ps  ...  cells  57751

The final views carry the slice's built tree: its clock pin loads 5.0 fF and its insertion delay
is 436 ps at SS (``max_clock_tree_path``). The worst paths now leave slices 2 and 5: the arc from
u_slice5/clk to scan_out[3] reads 937.1 ps at a clock slew of 24.5 ps, where placement, with an
ideal clock, read 502.6 ps for the same arc of slice 2. With the slices' pins clocked like the top's
flops, every path out of a slice carries the slice's whole insertion delay, so the choice made on
the placed views does not hold on the final ones. The next run balances with the slices' insertion
delay (the builder's default, as the plan asks), which puts each slice pin about 400 ps ahead of
the top's flops, and needs the setup arcs into the slices read again at that skew. Not run yet.

Balanced with the slices' insertion delay
-----------------------------------------

Runs: ``make top-cts`` at 22:20 and 22:25 UTC on 2026-12-22, on the final slice abstract of 22:16
UTC (the slice rebuilt from commit ``2f69353``'s flow, with the same results to the last figure:
final WNS -5.7 ps, hold +0.8 ps, 0 router violations). The top's floorplan and placement of 17:07
stand, since the slice's views came out identical. The tree script now reads the slice's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs at SS (214.5 and 436.2 ps) and balances the
mean arrival at the top's flops with the slices' pins plus the middle of that range, 325.3 ps, the
mean of the slice's registers as its own port budgets take it.

First run, with the chain's length counted from an assumed 18 ps a buffer::

  cts: slice insertion 325.3 ps; slices' flops 356.4 ps after the top's, 20 delay buffers on the top side
  cts: mean clock arrival 372.7 ps at the slices' pins (698.0 ps at their flops), 904.7 ps at the top's flops
  cts       12-22 22:23  WNS  -302.2 ps  TNS  -19010.2 ps  hold    5.0 ps

Each BUFx4 of the chain came to some 28 ps, so the top's flops ended 207 ps late. The script now
grows the chain one buffer at a time, measuring each step on the estimated wires::

  cts: 13 delay buffers on the top side, last step 27.1 ps, gap left -7.5 ps
  cts: mean clock arrival 371.9 ps at the slices' pins (697.2 ps at their flops), 709.4 ps at the top's flops
  [INFO RSZ-0032] Inserted 2672 hold buffers.
  cts       12-22 22:29  WNS  -278.2 ps  TNS  -45434.1 ps  hold   14.9 ps

====================================  ====================  ====================
figure (SS, estimated wires)          17:10 (pins balanced)  22:29 (flops balanced)
====================================  ====================  ====================
setup WNS                             -582.1 ps              -278.2 ps
setup TNS                             -323,403.9 ps          -45,434.1 ps
hold buffers                          8,905                  2,672
hold WNS after repair                 +14.9 ps               +14.9 ps
====================================  ====================  ====================

What is left
~~~~~~~~~~~~

The worst paths now leave slices 2 and 5, the two farthest from the top logic, and end in the read
return arbiter or at ``scan_out``::

  375.5  375.5   clock network delay (propagated)
  872.0 1247.5 v u_slice2/rr_data[7] (wce_slice)
  ...    24 repeaters over the wire to the top logic, 1,247.5 to 1,839.1 ps
  1971.8         data arrival time
  1699.6         data required time
  -272.3         slack (VIOLATED)

The slice's arc from its clock pin to ``rr_data[7]`` takes 872 ps: its own insertion, its register
and the way from that register to the pin. The slice's output budget allows that, since it
reserves only the top flop's setup time and 5% of the period for skew, 130 ps (*Specification*,
section Slice ports): the specification holds every port register at its pin group, but nothing in
the slice's constraints keeps it there. The top's wire from slice 2 to the top logic then takes
592 ps through 24 repeaters; the specification's estimate for that route was some 280 um. Design
review S7 records the fault and its fix: the slice's port budgets reserve the top's longest wire,
so that the slice's port registers come to their pins. Not run yet.

Notes moved from the flow scripts
---------------------------------

These comments of ``flow/top/cts.tcl`` named no date.

- ``equalize_slices``: chasing whichever slice pin led after a round let every pin overshoot in
  turn (9 to 13 buffers on each). Counting the buffers from an assumed 18 ps step left the pins
  99 ps apart at SS, since a BUFx4 there is some 27 ps.
- The chain at the clock port: counting its buffers from an assumed 18 ps step overshot by 207 ps,
  because each BUFx4 of the chain came to some 28 ps at SS (the run of 22:23 above).
- With the roots of both trees alone on the clock port's driver, the slew at their inputs came to
  49 ps against the 45 ps limit. One small buffer now stands between them.
- On the top's tree a slice's reset register came 284.4 ps after the mean arrival at SS, against
  sign-off's port skew limit of 58.8 ps. It now hangs on the slice's own clock net.
- On one tree with the clock gates, the gates and their flops came out some 200 ps later than the
  ungated flops.
- A comment above the slice tree still described the 17:10 choice, with the slices' pins balanced
  with the top's flops, and said that the builder's default would put each slice pin about 250 ps
  early. Since the change under "Balanced with the slices' insertion delay", the script balances
  the slices' own flops with the top's flops, so that comment was removed.
