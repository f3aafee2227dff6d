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
