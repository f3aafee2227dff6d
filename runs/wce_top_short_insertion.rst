Top rebuild with a short clock insertion
=========================================

Runs of 2026-12-25 from 04:30 on this machine. The top runs on cores 3-14 at 12 threads in its own
build folder (``b-run``), scratch sessions on cores 0-2. The slice is the build of 2026-12-24
(final 19:01, views 21:12 and 23:39), unchanged; the top reads its files where they stand.

What the sign-off of 2026-12-25 02:16 left, read again
------------------------------------------------------

Setup on the host request inputs, -113.0 ps (``host_wr_valid`` into ``u_hsteer/host_wr_ready``)
  The input budget counts from the reference register ``u_rrarb/first_tag[13]``, whose clock comes
  at 797.5 ps late-derated; the capturing register's clock comes at 640.0 ps early-derated. Of the
  gap of 157.5 ps, nearly all is the derates' spread on some 720 ps of insertion, and the timer
  gives no common-path credit between a reference pin's clock and the capture clock. The insertion
  itself came from the leaf balancing: it counted the slices' clock pins among the top's leaves
  and delayed each to the top registers' target, seven BUFx4 (190 ps) ahead of ``u_slice4/clk``::

       0.5     0.2155 ^ wire25648/Y (BUFx12f_ASAP7_75t_L)
       0.5608  0.2468 ^ leafdelay_0_52226311/Y (BUFx4_ASAP7_75t_L)
       ...
       0.5555  0.4085 ^ leafdelay_6_126392/Y (BUFx4_ASAP7_75t_L)
               0.4609 ^ u_slice4/clk (wce_slice)

  The top's registers must follow the slices' flops, which then stood at the pins' 461 ps plus the
  slice's 329 ps, so the root chain added 13 BUFx4 ahead of the top's whole tree. The data path
  loses 305 ps in the channel wire: the tree stage's repair put a BUFx12f in every planned 100 um
  span (``plan319_02455``, ``wire28592``, ``plan319_12454`` ...), and the router left the chain on
  M2-M5.

Clock slew of 407.6 ps at ``u_wbus/bus_valid[2]/CLK``
  The net ``clknet_leaf_78_clk_regs`` runs 210 um from ``clkbuf_leaf_78_clk_regs`` at (283.2,
  221.7) to the write-bus copies at the head of channel b-c (492.4, 176.0). A scratch session of
  the tree stage on placement showed the builder's leaf buffer at (492.5, 176.0), beside its sinks;
  repair then buffered the 210 um from ``clkbuf_3_4_0_clk_regs`` to it (``max_length25633``,
  ``wire25632`` to ``wire25629``). The stage's last step, ``close_clock_links``, lays every chain of
  single-load clock buffers out against its head, so it pulled those five repeaters and the leaf
  buffer itself to (279-283, 221.7), leaving the whole wire behind the leaf. The same step left 38
  clock nets of the tree database with a sink more than 45 um from the driver (the slice clock
  net's repeaters, the ``axil_clk`` trunk, delay-chain nets).

Output ``fill4_ready``, -49.6 ps
  From ``u_slice4/fill_ready`` (251, 133) to its port on the notch's south edge (487, 185): 540 ps
  through ten BUFx2 to BUFx4 of repair. Its launch clock is the slice pin's, 190 ps late by the
  leaf delays above.

Power 13.0 mW against 116.0 mW recorded
  The sign-off of 02:16 ran in a folder without the slice's own sign-off run, so each slice copy
  counted 0 mW (``macro_power_mw 0.0``); the recorded figure of 2026-12-24 carries 102.6 mW of slice
  power. This is the same cause as the open ``levels`` row.

Changes (commit 63ea290)
------------------------

- ``flow/top/leaves.tcl``: the slices' clock pins are no leaves of the top's balancing.
- ``flow/top/clock_wires.tcl``: ``close_clock_links`` moves a follower only within 10 um of its
  driver; a long wire's repeaters stay.
- ``flow/top/grt.tcl``: ``global_route -resistance_aware -critical_nets_percentage 10``. A trial on
  run B's tree database (cores 3-14, 04:33-04:39, scratch copy of the stage script): after the
  stage's repair -88.9 ps, TNS -269.3 ps, hold +14.1 ps, 0 overflow (run B: -136.2 ps, -1,321.0
  ps, +13.7 ps). The host request chain still carried the tree stage's extra buffers (-88.9 ps).
- ``flow/top/repeaters.tcl``, ``flow/top/place.tcl``: the host request inputs are planned at 60 um,
  inside the span that the tree stage's repair accepts at the platform's mean RC.

A slip of this session
----------------------

To see whether the slice's stages were current, ``make`` was run on the slice's stage hash files;
each hash target depends on the stage before, so it rebuilt the slice's synthesis, floorplan,
grid, scan, placement, tree and global route in the main build folder (04:35-04:51) before it was
stopped in the detailed route at 05:04. The rebuilt stages gave the same figures as the build of
2026-12-24 (global route +5.7 ps, hold +15.0 ps, 35,922 cells), and the new ``grt.odb`` has the
same SHA-256 as the one that the routed slice came from (``8522eea1...``). The routed database, the final
files and the views were not touched; the detailed route's log and SPEF were written again. The hash files now follow the present scripts, whose slice stages
differ from the build's only in comments, so ``make`` would route the slice again.

Run D: 05:08-
-------------

Synthesis, floorplan, grid and scan gave the same figures as run B (floorplan +97.7 ps, 20,935
cells). Placement 05:28: -57.7 ps, TNS -1,053.7 ps (run B -57.7, -1,082.6), 1,050 planned
repeaters (941).

=================================  ===============  ===============
Tree stage                         run B            run D
=================================  ===============  ===============
leaf delay buffers                 606              562
slices' pins (latest, SS)          486.0 ps         337.3 ps
delay buffers ahead of the top     13               8
mean arrival at top registers      819.5 ps         680.8 ps
``axil_clk`` chain                 20               14
clock links held                   n/a              413
stage line                         -139.0 ps, TNS   -103.2 ps, TNS
                                   -830.5, hold     -239.7, hold
                                   -79.4            +12.8
=================================  ===============  ===============

The slices' pins now wait only for the slice clock net, whose repeaters every 60 um across the die
bring the latest pin to 337.3 ps; the top's registers follow it by the slice's 328.7 ps.

Global route 05:46 (resistance-aware, 20% slew margin in repair): -46.7 ps, TNS -262.4 ps, hold
+14.6 ps, 0 overflow, 49,400 cells. The host request chain kept its six planned BUFx12f (34 ps a
span, no buffer between them), and the capture register's clock read 145.5 ps before the
reference's (168.2 ps in run B)::

     1   12.8   17.2   24.1 1331.9 v u_hsteer/plan319_02564/Y (BUFx12f_ASAP7_75t_L)
     1   12.9   17.5   34.5 1366.4 v u_hsteer/plan319_12563/Y (BUFx12f_ASAP7_75t_L)
     ...
     1    9.9   16.3   33.4 1503.0 v u_hsteer/plan319_52559/Y (BUFx12f_ASAP7_75t_L)

On the global routes the stage read 813 slew misses at SS (``grt_electrical.rpt``), the worst
126.8 ps at ``output1269/A``: port buffers and repeaters behind spans over a slice, repaired on
placement estimates. A scratch session on that database (cores 0-2) gave each driver still over
67.5 ps on the global routes its next stronger twin (``upsize_slew_drivers``): 424 of 429 drivers,
8 misses left, setup and hold unchanged. The detailed route, started at 05:46, was stopped at
05:50, and the stage does that sizing now (commit e31df68); the global route ran again from 05:50.

Global route again 05:56 (commit e31df68): 813 slew misses on the global routes, 17 after sizing;
-46.7 ps, TNS -261.6 ps, hold +14.6 ps, 0 overflow, 49,400 cells.

Detailed route 05:56-06:50 (12 threads): 18,237 violations after the first pass, 0 after the last;
no overflow.

The ECO stage from 06:50, on the detailed route's extraction::

  eco: before: setup -62.6 ps, hold 1.5 ps, 505 slew misses
  eco: after resizing: setup -62.6 ps, hold 1.5 ps, 93 slew misses
  eco: after hold repair: setup -62.6 ps, hold 11.2 ps, 93 slew misses
  eco: 284 new or resized cells to place
  eco: 568 nets to route again

Slew misses after routing fell from 834 (run B) to 505; hold before the ECO read +1.5 ps (-15.3
ps at sign-off on run B, on the write-bus copies' broken clock branch). The worst setup class is now
the read return of the far slices into ``u_rrarb/host_rd_data`` (slices 5, 2 and 1), which read
-17.1 ps on the global routes and -62.6 ps extracted::

     1   11.8   23.0  672.1 1025.0 v u_slice5/rr_data[15] (wce_slice)
     ... 13 repeaters of repair, BUFx2 to BUFx6f, 487 ps ...
     3   10.1   31.6   41.3 1511.8 v wire10898/Y (BUFx4f_ASAP7_75t_L)

Against the global routes, the extracted path's data arrived 22.5 ps later and its capture clock
22.1 ps earlier: the top's register tree came out faster once routed while the slice pins' clock
stayed, and the long read-return wires carry coupling that the global routes' estimate leaves out.

The stage's reroute stopped twice with DRT-1231 on flops of ``u_hsteer/link_unit`` beside moved
cells (07:25, 07:57); each time the script routed that net from scratch and started the detailed
route again from its first pass.

Trials on cores 0-2 beside the route (3 threads, scratch copies of the stage scripts)
--------------------------------------------------------------------------------------------

================================================  =========================  =========================
Trial                                             tree stage                 global route
================================================  =========================  =========================
run D (reference)                                 -103.2 ps, TNS -239.7      -46.7 ps, TNS -261.6
1: slice clock trunk, a BUFx16f at each channel   -90.1 ps, TNS -234.2;      -33.5 ps, TNS -432.7;
   entry and slice row (place.odb of run D)       slices' pins 272.3 ps,     paths into slice 2 worse
                                                  top registers 598.0 ps     (``rq_tag`` -31.2 ps)
2: host write buffer's 269 registers at the       placement -121.5 ps:       stopped
   ports, their fan-in out of the fence's group   the rest of the ready and
                                                  beat logic stayed in the
                                                  fence, so paths ran port
                                                  -> fence -> register
E: read returns of columns b and c planned at     -103.2 ps, TNS -239.7      -46.7 ps, TNS -524.7;
   60 um (300 nets, 2,375 planned repeaters in    (placement -53.1 ps, TNS   read returns off the
   all)                                           -845.6)                    list; fill inputs of
                                                                             slices 1 and 4 worse
                                                                             (``fill1_data[39]``
                                                                             -40.2 ps)
================================================  =========================  =========================

None went into the flow: trial 1 moves the miss from the ports into slice 2; trial 2 needs the
ready and beat logic moved with its registers; trial E crowds the column channels, which the fill
inputs share. Their changes are ``wce_top_slice_trunk_trial.patch``, ``wce_top_host_write_trial.patch``
and ``wce_top_read_chains_trial.patch``, each on commit e31df68.

Fill, final and sign-off without the ECO stage
----------------------------------------------

The ECO stage's third detailed route was stopped by the kernel for memory at about 08:40, in its
eighth pass (openroad at 28.4 GB at 12 threads, beside the sign-off below), and ``make`` ended
there. Fill and final ran from the detailed route (a copy of ``drt.odb`` as ``eco.odb``) in a
second build folder on cores 0-2: fill 08:02, final 08:03 (flow line: -62.6 ps, TNS -4,532.8 ps),
GDS 08:11. Sign-off from 08:14 on cores 0-2 in that folder, with the slice's own sign-off run
beside it; on its final database, checks by hand on cores 3-14:

- ``scripts/checks/clock_layers.tcl``: FAIL, 439 clock nets off their layers, 546.0 um of trunk
  wire off M6-M7, 26.2 um of leaf wire above M4 (780.4 and 21.1 um on run B).
- ``scripts/checks/scan_flush.py``: PASS, 8 chains, 43,178 scan flops (09:15).
- ``scripts/checks/slvt_share.tcl``: 0.0% of 49,400 cells.
- ``scripts/cell_sources.tcl``: 21,873 synthesised, 1,050 planned repeaters, 20,458 repair
  buffers, 2,924 hold buffers, 1,561 port buffers, 676 clock buffers, 858 in delay chains.
- Flat timing: func setup -57.5 ps at SS, TNS -3,192.6 ps; hold +12.4 ps at SS.

Sign-off's items so far: routing, lvs, clocks, hold, ir (1.43%; each slice now counts with its own
run's 13.39 mW), power, placement, macros, bench and gatesim pass; routing and clocks fail only on
their pending rows, which were removed; slack open at -62.6 ps (242 endpoints) and output -32.7 ps
(``fill1_ready``); electrical open at 505 slew pins.

Of the 249 endpoints that miss on the detailed route's extraction, 84 are read returns
(``u_rrarb/host_rd_data`` 69, ``skid_data`` 15), 103 the slices' event counts into ``u_regs``
(``merges``, ``fill_errors``, ``strays``, ``appends``, ``slice_field``), 25 paths into slice 2, and
``host_wr_ready`` at -33.4 ps.

``signoff run --only levels`` in the same folder (09:36): levels passes; it failed only on its
stale pending row, which was removed. The whole sign-off's drc, which reads 570 windows of the
top's GDS, had done 100 by 09:34 on its three cores, so its last items were not in hand when this
record was written.

The ECO stage alone (09:17-09:56)
---------------------------------

The ECO stage was started again by itself on cores 3-14 (its oom_score_adj at 1000, so that the
sign-off beside it would survive). Its edits repeated those of 06:50 exactly, and so did its route:
3,387 then 1,030 violations, then the DRT-1231 stop on ``u_hsteer/link_unit[0][248]`` at the third
pass. The three attempts of the first run read 3,387 -> 1,030 (stop), 4,398 -> 2,040 (stop) and
5,362 -> ... -> 2,868 -> ... -> 2,138 after its seventh pass, where the kernel stopped it. The
reroute of 568 changed nets thus runs full passes over the whole top, restarts from its first pass
at each access-point stop, and had not come below 2,000 violations in eight passes, where the
detailed route of the same database reached 0 in twelve. It was stopped at 09:56 as not converging.
Why 568 nets leave thousands of violations was not found; the stops fall on flops of
``u_hsteer/link_unit`` beside moved cells.

The whole sign-off was started again at 09:57 on cores 0-14 at commit fefcda0 (pending rows
routing, clocks and levels removed), since its drc had done 183 of 570 windows in 55 minutes on
three cores.

Whole sign-off of run D, 09:57-10:35 on cores 0-14 (commit fefcda0)::

  SIGNOFF OPEN wce_top (not signed off): 28 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt

drc (570 windows), lvs, routing (0 violations), clocks, levels, faults (8 of 8), mutants, ir
(1.43%), power (120.22 mW) pass; port skew 49.8 ps, clock latency 596.9 ps. Slack: setup -62.6
ps (242 endpoints, TNS -4.38 ns), output -32.7 ps (``fill1_ready``); electrical: 505 slew pins at
SS; record: cell area 7,485.8 um2 (6,916.8), power 120.22 mW (116.02), setup -62.6 ps (-92.6).
