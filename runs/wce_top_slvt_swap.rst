SLVT swaps on the routed top
============================

Closure issue, finding 8 (SLVT at 0%) and the top's setup row. The top's stages up to the ECO read
LVT and RVT only. SLVT cells share their LVT and RVT twins' footprints and pins, so a swap on the
routed database keeps every wire. Stage ``swap`` (``flow/top/swap.tcl``, ``flow/top/slvt.tcl``),
between ``eco`` and ``fill``, reads the ECO database with its extraction and:

1. swaps every LVT or RVT logic cell on each setup path under +5 ps to SLVT, round by round, the
   clock network and registers excepted (cells ahead of a path's startpoint keep their flavour);
2. swaps the drivers of nets over 98% of the 75 ps slew limit to SLVT, keeping a swap only where
   the net then meets it;
3. puts every swapped cell on a hold path under +4 ps back to its own flavour;
4. stops at 10% of the top's cells, two fifths of the 25% SLVT limit.

Trials on run D's final database
--------------------------------

Run D's final of 2026-12-25 08:02 (no ECO stage) with its own extraction, read as the stage's
input, on the slice's final views; 2026-12-25 17:28-17:36, cores 0-2, 3 threads. The stage's
"before" figures equal run D's sign-off (setup -62.6 ps, 505 slew misses).

============================ ========= ========== ======== ============ ============= ==========
Trial                        Setup WNS TNS        Hold WNS Slew misses  SLVT cells    Leakage SS
============================ ========= ========== ======== ============ ============= ==========
run D, before                -62.6 ps  -4,505.7   +1.5 ps  505          0             0.625 mW
cap 5% (2,470 cells)         -3.3 ps   -27.4      +1.5 ps  490          2,470 (5.0%)  0.933 mW
cap 10%, setup only          +5.3 ps   0.0        +1.5 ps  482          3,466 (7.0%)  -
cap 10%, setup and slew      +5.3 ps   0.0        +1.5 ps  401          3,542 (7.2%)  1.04 mW
============================ ========= ========== ======== ============ ============= ==========

Leakage is the top's own cells at SS (``report_power -corner slow``, the slices' views carry no
power); the top's total at SS went from 42.7 to 43.7 mW. The first round swapped 3,451 cells on
306 paths and left one path under the margin; the second swapped 15. No swapped cell lay on a hold
path under +4 ps. The swapped cells are mostly the repair buffers on the long channel wires
(922 BUFx3, 693 BUFx6f, 665 BUFx4f, 343 BUFx2, 152 BUFx12f) and the read arbiter's late select
(AO222x2, AND2x2).

Of the 311 drivers of nets over the slew target, 76 met it as SLVT; the rest are the BUFx3 drivers
of spans over a slice on run D, which the span rule of the global-route and ECO stages now sizes
(``runs/wce_top_eco_reroute.rst``).

What it does not show: the trials ran on run D's database, not on the release build's ECO
database, and the figures are the flow's OpenSTA on the project's SDC, not sign-off's. The stage's
result on the release build and its sign-off follow in ``runs/release.rst``.

Run D through fill, final and sign-off
--------------------------------------

Run D's routed database (its detailed route of 05:56-06:50, as its no-ECO final) through stage swap
at 3 threads with the slice's routed views (17:41: +5.3 ps, 3,542 SLVT cells), then fill, which
stopped at first with ``DPL-0050 No fillers found for SLVTN`` (SLVT fillers now stand beside
the swapped cells, commit 3c30f8b), and final (17:59): setup -1.5 ps, TNS -3.0 ps, on input port
paths (``host_rreq_unit[23]`` into ``u_hsteer/read_main_unit[23]``, ``fill0_data[12]`` into slice
0) that the swap stage's reading of the detailed route's extraction put over +5 ps. The stage's
setup margin is now +10 ps.

The sign-off of run D with stage swap at +5 ps (``signoff run signoff/wce_top.toml``, from 18:00 on
cores 0-2, in a second work tree at 0862788 with fill's SLVT fillers) passed slack in every mode and
corner; its one slack item that failed was the pending row for the setup miss, which had nothing
left to hold. lvs, routing, clocks, corners, power and ir passed with the SLVT cells.

Release build
-------------

On the release clone's detailed route, stage swap at +10 ps (19:14, 12 threads, commit b69349d):

========================= ========= =========== ======== ============ ==============
State                     Setup WNS TNS         Hold WNS Slew misses  SLVT cells
========================= ========= =========== ======== ============ ==============
detailed route, before    -49.3 ps  -4,338.3 ps +2.3 ps  150          0
after setup swaps         +10.4 ps  0.0         +2.3 ps  136          3,853
after slew swaps          +10.4 ps  0.0         +2.3 ps  78           3,895 (7.9%)
========================= ========= =========== ======== ============ ==============

The first round swapped 3,838 cells on 349 paths, the second 15 on one path; 42 of 91 slew drivers
met the target as SLVT; no swapped cell lay on a hold path under +4 ps. Sign-off's figures on this
database are in ``runs/release.rst``.
