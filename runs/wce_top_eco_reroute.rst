Top ECO stage with a whole reroute (run D, ECO of 2026-12-25 12:55)
====================================================================

The ECO stage on run D's detailed route (``b-run``, detailed route of 05:56-06:50), run by
``make top-gds`` at commit 99af901 on cores 6-14 at 12 threads, with the slice's clean-clone build
on cores 0-5 beside it (40 GB of 47 in use at the peak).

Why the stage changed
---------------------

The stage of commit e31df68 destroyed the wires of the nets that its edits touched (568) and ran
``detailed_route`` on the routed top. Its first pass went over the whole top (15 minutes, 3,387
violations), and each DRT-1231 stop (a pin without access point on an untouched flop of
``u_hsteer/link_unit``) started it again from that first pass; it stood at 2,138 violations after
eight passes and was stopped (``runs/wce_top_short_insertion.rst``). The stage of commit 571294c
instead:

- makes no edit when the detailed route has no slew or hold miss, and keeps the routed database;
- after its edits (flavour swaps, stronger drivers, hold buffers, legalisation of the new and
  resized cells only), updates the global route incrementally, destroys every signal and clock
  wire and routes the whole top again from the guides, as stage drt does.

Run
---

==================================== ======== ========= ========= ===========
Step                                 Setup    Hold      Slew pins Note
==================================== ======== ========= ========= ===========
before (detailed route's SPEF)       -62.6 ps +1.5 ps   505
5 flavour swaps                      -62.6 ps +1.5 ps   499
282 of 340 drivers resized           -62.6 ps +1.5 ps   93        estimates
2 hold buffers                       -62.6 ps +11.2 ps  93
after the reroute, new extraction    -64.2 ps +9.0 ps   194       33 violations
==================================== ======== ========= ========= ===========

The reroute of 49,238 nets took 12:56-14:13 on nine cores (first pass 19.5 minutes, 18,405
violations; the detailed route of 05:56 had 18,237). It was cut at its 12th pass with 33
violations, all in one spot at x 248.7-252.2 um, y 160.4-175.5 um, where top wires meet the edge of
column b's slices (9 shorts, 12 metal spacing, 12 end-of-line on M2-M6). The last six passes had
taken the count from 135 to 33 at one to two minutes each, so the pass limit, not a dead end,
stopped it. Fill, final and GDS followed at 14:14-14:16 (final: -64.2 ps, TNS -4,171.1 ps).

A continuation pass on the ECO's database (scratch session 14:25-14:50, ``detailed_route`` on the
routed top, cores 3-14) did not help: its first pass went over the whole top again and rose to 620
violations, and its second pass left 620. Stopped.

Change (this record's commit): the ECO stage's reroute may run 30 passes; the router stops at the
first clean one.

Figures left open
-----------------

Run D with this ECO reads 194 slew pins at SS on its own extraction (505 without the ECO), setup
-64.2 ps and hold +9.0 ps, but 33 router violations, so the signed-off state stays run D's
database without the ECO (sign-off of 2026-12-25 09:57-10:35). The release build runs the stage
with the new pass limit.

Spans over a slice (trial T, commit 783b3f8)
--------------------------------------------

The ECO's 194 misses, read on its database (scratch session, cores 0-2), are the nets that run
across a slice, from a repair buffer on one side to a port buffer or repeater on the other::

    output1233/A  drv wire35685 (BUFx3_ASAP7_75t_L) at (210.5, 89.1)  load at (211.0, 0.8)   133.2 ps
    output1220/A  drv wire35612 (BUFx3_ASAP7_75t_L) at (208.5, 88.6)  load at (209.3, 0.5)   132.4 ps
    wire35781/A   drv wire35782 (BUFx3_ASAP7_75t_L) at (484.2, 93.4)  load at (483.5, 176.3) 135.5 ps
    wire35996/A   drv wire35997 (BUFx3_ASAP7_75t_L) at (253.2, 92.3)  load at (254.3, 178.2) 130.5 ps

The program stages stand in the channel north of the lowest slice row, and their outputs cross
that row to the port buffers on the south edge; the other spans cross a slice row between two
channels. No repeater can stand on the 85 um over the slice, and the ECO's sizing keeps a stronger
twin only where it meets the target, so these BUFx3 stayed. The new ``flow/top/spans.tcl`` gives
every buffer whose single load lies across a slice's full height or width BUFx16f, at the global
route's sizing step and in the ECO stage.

Trial T: the grt stage on a copy of run D's ``cts.odb`` (scratch folder ``b-f``, cores 0-2, 12
threads, 15:03-15:11): 813 slew misses on the global routes, 961 span drivers upsized, 2 misses
left after sizing (17 on run D); -46.7 ps, TNS -249.4 ps, hold +14.6 ps, 49,400 cells (run D:
-46.7 ps, -261.6 ps, +14.6 ps, 49,400). Kept; the effect on the extracted routes is read on the
release build.

The ECO stage of commit 783b3f8 run on run D's detailed route up to its reroute (scratch copy of
the script that stops there, cores 0-2, 15:29-15:36): 282 drivers resized as before, 954 span
drivers upsized, 40 slew misses left on the detailed route's SPEF and the new cells' estimates (93
without the span rule), setup -57.6 ps (-62.6 ps), hold +11.2 ps after 2 hold buffers, 1,025 new
or resized cells to place.

ECO stage in the release build, 2026-12-25 17:08-18:40
-------------------------------------------------------

The release clone's ECO stage (commit 783b3f8) on its detailed route (1 violation, M6 spacing
between a top wire and ``u_slice4`` at x 251.9, y 171.1): before, setup -49.3 ps, hold +2.3 ps,
150 slew misses on the detailed route's extraction; 5 flavour swaps, 68 drivers resized and every
one of the 960 span drivers taken from BUFx16f to BUFx24 by the span rule (45 slew misses
estimated, setup -56.2 ps), 1 hold buffer, 1,029 cells placed, every wire routed again. The
violations per pass:

    18481 5273 4251 413 211 166 163 155 148 140 79 77 77 36 36 36 32 33 30 30 30 30 30 30 30 30

All 30 lay at x 251.4-252.1, y 140-177 (shorts and spacing on M2, M3 and M6 at ``u_slice4``'s
west edge), where the whole reroute on run D had stalled at 33. The run was stopped at 18:40, in
its 26th pass. The span rule at the ECO took every span driver up a size again, since all were
BUFx16f from the global route; that is a fault of the rule at the ECO, but the reroute on run D,
without the rule, stalled at the same spot, so the edits' reroute, not the span sizes alone, is the
cause that stands.

Change (this commit): slew misses alone make no edits at the ECO. Without a hold miss the ECO keeps
the detailed route and routes the nets of its violations again; stage swap then takes the slew
drivers that SLVT brings under the limit. On the clone's detailed route, stage swap alone (trial
at 18:35, 3 threads, on the detailed route's extraction) read setup +10.4 ps, hold +2.3 ps, and 78
slew misses from 150 (``runs/wce_top_slvt_swap.rst``).

The nets of the detailed route's violations routed again, 2026-12-25 18:41-19:13
--------------------------------------------------------------------------------

Commit da01929 kept the clone's detailed route and routed again only the net of its one violation
(``net18376``, M6 spacing to ``u_slice4`` at x 251.9, y 171.1), after destroying its wire. The
router's first pass on the routed database read 597 violations, then 594 after its second
(15 minutes for the first pass at 12 threads); as with the continuation pass on run D's ECO (620),
a new detailed route on a routed top does not start from the route's own clean state. Stopped at
19:13. The ECO stage now keeps the detailed route as it is when no hold miss calls for edits; the
one violation stays open.
