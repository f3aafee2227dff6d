wce_slice: clock branches split on the routed slice (2026-12-27)
================================================================

Runs: the whole build of both levels on a new machine from commit e478684, 2026-12-27 19:31
onwards (slice synthesis 19:32 to detailed route 20:48 and the top from its floorplan 20:51 to
its final database 23:30, both at 12 threads on cores 3-14), then the slice's new stage split, its
ECO, fill and final on cores 0-2 at 12 threads (22:03-23:23). Slews at SS unless named.

What was open
-------------

The slice's clock pins were held to the SDC's 45 ps clock-path limit only by the ECO's driver
sizing, and the four drivers over its 42 ps target were at their largest size already
(``clock_slew_slice``, ``runs/wce_program_stage_repair.rst``). On the final database of
2026-12-26 14:27, 9 of 7,672 clock pins were over 45 ps at SS, worst 49.6 ps at
``clkbuf_3_6_0_u_logst/_2645_/A``, and 2 at TT and at FF (46.4 and 46.8 ps), in both modes.

This build's bands database is the same as that of 2026-12-26 (35,906 cells, same run record
lines from synthesis to drt). On its extraction the four drivers read::

  clock: clkbuf_leaf_23_clk reaches 44.8 ps at its largest size
  clock: clkbuf_2_0__f_clk reaches 47.6 ps at its largest size
  clock: clkbuf_0_u_logst\/_2645_ reaches 49.6 ps at its largest size
  clock: freesplit_1516696 reaches 42.9 ps at its largest size

All four are ``BUFx24``. ``clkbuf_0_u_logst\/_2645_`` stands at (181.5, 34.6) um below the
SRAM ``u_logst/g_bank[7]`` and drives eight tree buffers, four of them at x = 201.2 um, y = 53 to
70 um, in the channel between the two ``u_asm`` SRAMs; its far loads see the resistance of
that run up the channel. ``clkbuf_2_0__f_clk`` drives 13 loads over 42 um of the main tree at
the west, ``clkbuf_leaf_23_clk`` 14 balancing buffers in ``u_cidx`` over 33 um, and
``freesplit_1516696`` 25 flops over 16 um.

Fix: stage split
----------------

A larger driver does not exist, and a repeater on the far loads would add a stage to their
latency. Stage ``split`` (``flow/slice/split.tcl``, procedures in
``flow/slice/clock_split.tcl``) runs between bands and the ECO, on the bands database and its
extraction: each clock buffer still over 42 ps at its largest size gets a copy of itself
(same cell) on the same input net, placed half-way from it to the centroid of the farther half of
its loads (split along the longer side of their box), and the copy drives that half. New cells
are legalised with the unchanged cells locked, the 12 changed nets are routed again
(incremental global route, then detailed route), and the database is extracted in a session of
its own (``split.spef``), which the ECO reads in place of the bands extraction.

=========================  =====  ============  =====================  =======================
driver                     loads  slew (bands)  copy                   copy at (um)
=========================  =====  ============  =====================  =======================
clkbuf_leaf_23_clk         14     44.8 ps       clocksplit_0           (160.1, 10.3)
clkbuf_2_0__f_clk          13     47.6 ps       clocksplit_1           (77.1, 21.9)
clkbuf_0_u_logst\/_2645_   8      49.6 ps       clocksplit_2           (190.1, 35.6)
freesplit_1516696          25     42.9 ps       clocksplit_3           (201.9, 20.0)
=========================  =====  ============  =====================  =======================

What failed on the way
----------------------

The split first ran inside the ECO's session, ahead of its flavour swaps and hold buffers.

- With odb edits, and then with the timer's own edit commands (``make_instance``,
  ``connect_pin``, ``disconnect_pin``), the ECO's hold-buffer search stopped the tool
  (``Signal 11``; in a probe ``sta::Path::prevArc`` failed its vector bound,
  ``PathExpanded::expand``), at 21:21 and 21:27. Invalidating delays and arrivals after the
  split (``sta::delays_invalid``, ``sta::arrivals_invalid``) did not prevent the stop; the same
  probe without the split ran its path searches through. Path searches therefore run only in
  sessions that read the split from the database.
- The edited nets keep their old parasitics in the editing session: a driver's net that lost half
  its loads read 13.4 ps where a fresh placement estimate read 17.4 ps, and a copy's input read the
  driver's own input slew (``est::estimate_parasitic_net`` stopped the tool on the extracted
  database). The split therefore makes one pass on the bands extraction, and only the routed,
  extracted database judges it.

Results
-------

=====================  =================================  ====================================
                       before (final of 2026-12-26)       after (final of 2026-12-27 23:23)
=====================  =================================  ====================================
cells                  35,906                              35,910 (4 clock buffers)
split route            -                                   12 nets; 3 markers left, all on the
                                                           M5 program pins at the first row's
                                                           VSS rail, which the ECO clears and
                                                           routes again
ECO start              setup -14.6 ps, hold +7.8 ps        setup -22.5 ps, hold +9.4 ps
ECO clock drivers      0 steps up, 4 over 42 ps            1 step up, 0 over 42 ps
ECO end (extracted)    +4.8 ps, hold +7.8 ps               +3.5 ps, hold +9.3 ps; 41 flavour
                                                           swaps, 5 resized drivers, 0 hold
                                                           buffers, 0 router violations
clock slew, SS         9 of 7,672 over 45 ps, 49.6 ps      0 of 7,680 over, worst 41.5 ps at
                                                           ``u_cidx/branchdelay_6716767/A``
clock slew, TT / FF    2 over, 46.4 / 46.8 ps              0 over, 36.2 / 35.5 ps at
                                                           ``u_asm/fill_outstanding$_SDFFE_PP0P_/CLK``
clock slew, shift      as func                             as func (41.5, 36.2, 35.5 ps)
=====================  =================================  ====================================

The clock slew figures are ``make check-clock-slew-slice`` on ``final.odb`` with ``final.spef``
(23:26, all six mode and corner pairs). The split stage's own run-record line reads -19.9 ps of
setup and -1.0 ps of hold: that session's estimate on the stale parasitics, not a figure of the
saved database. Stage final's line reads -6.3 ps on the flow constraints, on ``scan_en`` and
``rst_n`` paths into ``u_smeta`` that time ``scan_en`` at the functional clock, which neither
sign-off mode does (func holds it at 0).

Sign-off
--------

Slice, ``signoff run signoff/wce_slice.toml --record`` (2026-12-27 23:27 to 2026-12-28 00:04,
cores 0-2): **SIGNOFF PASS** wce_slice, 29 passed (faults 17 of 17); setup +5.1 ps (output
``rr_tag[5]``), hold +9.3 ps at FF, 13.40 mW; its own ``clocks`` check reads 36.2 ps at TT.

Top, on the slice's final views. The first run (2026-12-27 23:39 to 2026-12-28 00:26, cores
3-14) started before the slice's run had written its report, and read::

  FAIL  levels       0 of 1 items passed, 0 s
          fail wce_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL wce_top (not signed off): 28 passed; failed: levels; open: electrical

The slice's GDS was the one its own run judged (same SHA-256 in its report). The second run
(00:29-01:15), with the slice's PASS in place: **SIGNOFF OPEN** wce_top, 29 passed; open:
electrical (19 data pins over 75 ps at SS, worst 96.3 ps, as on the views before). Setup +7.2 ps
at SS (``u_slice5/rr_valid`` to ``u_rrarb/grant_active``) and hold +3.4 ps at FF
(``prog1_ready`` to ``u_slice1/prog_ready``), against +10.2 and +4.0 ps on the slice's views of
2026-12-26; flat timing (``make check-flat-timing``): func setup +6.4 ps at SS, hold +6.2 ps at FF.
