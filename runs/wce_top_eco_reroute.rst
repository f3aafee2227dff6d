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
