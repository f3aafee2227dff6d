Slice ECO between detailed route and fill (2026-12-24)
=====================================================

This ECO was a trial on a copy of the build of 2026-12-23 22:10. It entered the main chain on
2026-12-24 (commit ac4f6a0, ``runs/wce_pin_access.rst``), where it runs on stage ``bands``; the
patch that held it beside the main chain is gone from the tree, since the main chain now carries
its changes. The figures below are of the trial: a copy of the build, and sign-off runs of that
copy with the pending rows for the closed items removed.


``flow/slice/eco.tcl`` (procedures in ``flow/common/eco.tcl``) runs on ``drt.odb`` with the
extracted routes (``drt.spef``) and writes ``eco.odb``, which fill now reads. The run below is
on the detailed route of 2026-12-23 22:10 (34,471 cells), on cores 0-3 with 4 threads.

Causes, read from sign-off's reports of 2026-12-23 22:19
-------------------------------------------------------

- Setup, -5.0 ps at SS on 3 endpoints, rd_unit to cursor_entry: the path crosses two RVT buffers
  on long nets, u_cidx/wire18678 (BUFx12, 83 ps) and u_rdp/rebuffer16356 (BUFx6f).
- Hold, -3.1 ps at FF, cfg_watermark[1] to u_csr/watermark[5]: the five configuration inputs meet
  in one OR5 ahead of the flop. At FF their hold slacks were -3.1, -1.6, -0.4, -1.8 and 0.0 ps;
  at SS their setup slacks 40.2, 34.1, 29.7, 31.6 and 26.6 ps. Watermark bits 0 to 2 held 1.4 to
  2.8 ps.
- Port skew, 62.0 and 60.2 ps against 58.8 ps: u_logst/g_bank[2].bank_row[7] and
  u_cidx/unit[3][19], both scan-chain ends (scan_out) behind an RVT clock gate (ICGx2) that adds
  37 to 46 ps to its branch.
- Slew, 355 pins at SS: 146 nets. 116 have an RVT driver; most are INVx1, AO22x1 or a flop's QN
  driving some 20 um. The worst, 171.3 ps, is a scan-enable branch: 20.6 fF of wire from a
  BUFx12f at (179, 33) um to flops at (111, 72) um, whose far end the wire's resistance slows.

What the ECO does, in order
---------------------------

1. Flavour swaps (RVT to LVT; no outline or pin changes, so no placement or routing): the cell on
   the worst setup path whose swap gains the endpoint most, until setup keeps 5 ps (3 cells);
   the clock gate of each port register more than 55.8 ps after the mean arrival (2 gates); the
   RVT driver of each net over the slew limit where the swap alone brings the net under 72 ps
   (87 of 116).
2. Stronger drivers: the narrowest wider twin that brings a net under 72 ps (51 of 59 drivers).
3. Hold: the capture flop u_csr/watermark[5] becomes LVT (setup +8.2 ps, hold unchanged), then a
   BUFx2 LVT goes ahead of the load pin nearest each failing endpoint that keeps 26 ps of setup
   (4 buffers, endpoints watermark[5], [1], [0], [2]; hold margin 4 ps).
4. repair_design with no margin buffers the nets that no driver serves: 12 buffers in 8 nets,
   the scan-enable branches among them. Nets that repair changes are estimated from placement
   (``est::set_parasitics_src placement``); every other net keeps its extracted parasitics.
5. Cells with unchanged footprint are locked for detailed placement; new and resized cells keep
   one site clear each side (67 cells, 130.7 um moved in all, 17.0 um at most).
6. The 199 nets whose pins changed or moved lose their wires, with one more net (below), and are
   routed again: global route incremental, then detailed route on the routed database.

Detailed route and DRT-1231
---------------------------

The first two runs (23:33 and 00:06) stopped in the router's second pass with
``[ERROR DRT-1231] Pin u_logst/g_bank\[5\].bank_row\[2\]$_DFFE_PP_/SI does not have access point``,
30 minutes in. The net on that pin had kept its wires; padding the moved cells did not change the
stop. With that net's wires destroyed as well (as ``signoff help closing`` advises), the third
run routed clean: 2,664, 352, 239, 42, 19, 19 and 0 violations over its passes, 27 minutes of
detailed route and 32 minutes in all (00:36-01:08). Cells: 34,471 to 34,487 (+16 buffers),
92 flavour swaps, 51 resized cells.

Sign-off, before and after
--------------------------

Before: ``signoff run signoff/wce_slice.toml`` of 2026-12-23 22:19 (main). After:
``taskset -c 0-3 signoff run signoff/wce_slice.toml --only slack,clocks,electrical,routing,drc,lvs
--out <build>/so -j 4`` at 2026-12-24 01:11 on fill and final of the ECO's database; slack and
clocks passed every item there and failed only on the pending rows that this change removes. With
those rows removed, ``--only slack,clocks,electrical`` at 01:24 passed slack (36 of 36 items) and
clocks (10 of 10), and left electrical open on its one remaining row.

=============================== ========================= ==============================
Item                            Before                    After
=============================== ========================= ==============================
setup, func SS                  -5.0 ps (3 endpoints)     +0.5 ps (cursor_entry[0])
hold, func and shift FF         -3.1 ps (watermark[5])    +3.8 ps (watermark[3])
port skew, func SS              62.0 ps (2 registers)     53.4 ps (g_bank[2].bank_row[7])
slew, SS                        355 pins, 171.3 ps        20 pins, 80.1 ps
slew, TT and FF                 21 pins                   0 pins
routing, drc, lvs               pass                      pass (0 markers)
wire length                     265,947 um                266,205 um
vias                            374,630                   375,646
=============================== ========================= ==============================

Open
----

- 20 pins on 10 nets over 75 ps at SS (worst 80.1 ps at u_cidx/_11217_/A); TT and FF have none.
  Three of the nets were over the limit before the ECO (u_cidx/_02229_, net6509, lk_unit[27]),
  and the ECO's figures on the extracted routes had them under 72 ps; the other seven were under
  the limit. The detailed route rerouted several of them beside the changed nets, and their wire
  capacitance rose by up to 14% (net11844 7.48 to 8.20 fF, u_cidx/_02229_ 4.81 to 5.49 fF). Six
  have RVT drivers: in STA on the final database's own extraction (SS, signoff's libraries),
  swapping those six to LVT leaves 6 pins over, on the four LVT-driven nets (worst 79.1 ps at
  u_cidx/_08305_/C), with setup still +0.5 ps. Those four need a stronger cell and a route. A
  flavour-swap pass on the re-extracted routes at the end of the ECO, and a second round for the
  rest, are the next step; neither is in this change.
- Setup keeps 0.5 ps at SS on the chain-index match loop; the ECO's estimate before routing was
  5.0 ps.
- In flow mode the scan_en paths read -55.0 ps after the ECO: the flow's SDC times scan_en at the
  functional clock, which neither sign-off mode does (func holds it at 0, shift runs at 10 ns).
- Path searches after repair_design's edits, and on a path found before a cell swap, crashed this
  OpenSTA build (an edge-table assertion); the ECO therefore runs repair_design last and fetches
  paths again after each swap.

Notes moved from the flow scripts
---------------------------------

``flow/slice/eco_swaps.tcl`` gave the ECO's trial of 2026-12-24 00:36 as its reason. That trial
left 20 pins over the 75 ps slew limit on ten nets that the detailed route had rerouted beside the
changed ones, and six of the ten had RVT drivers. This is why the flavour swaps run once more on
the routed ECO database.
