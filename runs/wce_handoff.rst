Hand-off set, kit derivation and the slice's views against flat timing
=======================================================================

Runs of 2026-12-24 from 15:00 on core 6, one thread, in a build folder seeded with the last full
build of both levels: the slice's final database of 05:42 and the top's of 08:49. No flow stage was
run. Every timing figure below is OpenSTA in ``func`` mode with the extracted SPEF of those
databases and propagated clocks.

Why the views read better than flat timing
------------------------------------------

Flat timing (``make check-flat-timing`` of 08:54) read -160.7 ps of setup at SS and -139.4 ps on
the paths through slice pins, where the top on the slice's Liberty read -92.6 ps. We timed the top
on the slice's views in the flat check's own session (``FLAT_SLICE_LIB``) and wrote the worst slack
through every slice pin from both sessions (``FLAT_PIN_SLACKS``). Two causes came out.

1. The views' input checks leave out the derates. ``write_timing_model`` sets the SDC's derates
   aside while it measures, and it measures each input's setup and hold at an ideal edge. The top
   then derates the views' clock-to-output arcs like its own cells, but no timing check, so the
   slice's data path behind an input was timed without the 1.113 late derate and its capture clock
   without the 0.95 early one. On the worst path, the write bus into slice 2's ``in_data[43]``,
   the slice holds 251 ps of data behind the pin and 324 ps of clock. Flat, and on the views before
   and after the fix (the views' setup arc stands in for both)::

     flat     1995.4 v u_slice2/u_ingr/entry_data[1][43]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
       728.3 1904.3   clock network delay (propagated)
       -20.3 1856.0   library setup time
                     -139.4   slack (VIOLATED)
     before  4.5 1748.6 v u_slice2/in_data[43] (wce_slice)
       404.5 1580.5   clock network delay (propagated)
       103.5 1656.0   library setup time
                      -92.6   slack (VIOLATED)
     after   52.1 1604.6   library setup time
                     -144.0   slack (VIOLATED)

   Measured again in the slice's own session without derates and at 0 ps of input slew, the 436
   setup margins equal the model's within 0.001 ps, which confirms how the model was made. Hold
   read 10.7 ps wider there only because the clock port was given 45 ps of slew.

2. The flat check's port budgets count from a later reference. The top's SDC places its input and
   output delays at the mean clock arrival of the registers that the session sees. Flat, that
   mean takes in the eight slices' registers, which sit a slice's insertion delay deeper than the
   top's, and the reference moved from 822.1 ps to 900.6 ps at SS. The flat check's worst path is
   not a slice path at all but ``host_wr_valid`` into ``u_hsteer/host_wr_ready``, a top input
   against its budget::

     views  822.1  822.1   clock network delay (propagated)
     flat   900.6  900.6   clock network delay (propagated)
            590.0 1490.6 v input external delay      ...   -160.7   slack (VIOLATED)

   The same path reads -82.2 ps against the top's own reference. This concerns the flat check, not
   the views: every port budget (host, program, fill) is 78.5 ps tighter there than sign-off's.

Fix
---

``flow/slice/abstract.tcl`` replaces each input's scalar setup and hold by a table over the data
pin's slew (0, 37.5, 75 and 150 ps), measured in the same session with the SDC's derates on, no
uncertainty, and the clock port at 0 ps for setup and at the 45 ps limit for hold. A margin
narrower than the model's stops the view. The first comparison then showed the outputs' hold 54
to 137 ps better on the views than flat: the model keeps the slowest path to each output for hold
too, and measures it at an ideal clock edge. The clock-to-output arcs are therefore measured again
without derates (the top derates them) and moved: to the slowest path at the 45 ps clock slew in
the SS and TT views, to the fastest path at an ideal edge in the FF view. The sessions' lines at
SS and FF::

  abstract: 872 check arcs as tables over data slews 0.0/37.5/75.0/150.0 ps; 872 wider than the model at 0 ps, most 97.4 ps (rst_n setup fall)
  abstract: 326 clock-to-output delay tables moved, most 10.8 ps (rr_data[5] rise)
  abstract: 10 obstructions end at the pin bands (east 239.51 um, south 0.49 um)
  abstract: 872 check arcs as tables over data slews 0.0/37.5/75.0/150.0 ps; 872 wider than the model at 0 ps, most 51.4 ps (rst_n setup fall)
  abstract: 326 clock-to-output delay tables moved, most -96.2 ps (rr_data[20] fall)

``rst_n`` fans out over the whole slice, so its arcs move most.

Comparison
----------

We compared the top on the views with flat timing on the same pins: the ten slice inputs and ten
slice outputs with the worst flat setup at SS, each with the worst path through it, in ps. Every
session reads the project's SDC and the SPEF of the final databases; the views are those of the
slice's final database, before (``build/wce_slice/abstract`` of 05:42) and after (written at 18:00
by ``flow/slice/abstract.tcl`` as committed, into our build folder). Flat is
``scripts/checks/flat_timing.tcl`` of 17:07 to 17:50, which reads -160.7 and -139.4 ps as before.

.. list-table::
   :header-rows: 1

   * - Slice pin
     - Dir
     - Setup SS flat
     - before
     - after
     - Hold SS flat
     - before
     - after
     - Hold FF flat
     - before
     - after
   * - ``u_slice2/in_data[43]``
     - in
     - -139.4
     - -92.6
     - -144.0
     - 749.8
     - 799.0
     - 748.2
     - 394.8
     - 421.6
     - 391.9
   * - ``u_slice2/in_data[30]``
     - in
     - -134.7
     - -86.7
     - -139.1
     - 747.8
     - 795.3
     - 745.3
     - 393.5
     - 418.3
     - 390.0
   * - ``u_slice2/in_data[40]``
     - in
     - -133.0
     - -86.4
     - -137.4
     - 742.2
     - 791.5
     - 740.3
     - 383.3
     - 408.6
     - 380.5
   * - ``u_slice2/in_data[10]``
     - in
     - -132.2
     - -84.3
     - -136.6
     - 736.9
     - 784.1
     - 734.2
     - 383.3
     - 408.2
     - 379.7
   * - ``u_slice2/in_data[46]``
     - in
     - -128.9
     - -82.2
     - -133.4
     - 739.9
     - 786.9
     - 737.8
     - 384.5
     - 410.1
     - 381.5
   * - ``u_slice2/rq_unit[8]``
     - in
     - -127.8
     - -79.5
     - -132.2
     - 748.8
     - 795.1
     - 746.6
     - 384.6
     - 408.7
     - 381.7
   * - ``u_slice2/in_data[47]``
     - in
     - -127.4
     - -78.0
     - -131.7
     - 739.0
     - 786.8
     - 737.3
     - 386.1
     - 410.5
     - 383.4
   * - ``u_slice2/cfg_fill_timeout[1]``
     - in
     - -126.1
     - -76.0
     - -130.5
     - 819.1
     - 797.5
     - 743.8
     - 408.2
     - 394.8
     - 363.2
   * - ``u_slice2/rq_unit[9]``
     - in
     - -125.8
     - -74.5
     - -130.0
     - 752.3
     - 800.9
     - 750.1
     - 394.8
     - 420.2
     - 391.3
   * - ``u_slice2/in_data[18]``
     - in
     - -125.7
     - -77.3
     - -130.0
     - 739.7
     - 787.9
     - 737.2
     - 389.8
     - 415.1
     - 386.3
   * - ``u_slice2/rr_last``
     - out
     - -49.5
     - -44.4
     - -56.3
     - 544.4
     - 581.9
     - 592.1
     - 353.3
     - 368.8
     - 351.1
   * - ``u_slice5/rr_valid``
     - out
     - -36.7
     - -28.6
     - -40.5
     - 639.3
     - 657.9
     - 668.1
     - 387.8
     - 396.0
     - 384.0
   * - ``u_slice0/rq_ready``
     - out
     - -35.2
     - -30.6
     - -42.5
     - 775.1
     - 794.8
     - 805.0
     - 400.2
     - 410.2
     - 397.7
   * - ``u_slice0/sts_merge_event``
     - out
     - -34.6
     - -30.2
     - -42.1
     - 655.2
     - 674.1
     - 684.2
     - 346.7
     - 356.8
     - 344.9
   * - ``u_slice2/rr_data[16]``
     - out
     - -34.6
     - -27.0
     - -38.9
     - 476.3
     - 575.1
     - 585.3
     - 284.6
     - 356.3
     - 281.0
   * - ``u_slice2/rr_data[8]``
     - out
     - -33.1
     - -19.2
     - -31.1
     - 483.3
     - 564.8
     - 575.0
     - 288.0
     - 347.1
     - 279.3
   * - ``u_slice2/rr_data[7]``
     - out
     - -30.7
     - -18.0
     - -29.9
     - 481.1
     - 566.2
     - 576.3
     - 287.5
     - 354.1
     - 280.1
   * - ``u_slice2/rr_data[44]``
     - out
     - -29.1
     - -18.7
     - -30.6
     - 487.1
     - 558.4
     - 568.6
     - 279.6
     - 342.7
     - 273.8
   * - ``u_slice0/sts_fill_error_event``
     - out
     - -29.0
     - -24.4
     - -36.3
     - 617.5
     - 636.4
     - 646.6
     - 341.1
     - 351.2
     - 339.3
   * - ``u_slice1/sts_append_event``
     - out
     - -24.1
     - -18.9
     - -30.9
     - 638.7
     - 660.2
     - 670.4
     - 336.5
     - 347.3
     - 334.6

Over every slice pin, the number that read better on the views than flat by more than 0.5 ps,
and the most, in ps. Pins whose paths start or end at a top port (``fill_*``, the first
``scan_in`` and slices 0 to 5's program ports) are compared with the flat slack moved by the
78.5 ps reference shift at SS, and left out of hold (1,024 of them), whose shift we did not
measure.

.. list-table::
   :header-rows: 1

   * - Check
     - Pins
     - Before: optimistic, most
     - After: optimistic, most
   * - setup SS, inputs
     - 1,744
     - 1,699, 152.7
     - 1 (``u_slice2/rst_n``), 48.2
   * - setup SS, outputs
     - 1,304
     - 1,291, 74.8
     - 30 (read-return data and valid), 64.3
   * - hold SS, inputs
     - 1,130
     - 1,040, 71.4
     - 23, 12.2 (``rst_n``)
   * - hold SS, outputs
     - 894
     - 894, 137.1
     - 886, 147.2
   * - hold FF, inputs
     - 1,130
     - 1,038, 53.8
     - 6 (``rst_n``), 19.2
   * - hold FF, outputs
     - 894
     - 894, 88.4
     - 0

The top on the views, by path group::

  before  func   SS     setup  slice_ports                       -92.6 VIOLATED
  after   func   SS     setup  slice_ports                      -144.0 VIOLATED
  flat    func   SS     setup  slice_ports                      -139.4 VIOLATED
  before  func   FF     hold   slice_ports                        13.4 ok
  after   func   FF     hold   slice_ports                       -21.2 VIOLATED
  flat    func   FF     hold   slice_ports                         2.8 ok

The worst input paths now read 4 to 5 ps worse than flat, since the views' setup arcs take the
capture clock at an ideal edge. The after views' FF hold of -21.2 ps is ``prog4_ready``, a port
path that flat reads at +23.1 ps against its later reference, so sign-off of the top on these
views will read a hold miss there that flat timing does not confirm.

Hand-off set
------------

``make handoff`` of 18:08 to 18:17, on commit ``5041109``, wrote both sets from the seeded
databases and passed (a first run of 16:22 to 16:49 had the check arcs alone). Each SDC was read
back in a fresh sta session::

  check_sdc: PASS, build/handoff/wce_slice/wce_slice_func.sdc loads on build/handoff/wce_slice/wce_slice.v with clocks core_clk, 1178 lines, no source and no path
  check_sdc: PASS, build/handoff/wce_top/wce_top_func.sdc loads on build/handoff/wce_top/wce_top.v with clocks axil_clk, core_clk, 4810 lines, no source and no path
  check_sdc: PASS, build/handoff/wce_top/wce_top_shift.sdc loads on build/handoff/wce_top/wce_top.v with clocks scan_clk, 4807 lines, no source and no path
  top_views: 14 obstructions opened over the notch 371.52 185.76 743.04 371.52 um

The top's manifest::

  # Hand-off set of wce_top, written 2026-12-24 18:17 UTC
  # from build/wce_top/final.odb of 2026-12-24 08:48 UTC (stage final of 12-24 08:49 in runs.txt)
  # by the flow at commit 5041109
  # file  bytes  sha256  made by
  wce_top.gds         142720206  2928c969ec20075f187bbd7412bb3396f3aadcee05be7ac94f36ab5daf18aa3f  final.gds,stream-out-of-final.def
  wce_top.v            13905204  b7e6c708e642148f1331e906175c11e2240ed7e0c305a61186f7352d01af8311  final.v,stage-final
  wce_top.spef         95445755  7ec6a14641802aa8bea3d11f054b92f2b2e8b997eeb44a2e11ba0325495edb65  final.spef,stage-final-extraction
  wce_top.lef            276223  42e5460febfb414c133ce94205f099e6f9085343b1c5755b895db5785e509f29  flow/handoff/top_views.tcl,final.odb
  wce_top_SS.lib        1289106  e0400a79665b88b4e1876f35196c68e2b2af880ecf8ee4dab852dfd8e12ca0e0  flow/handoff/top_views.tcl,final.odb+final.spef+wce_slice_SS.lib,SS
  wce_top_TT.lib        1278534  08aa38204f736b6998c1b4e33d2a5c81e6e798a5be4e24023abb3487f715fdda  flow/handoff/top_views.tcl,final.odb+final.spef+wce_slice_TT.lib,TT
  wce_top_FF.lib        1275643  2fe5f5705f126395e9f56ca9a944adc5637a58a6d1b0a5b327da4d944148f5b8  flow/handoff/top_views.tcl,final.odb+final.spef+wce_slice_FF.lib,FF
  wce_top_func.sdc       727915  c1fd61c737ebd851f8895c35c08f8312613f1c25e479dfbcb47cb51f5ec65fcc  flow/handoff/sdc.tcl,constraints/wce_top.sdc,MODE=func
  wce_top_shift.sdc      685760  a6bbc4dcb5a37933cf0fb416668ee55697a584a06ec50101069b4b59758be5e8  flow/handoff/sdc.tcl,constraints/wce_top.sdc,MODE=shift

The slice's (written 18:11) names the slice's final database of 05:41 in the same way; its SS
and FF Liberty are byte for byte the views of the comparison above.

``write_sdc`` folds equal cell and net derates into one line without a type
(``set_timing_derate -early 0.9500``), which read back derates every timing check too. The
project's SDC derates cells and nets only, so ``flow/handoff/sdc.tcl`` splits each such line again.

The checks on bad inputs: ``make case-handoff-sdc`` fails on a copy of the slice's SDC that sources
the project's (``check_sdc: FAIL, ... sources a file``) and passes on the slice's own;
``make handoff-wce_slice`` with the slice's ``runs.txt`` moved away stops with ``handoff: FAIL,
build/wce_slice/runs.txt is missing`` before it removes anything; ``derive_kit.tcl`` with
``FLOW_HOME`` on an empty folder stops with ``derive_kit: cannot read .../config.mk``.

Kit derivation
--------------

``scripts/kit/derive_kit.tcl`` now takes the slow-corner Liberty files, the technology LEF and the
wire RC file from the platform's ``config.mk`` rather than from names written into the script,
takes the top's supply layers as the routing layers between M7 and the bump layer, and stops on a
Liberty with OCV tables of its own. ``make kit`` wrote ``scripts/kit/asap7.tcl`` byte for byte as
before, so no stage's content hash moved, and its table of each setting beside its kit figure is
in the specification (section Kit settings).

What failed or was not checked
------------------------------

- The views are now more pessimistic than flat on the worst paths, and the top's sign-off on them
  will read about -144 ps of setup at SS (-92.6 ps before) and -21.2 ps of hold at FF on
  ``prog4_ready`` (flat +23.1 ps against its own reference). Merging ``flow/slice/abstract.tcl``
  changes the content hash of the slice's routed and final views, which every top stage reads, so
  the next ``make`` rebuilds the slice's views and the whole top.
- Left optimistic: hold at SS on the slice's outputs (886 pins, a view's arc has one delay and the
  SS view keeps the slowest path for setup), ``rst_n`` (48.2 ps of setup at slice 2, where flat
  reads +209.0 ps, and 12 to 19 ps of hold, flat +40.8 ps at FF), and setup on 30 read-return
  outputs by up to 64.3 ps (``u_slice5/rr_data[8]``, flat +63.0 ps). Their cause was not found.
  Setup at FF on the FF view's outputs is optimistic by construction and is not judged.
- Flat timing counts the top's port budgets from a reference 78.5 ps later at SS than the top's
  own session, which makes ``make check-flat-timing``'s -160.7 ps a top port path. Reading the
  top's hand-off SDC, whose reference pins are the top's own, flat gave other loads on nets
  inside the slices (7 to 8 fF more on ``u_slice5/u_logst`` nets than with the project's SDC, the
  same SPEF read) and -294.6 ps inside slice 5; we did not find why, so the comparison reads the
  project's SDC and moves the port paths by the shift measured at SS. The hold shifts were not
  measured.
- The top's views (``wce_top_*.lib``) still carry ``write_timing_model``'s check arcs, without
  derates, so a chip timed on them reads the paths into the block better than flat.
- The slice's views are written in ``func`` mode only.
- ``make handoff-views-check VIEWS_CHECK_BEFORE=build/wce_slice/abstract VIEWS_CHECK_SHIFT="78.5
  nan nan"`` of 18:20 to 18:28 timed the top on both sets of views again, reused the flat sessions
  above, and fails on the pins listed before::

    compare_views: FAIL, the views after read better than flat: setup SS input: 1 pins, worst u_slice2/rst_n by 48.2 ps; ...

  ``case-handoff-sdc`` is not among ``make check-cases``'s targets.
- Nothing here was checked by sign-off, and no chip-level DRC, LVS or timing was run on the
  hand-off set.
