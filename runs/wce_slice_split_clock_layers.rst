wce_slice: changed clock nets routed again in stages split and eco (2026-12-28)
================================================================================

Runs: the slice built again on a new machine from commit 7bd27c4 with the change below, synthesis
09:37 to stage bands 11:20 on cores 3-14 at 12 threads, then stage split 11:37-14:23 on cores 0-2
at 12 threads, stage eco 14:40-14:52 and stages fill and final 14:53-14:56 on cores 3-14 at 12
threads. The top's stages from its floorplan to its final database ran beside it
(11:37-14:33, cores 3-14, top flow files as at commit ced8c91, on the slice's views of stage
bands). Stages split to final ran with the slice's flow files as at commit 25ac740; commit 319fd9f
changed only a comment in ``flow/slice/eco_route.tcl``, which stages split and eco hash, so a
build at a later commit does those stages again. The clock layer figures are those of ``scripts/checks/clock_layers.tcl`` on each
database (the check of ``make check-clock-layers-slice``, run with ``CHECK_ODB`` set to the
database).

What was open
-------------

Stage drt routes the slice, then routes again, at most twice, every clock net whose wire left its
layers (trunk M5-M6, leaf M2-M4). Stages split and eco routed their changed nets with
``route_eco`` only (incremental global route, clock guides onto their layers, detailed route), so
a changed clock net kept whatever layers the router's repair passes gave it, and the slice's clock
layer miss grew from 319 nets on the bands database to 321 after split and 322 on the final
database of 2026-12-27.

Change
------

``route_clock_layers`` (``flow/slice/eco_route.tcl``), called after ``route_eco`` in
``flow/slice/split.tcl`` and ``flow/slice/eco.tcl``: the changed nets of the stage that are clock
nets off their layers (the same rule as ``off_layer_clock_nets`` of stage drt, which counts as the
check does) lose their wires and route again, at most twice. Nets that the stage did not change
keep stage drt's wires.

Measured
--------

Bands is the same database as in the build of 2026-12-27 (35,906 cells, ``drt: 319 clock nets off
their layers``, run record line ``drc 9``).

============================  ====  ==================  ==================  ===============
database                      nets  trunk off M5-M6     leaf off M2-M4      router markers
============================  ====  ==================  ==================  ===============
bands (11:20)                 319   494.4 um            340.1 um            9
split of 2026-12-27 (before)  321   494.9 um            344.8 um            3
split with the change (14:23) 320   493.7 um            340.1 um            9
============================  ====  ==================  ==================  ===============

Trunk wire by layer on the new split: 77.7 um on M2, 102.7 on M3, 313.3 on M4; leaf 6.2 on M5,
333.9 on M6 (bands: 77.7, 102.3, 314.4; 6.2, 333.9). The rounds of the split's log::

  split: round 0, 5 changed clock nets off their layers
  split: round 1, 4 changed clock nets off their layers
  split: round 2, 4 changed clock nets off their layers
  split: 4 clock buffers added, 9 violations left

Changed clock nets still off their layers after round 2, with their pieces off the layers (the
bands pieces of the same net in brackets):

=============================  =====  ======================  ====================
net                            kind   split                   bands
=============================  =====  ======================  ====================
clknet_0_u_logst/_2645_        trunk  M3 0.94 um              M3 0.56, M3 0.54 um
clknet_leaf_23_clk             trunk  M4 0.86, M4 1.40 um     M4 1.66, M4 0.86 um
clocksplit_2_net20827 (new)    trunk  M3 0.54 um              (net not present)
freesplit_15_net16692          leaf   M5 0.10 um              (on its layers)
=============================  =====  ======================  ====================

``clknet_2_0__leaf_clk`` lost its 0.84 um piece on M4 and is on its layers. The two nets that
are off their layers because of the split:

- ``clocksplit_2_net20827``: the 0.54 um on M3 at x = 201.18 um, y = 69.17-69.71 um joins the
  input pins of ``clkbuf_3_7_0_u_logst/_2645_`` and ``clkbuf_3_6_0_u_logst/_2645_``, two
  ``BUFx12f`` one row apart whose pins stand 0.34 um apart; the router lands on the lower edge of
  both pins. The same join was the 0.54 um piece of ``clknet_0_u_logst/_2645_`` on bands and moved
  to the copy's net with the four far loads; the old net keeps its other piece (now 0.94 um), so
  the net count rises by one.
- ``freesplit_15_net16692``: a jog of 0.10 um on M5 at (232.43, 12.59-12.68) um between two M4
  tracks, which no reroute of the net alone removed.

Stage eco with the change
-------------------------

Stage eco ran on the new split (14:40-14:52, cores 3-14 at 12 threads). Its log::

  eco: 21 nets to route again
  eco: round 0, 1 changed clock nets off their layers
  eco: round 1, 0 changed clock nets off their layers
  eco: 0 violations left

Run record line: setup +2.6 ps, hold +9.0 ps, 0 markers, 35,910 cells (2026-12-27: +3.5 and
+9.3 ps). The eco database reads 321 clock nets off their layers, 493.7 um of trunk wire and
340.3 um of leaf wire (M5 6.4 um). The one net more than the split is ``freesplit_16_net16693``,
a leaf net that the stage did not change: its wire differs from the split's, and it now has a
0.14 um jog on M5 at (231.13, 24.78-24.92) um. The detailed router's repair passes in an ECO route
take up neighbouring nets, clock nets among them, so a rule that looks only at the stage's
changed nets misses them. The next change: compare every clock net off its layers after the route
with the set before the stage, and route again each one that the stage's route put off.

Fill and final with the change
------------------------------

Stages fill and final ran on it (14:53-14:56, cores 3-14): 35,910 cells; the final stage's own
line reads -6.9 ps of setup on the paths from ``scan_en`` and ``rst_n``, which sign-off does not
time (2026-12-27: -6.3 ps). The final database reads 321 clock nets off their layers, 493.7 um of
trunk wire and 340.3 um of leaf wire, the same as the eco database. ``make
check-clock-slew-slice`` on it with its SPEF (14:58-14:59, cores 0-2): 0 of 7,680 clock pins over
45 ps in both modes, worst 41.5 ps at SS, 36.2 ps at TT, 35.5 ps at FF, the same as the build of
2026-12-27.

======================  ====  ==================  ==================
database                nets  trunk off M5-M6     leaf off M2-M4
======================  ====  ==================  ==================
bands                   319   494.4 um            340.1 um
split                   320   493.7 um            340.1 um
eco                     321   493.7 um            340.3 um
final                   321   493.7 um            340.3 um
final of 2026-12-27     322   495.8 um            344.8 um
======================  ====  ==================  ==================

Slice sign-off with the change
------------------------------

``signoff run signoff/wce_slice.toml -j 12`` on that final database (14:59-15:06, cores 3-14,
without ``--record``): SIGNOFF PASS wce_slice, 30 passed (not applicable: frozen, antenna,
rebuilt, levels); setup +2.6 ps, hold +9.0 ps, 13.40 mW (2026-12-27: +5.1 ps, +9.3 ps, 13.40 mW).

Top sign-off on the slice's new views
-------------------------------------

The slice's final views written by hand with the commands of ``make slice-abstract`` (one
session a corner, then the abstract cover check) and the top's GDS merged by hand with those of
``make top-gds``, since make would have redone the slice's stages split to final after commit
319fd9f. Then ``signoff run signoff/wce_top.toml -j 12`` on the top's final database of
14:33 (15:34-16:28, cores 3-14, without ``--record``): SIGNOFF OPEN wce_top, 30 passed; open:
electrical, the same 19 data pins over 75 ps at SS (worst 96.3 ps at ``u_slice4/fill_tag[4]``),
7 at TT and 5 at FF, on the row ``wce_top:electrical:slew/*``. Setup +6.8 ps, hold +3.4 ps,
120.9 mW (2026-12-28 00:29 run: +7.2 ps, +3.4 ps, 120.9 mW).

Open
----

The split with the change stays one net over the bands figure (320 against 319), so the ask is
not met, and stage eco adds one more net that it did not change (above). The slice's sign-off
passes with the change and the top's reads SIGNOFF OPEN on electrical only, as before; neither
was recorded, and the hand-off set and ``make checks`` were not run on this layout in this
session; the
signed-off layout is still that of the build of 2026-12-27 (flow files as at
commit 26a22e7). The split's three detailed routes (its first and two rounds) took 166 minutes
at 12 threads on three cores, each with pin access again (7 to 14 minutes) and 64 passes on the
router's markers, of which no pass cleared the last nine.
Left for the next runs: the join of the two stacked tree buffers' pins (a routed stub from each
pin to the trunk in place of a join on M3) and the M5 jog of the leaf net.
