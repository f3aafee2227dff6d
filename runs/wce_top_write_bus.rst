wce_top: the shared write bus, the program-stage trial and the rebuilt top
===========================================================================

Question: how much of the top's route does the shared write-data bus (Design review S6) take out
of channel a-b, and what do the top's flow fixes of 2026-12-23 (scan order, VSS rows, reset
clocks) give on the rebuilt slice?

Runs
----

All of 2026-12-23, cores 9-14, 6 threads, ``make top`` in a build folder of the rebuild:

- Trial P, with a program stage for each slice (``wce_pstage``, Design review S10) on the slice
  views of 07:48: top synthesis 07:50, floorplan to global route 08:01-08:38 (first placement
  at 07:52-08:00 stopped at legalisation).
- Run B, the shared write bus without the program stages (commit ``4165eb5``'s RTL) on the slice
  views of 08:28: synthesis 08:41, floorplan 08:42 to global route 09:07, then detailed routing,
  fill and final.

What the tool said
------------------

Trial P, the program stages moved to their ports before legalisation::

  [INFO DPL-0034] Detailed placement failed on the following 986 instances:
  [INFO DPL-0035]  u_pstage5/entry_data\[1\]\[35\]$_DFFE_PP_
  [ERROR DPL-0036] Detailed placement failed.

The 3,136 cells of the eight stages do not fit the 2.4 um band along the south edge, which the
port buffers of the program ports already fill there. Placed by global placement instead, the
stages spread along channel a-b (x 207.7-284.9 um, y 0.8-283.8 um), and the first global route
overflowed far more::

  Total         13129199       2076712           15.82%            38 / 49 / 154115

Run B, first global route with the slice master shown as CORE (09:07)::

  Total         13176324       1528647           11.60%            23 / 17 / 24277

against ``Total 13108030 1618806 12.35% 25 / 22 / 44188`` (trial B of
``runs/wce_top_route_m7.rst``) and 44,759 on the top of 04:32. The congestion map
(``doc/images/wce_top_grt_congestion.png``, drawn by ``flow/top/congestion_map.py``) shows the
band under the notch clear and what is left in channel a-b, rows 0 and 1: the program streams of
slices 0, 1, 3, 4, 6 and 7 run down that channel to their ports on the south edge, beside the
host, read and status nets of slices 3 and 4.

Timing after the tree (09:04, propagated clocks, SS)::

  Startpoint: u_slice2 (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_rrarb/grant_held[5]$_SDFFE_PN0P_
                             -199.2   slack (VIOLATED)

The worst paths all run from a slice's ``rr_valid`` into the read arbiter's grant, a new review row
(Design review S11). The write side no longer appears: the top sends on a registered ``in_ready``
(Design review S9).

The top's grt and drt stages read the SDC without ``::clock_tree_built``, so their timing lines in
``runs.txt`` and ``grt_setup.rpt`` use ideal clocks (grt 09:07: -424.2 ps from an ``axil_clk``
register with an ideal launch). The layout is not affected, since no repair runs at an overflow
above 500 gcells; the record of these stages' timing is not a figure of this run.

Decision
--------

The program stages are out of the RTL again (commit ``4165eb5``); they need room beside the
program ports, a floorplan change. Channel a-b still carries more nets than its tracks, so the
detailed router runs its first pass alone on run B.
