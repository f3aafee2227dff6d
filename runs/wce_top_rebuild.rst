Top rebuild on the slice's short-insertion views
=================================================

Runs of 2026-12-24 from 21:05 on this machine. The top runs on cores 3-14 at 12 threads (8 before),
scratch sessions on cores 0-2. Figures are the stage's own session, flow mode, SS, unless a line
says otherwise. The slice is the rebuild of 15:16-19:01 (``runs/wce_slice_closure.rst``), whose
routed views were written again at 21:1x with ``flow/slice/abstract.tcl`` as it stands (derated
check arcs, one session a corner); the abstract still covers every routed shape
(``abstract_cover: PASS``).

Changes before the first run
----------------------------

Clock gates, ``flow/top/leaves.tcl`` (``balance_gates``)
  The rebuild of 15:09-20:02 read -93.7 ps at its global route on ``host_rd_ready`` into the
  read port's clock gate ``u_rrarb/_4410_``, whose clock came 316 ps before its registers'. The
  leaf balancing put its delay buffers behind each gate, so every gate kept the early clock of
  the tree's upper levels while its leaves were brought to the target. On the tree of 17:05 the
  gates' clocks stood 180-220 ps ahead of their earliest leaves (``gen_gbx[0].u_gbx/_1318_``:
  clock 583.9 ps, earliest leaf 799.9 ps). Every enable check at a gate loses that gap, since the
  enables come from registers or from ports budgeted at the registers' mean. The tree stage now
  moves each gate's clock later first, one BUFx4 a round ahead of its clock pin, while every one of
  its leaves is still early, and balances the leaves after that.

Placement density, ``flow/top/place.tcl``
  Of the 91 router violations of 20:02, 58 lay at x 250-270 um, y 205-220 um, the top logic's
  south-west corner where the slices' buses enter. Cell density there in 5 um bins was 70-91%
  after detailed routing (``drt.odb``), and 61-72% in 15 um bins at placement, at a global
  placement target of 0.6. The tree, repair and hold buffers come on top of what placement
  sees. The target is now 0.45: at placement the same 15 um bins read 48-54%.

Twelve threads, ``mk/top.mk``
  The slice was not rebuilt in this session, so the top takes cores 3-14.

Run A: 21:18-22:08
------------------

Floorplan 21:18, placement 21:39, tree 21:54, global route 21:55.

=================================  ===============  ===============
Tree stage                         15:09-20:02      run A
=================================  ===============  ===============
slice insertion (SS Liberty)       340.2 ps         328.7 ps
delay buffers ahead of the top     14               13
mean arrival at slice pins         463.9 ps         486.0 ps
mean arrival at top registers      817.2 ps         819.5 ps
clock gates moved later            0                63 of 85 (127 BUFx4)
leaf delay buffers                 1,845            606
registers 0/5/50/95/100% (ps)      455.6/765.8/     455.6/788.5/
                                   806.4/829.5/915  814.0/831.6/946.6
=================================  ===============  ===============

The slice's Liberty gives only 11.5 ps less insertion than the earlier views, so the top's chain
lost one buffer. The slices' pins stand at 486 ps: the net from ``slice_clkroot`` to the eight
pins crosses the die with repair's repeaters, and the top's registers must follow them by the
slice's insertion. Cutting the top's own insertion needs a faster slice clock net, not a shorter
slice tree.

The first global route left 5 overflowing gcells, all on ``net18363``: a fill-bus repeater in the
row channel north of slice 4 (x 298.7 um) drives ``u_slice4/fill_data[63]`` on the slice's west
edge at y 162.5 um. The route came down on M7 just east of the 3 um edge strip and then ran
horizontally through the strip, where no layer has capacity::

  violation type: Horizontal congestion
    srcs: net:net18363
    comment: capacity:0 usage:1 overflow:1
    bbox = (253.6500, 162.4500) - (254.2200, 163.0200) on Layer -

With overflow the stage skips its repairs, and the detailed route had started on a database
without them; it was stopped. The first route had only 5 congestion iterations; with 100, as in
the slice, it reached 0 overflowing gcells, and the repairs ran (22:07): setup -133.5 ps, TNS
-1,755.8 ps, hold +14.0 ps. The detailed route was stopped again, since the setup misses fell
into classes with one cause each:

==========================================  =========  =========
Class at global route (22:07)               worst      endpoints
==========================================  =========  =========
host request inputs into ``u_hsteer``       -133.5 ps  53      
``scan_in[2]`` into slice 2 (func mode)     -102.8 ps  1
``host_rd_ready`` into the clock gate       -44.8 ps   1
``u_hsteer/rq_*`` into the read path        -17.4 ps   28
``u_regs/cfg_*``                            -13.9 ps   20
fill streams 4 and 5 into their slices      -16.5 ps   13
==========================================  =========  =========

The gate balancing took the clock-gating check from -93.7 to -44.8 ps. ``scan_in[2]`` crosses the
die from the north-west corner to slice 2's west edge through 26 BUFx12f of repair, 797 ps; the
host inputs reach ``u_hsteer`` through 8 BUFx12f in 314 ps over about 250 um. Repair spaces its
buffers about 30 um apart on every long top wire.

Run B: 22:16-22:55
------------------

Placement planned a BUFx12f every 100 um on the host request inputs (along their row channel to
the fence's west edge, as ``host_rd_ready``) and on the scan inputs (along the top channel, down
channel a-b and, for column c, along the row channel above the slice and down channel b-c): 941
planned repeaters against 738. Placement 22:35, tree 22:51, global route 22:55: setup -136.2 ps,
TNS -1,321.0 ps, hold +13.7 ps, 0 overflow. ``scan_in[2]`` left the list of misses. The host
inputs did not gain: the tree stage frees the planned repeaters for its repairs (kept, they stop
repair_timing with ODB-0372 and repair_design with RSZ-3006), and its repair_design put a BUFx12f
between each planned pair::

     1    9.7   13.9   22.4 1477.4 v u_hsteer/plan319_02455/Y (BUFx12f_ASAP7_75t_L)
     1   12.0   14.1   35.2 1512.6 v u_hsteer/wire28592/Y (BUFx12f_ASAP7_75t_L)
     1    9.7   15.2   41.1 1553.7 v u_hsteer/plan319_12454/Y (BUFx12f_ASAP7_75t_L)

Placement estimates every signal wire at the platform's mean, 32.3 ohm/um and 0.173 fF/um. The
top's long wires run on M6-M7 (11.9 and 12.5 ohm/um), and at the mean a 100 um span breaks the
slew limit with margin. The detailed route was stopped.

Run C: 22:55-00:08
------------------

Every top stage estimated signal wires on M6 (``open_top_stage``, commit 1730b90). Placement took
47 minutes (19 before): its repair inserted 15,230, 1,925, 23,615 and 1,306 buffers in four
rounds, and ended at -88.2 ps and TNS -15,310.5 ps (-57.7 and -1,082.6 ps in run B), now on
``host_wr_data`` into ``u_hsteer`` and on ``u_slice0`` into ``u_regs/strays``. The tree stage ended
at -135.8 ps and TNS -22,448.0 ps on paths inside the top logic, where repair had strung ten
BUFx6f of about 21 ps each on one net of ``u_rrarb``::

     2    2.9   14.6   29.2 1192.4 v u_rrarb/wire20293/Y (BUFx3_ASAP7_75t_L)
     2    2.7   10.0   23.3 1215.8 v u_rrarb/load_slew20292/Y (BUFx6f_ASAP7_75t_L)
     2    2.3    9.4   21.3 1237.1 v u_rrarb/wire20290/Y (BUFx6f_ASAP7_75t_L)
     ...
     2    2.0    8.9   20.4 1383.9 v u_rrarb/load_slew20281/Y (BUFx6f_ASAP7_75t_L)

The run was stopped at its global route and the change taken back (commit 80d0810). Why repair
builds such chains on the lower resistance was not found. A trial kept the mean for placement
and estimated on M6 from the tree on (branch ``rc-trial``, cores 0-2 at 3 threads, 00:07-01:05):

===============================  ==================  ==================
Stage (WNS, TNS, hold)           run B               trial
===============================  ==================  ==================
placement                        -57.7, -1,082.6     -57.7, -1,082.6
tree                             -139.0, -830.5,     -26.8, -26.8,
                                 -79.4               -16.7
global route, after repair       -136.2, -1,321.0,   -97.8, -4,855.3,
                                 +13.7               +14.6
===============================  ==================  ==================

The tree stage's repair no longer split the planned chains, and its slack came close, but the
global route's repair did. There the wires are timed on the layers that the router gave them:
on ``host_wr_valid``'s chain only one span of four has a guide on M6, the rest lie on M2-M5, and
repair put a BUFx16f some 20 um after each planned repeater (-75.3 ps); ``scan_in[2]`` came back
at -97.8 ps. The plan holds
only where the router keeps the planned nets on M6-M7, which no command of the router sets per
net; that, and the trial's higher TNS, kept the trial out of the flow.

The route
---------

The top was routed from run B's global route (``grt.odb`` of 22:55, kept aside before run C),
with the stage scripts of commit 80d0810 and the comment-only edits merged after it: detailed
route from 00:08, then the ECO, fill and final stages and the GDS, each stage's own script run
as ``mk/top.mk`` runs it (``make`` would have started from the floorplan again, since the stage
hashes had followed run C).

================================  ==============  ==============================
Detailed route                    15:09-20:02     00:07-01:12
================================  ==============  ==============================
threads                           8               12
violations after each pass        24,284, 7,611,  17,306, 4,158, 3,173, 179, 20,
                                  7,049, 1,615,   8, 8, 5, 5, 2, 1, 1
                                  944, ..., 91
duration                          2 h 49 min      1 h 05 min
stage line                        WNS 65.1 ps,    WNS 44.6 ps, hold -31.5 ps,
                                  hold -31.9 ps   drc 1
================================  ==============  ==============================

The ECO stage started at 01:12 on the detailed route's extraction::

  eco: before: setup -112.9 ps, hold -15.3 ps, 834 slew misses
  eco: after resizing: setup -112.9 ps, hold -15.3 ps, 120 slew misses
  eco: after hold repair: setup -112.9 ps, hold 4.2 ps, 120 slew misses
  eco: 452 new or resized cells to place
  eco: 923 nets to route again

Its reroute of 923 nets runs the router's full passes over the whole top (6,591, 1,240, 7,834,
2,479 violations in its first four, about 15 minutes each) and had not ended when this record was
written. So that the session could judge the routed top, fill, final, the GDS and sign-off ran
beside it on cores 0-4 from the detailed route without the ECO stage (a copy with ``drt.odb`` as
``eco.odb``): fill 02:14, final 02:16 (setup -121.1 ps, TNS -4,267.4 ps, hold -12.3 ps), sign-off
from 02:16.

On that final database (checks run by hand on core 2):

- ``scripts/checks/clock_layers.tcl``: FAIL, 428 clock nets off their layers, trunk wire off
  M6-M7 142.1 um on M2, 193.5 on M3, 200.8 on M4 and 244.0 on M5; leaf wire above M4 21.1 um
  (949 nets and 982.4 um of trunk before). The delay chains' short nets still carry most of it.
- ``scripts/cell_sources.tcl``: 47,397 standard cells: 21,874 synthesised, 941 planned repeaters,
  18,350 repair buffers, 3,090 hold buffers, 1,561 port buffers, 676 clock buffers, 905 in delay
  chains (1,335 before).

Sign-off of 02:16-03:58 on that final database (cores 0-4), a second build folder with the slice's
files linked in::

  SIGNOFF FAIL wce_top (not signed off): 23 passed; failed: drc, lvs, clocks, record; open: routing, slack, electrical, levels

drc and lvs failed only on their stale pending rows ("nothing fails under the pending row ...:
remove the row"), which were removed. IR 0.68%, port skew 35.2 ps. Routing: the one router
violation, an M6 short of ``rr_hit[4]`` with slice 4's obstruction at (251.942, 144.976 um).
Slack: setup -113.0 ps (218 endpoints), output -49.6 ps (``fill4_ready``), hold -15.3 ps at FF
(4 endpoints of ``u_wbus``). Clocks: 407.6 ps of slew on ``u_wbus/bus_valid[2]``'s branch behind
``clkload43`` (6 pins), not traced. Record: cell area 7,274.3 um2 against 6,916.8 and power 13.0
against 116.02 mW of the recorded build. Levels: the folder held no sign-off run of the slice.
Beside it, on the same final: flat timing func SS -112.5 ps (slice ports -50.8 ps), FF hold
-15.3 ps, shift SS pass, shift FF -15.3 ps; scan flush PASS (8 chains, 43,178 flops); SLVT 0.0%.

Open, and what went unchecked
-----------------------------

- Setup on the host request inputs (about -120 ps): the planned repeaters lose their gain to
  repair wherever the router leaves a planned net below M6. Next steps: a routing rule or
  guides that hold the planned nets on M6-M7, and a faster slice clock net, since the slices'
  pins at 486 ps set the top's whole insertion (819.5 ps).
- The clock-gating check of ``host_rd_ready`` moved from -93.7 to about -45 ps and still misses.
- The ECO stage's reroute was stopped by the kernel for memory at about 03:00, in its fifth pass
  (2,479 violations after the fourth): its detailed route held 25.6 GB at 12 threads, beside the
  sign-off (about 8 GB) and the flat check on the same 47 GB machine. The ECO trial of the session
  before stopped the same way at 22 GB. The stage reroutes with the router's full passes over the
  whole top for 923 changed nets; it needs fewer threads, or a reroute held to the changed nets'
  regions, before it can run beside anything else. Its hold and slew repairs are therefore not in
  any routed database.
- The M6 wire estimate's long buffer chains in placement were not traced.
