wce_slice: clock tree, slew margin, clock layers and band pins (2026-12-24)
===========================================================================

Runs: ``make slice-place`` (floorplan 15:16 to placement 15:42), ``make slice-cts`` (16:03),
``make slice-grt`` (16:19; its final route session, ``flow/slice/grt_repair.tcl``, ran again alone
on the stage's ``grt_sized.odb`` at 16:33 after the guide fix below, with the same figures),
``make slice-abstract-routed`` (detailed route 16:36-18:33, bands 18:34, routed views 18:36),
``make slice-final slice-abstract`` (ECO 18:56, final 19:01, views 19:03) and the whole sign-off
run of 19:04-19:22, all on cores 0-5 with 6 threads, from the synthesis of 2026-12-23 21:10
(RTL unchanged).
Trials of the tree ran from the placed slice of 2026-12-24 03:55 and 15:29 in scratch folders
of the build. Figures at SS unless named; "estimate" means placement or global-route parasitics.

Clock tree
----------

The tree builder runs with insertion delays on by default. It sorts the sinks of each clock net
into those with an insertion delay, which for it includes every clock gate, and registers, and
builds two trees at the root::

  [INFO CTS-0011]  Clock net "clk" for macros has 116 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 953 sinks.

Its latency balancer then pads the register tree and the early gates with chains of delay
buffers, estimated from its own wire model rather than timed. On the tree of 03:57 the free
registers sat behind 12 BUFx12f in series (``delaybuf_47`` to ``delaybuf_58``) and u_logst's
gates behind eight more. At the tree stage the gated registers arrived at 440.7-556.7 ps, the free
ones at 411.0-469.4 ps, and the SRAM clock pins at 314.7-375.6 ps, some 100 ps ahead of the
registers, since each SRAM's gate drives only its clock buffer. The SRAMs were thus on the gate
tree, not the register tree.

We now build one tree (``-no_insertion_delay``), so gates, SRAM gates and registers are sinks
of the same tree. A gated branch is then three cells deeper than a free one (gate, the gated
tree's root buffer and a level), 210 to 316 ps for free branches against 315 to 403 ps for gated
ones in the first trial. ``balance_branches`` (``flow/common/clock.tcl``) brings every branch to
the 90% quantile of the branch means: a BUFx2 goes in front of each early branch's root (the
gate's clock pin, or the driver of a free branch, which first gets a driver of its own where it
shares a net with gates or further buffers), one per branch in the first round, then as many as
the branch's measured step calls for, each round legalised and timed afresh. Late SRAM gates may
hang one level up the tree; none needed to.

Three faults showed in the trials and are fixed in the procedure: taking out the gated trees'
root buffers left the largest gates at 48-82 ps of slew (dropped); the first buffer of a branch
also eases its root's slew, so it reads short, and steps measured from it took branches 130 ps
past the target (steps now come from the second buffer on); and register names with escaped
brackets were not found by the timer when passed as a list (``STA-0363``, ``RSZ-3015``), which
left 17 free branches unsplit and delayed whole subtrees.

=================================  ===================  ===================
tree stage, SS, estimate            03:57 (before)       16:03 (after)
=================================  ===================  ===================
register arrivals                   411.0-556.7 ps       377.7-435.4 ps
register arrivals, 5-95%            (not kept)           384.7-407.5 ps
SRAM clock pins                     314.7-375.6 ps       382.7-402.7 ps
delay buffers                       builder's chains     438 BUFx2
hold buffers at the tree stage      1,564 (tree record)  2,505
=================================  ===================  ===================

The hold buffer count rose: 2,505 at the tree stage and 121 more at global route, 2,626 in all.
Hold repair found 1,685 endpoints short before it; we did not analyse which paths they are.

Clock latency of the views
--------------------------

The top's delay chains follow the slice's insertion in its views. Register arrivals as the
views carry them (``flow/slice/clock_arrivals.tcl``: 4,521 flops, extracted wires, no derates):

======  ===========================  ===========================  ===========================
corner  routed views of 05:00         routed views of 18:36        final views of 19:03
======  ===========================  ===========================  ===========================
SS      375.3 / 407.0 / 476.3 ps      321.3 / 346.8 / 385.3 ps      321.3 / 346.8 / 385.3 ps
TT      278.3 / 299.5 / 354.1 ps      237.8 / 256.8 / 290.4 ps      237.8 / 256.8 / 290.4 ps
FF      221.3 / 239.4 / 285.5 ps      188.8 / 205.7 / 236.7 ps      188.8 / 205.6 / 236.7 ps
======  ===========================  ===========================  ===========================

(min / mean / max.) The mean at SS is 60.2 ps shorter than in the views the top was built on,
and the spread 64.0 ps against 101.0 ps. Sign-off's own figure is the same mean,
``clock_arrival_core_clk_func_SS_ns`` 0.3467.

Chain-index slew
----------------

The 19 pins of the sign-off of 06:49 were not on the match keys. On the routed slice of 04:59,
before the ECO, 367 pins in 141 nets missed 75 ps, most in u_cidx: 53 INVx1 that restore a
stored unit bit from its flop's QN and drive the merge read mux (AO22 and AO221 chains of
``mk_unit``) some 20 um away, up to 99.7 ps. Three bits of the link key (``lk_unit[1]``, [24],
[25]) were among them, their INVx4 drivers at 70-71 ps with loads past 75 ps; no read key bit
was. The global-route repair had held them to 71.3 ps (5% margin), and the
detailed route's detours through the crowded compare logic took them to 103 ps; the ECO then
repaired them on extracted wires, and the nets that it routed again came out long once more.
The RTL is unchanged.

The global-route repair now keeps 20% back (60 ps), and its setup repair keeps the buffers that
slew repair put in: with buffer removal on, the stage ended with 132 slew misses, up to 255 ps on
scan-enable branches (``u_logst/hr_rvalid$_SDFF_PN0_/SE``), against 0 now.

The ECO then found 38 slew misses on the routed slice of 18:34 (367 before) and ended with 2 on
its own extraction. Sign-off passes slew at every corner: worst 74.9 ps at SS
(``u_cidx/_09174_/C``), 59.1 ps at TT, 54.7 ps at FF.

Clock layers
------------

The router takes ``set_routing_layers -clock`` only for clock nets that drive no register
clock pin, and it counts a clock gate's pin as one, so every net into a gate took the signal
range: ``clknet_leaf_3_clk`` had 101 um of M4 guides. The flow's own classification (Liberty's
``is_register_clock``) differed from the check's as well. ``place_clock_guides``
(``flow/common/clock_layers.tcl``) now sorts the clock nets by the check's rule and moves their
guides after the last route: trunk guides from M2-M4 up to M5-M6 with the via stacks kept, and
extended to M6, in every gcell that a pin's box meets; leaf guides from M5-M6 down to M3-M4. A
net whose raised guides would leave a piece apart keeps its own. The detailed route of 16:21
stopped on the first version, which kept the stack only in the gcell of a pin's centre::

  [ERROR DRT-0218] Guide is not connected to design for net clknet_0_u_asm\/_3008_

That driver pin spans two gcells. The router also leaves its guides where its repair passes find
that cheaper (the leaf nets of 04:57 had 308 um on M6 with no guide there), so after the detailed
route and after the ECO's route, clock nets with wire off their layers by the check's measure lose
their wires and route again, at most twice.

The check still fails on the routed and the final database (317 nets). The off-layer wire by
the check's measure, final database of 19:01::

  trunk  M2   75.9 um   M3  119.0 um   M4  273.9 um    (M5 1303.6, M6 1744.0)
  leaf   M5    8.1 um   M6  341.0 um                   (M2 3376.7, M3 3133.8, M4 763.5)

Of the 468.8 um of trunk wire, 96.3 um lies on the nets between the balancing buffers, which are
trunk by the check's rule but join cells a few um apart, and most of the rest in segments of
0.5-2 um inside pins' gcells, where the via stack lands (the check's landing allowance is
0.5 um, a gcell 0.57 um). Of the leaf wire, 304 um lies in segments of 5 um or more on M6 over
the SRAM row: the builder's leaf clusters (30 um across) take flops on both sides of an SRAM,
which blocks M1-M4. The router's own reroute rounds took the off-layer nets from 379 to 318 in
30 minutes and cannot remove either kind, so the ECO no longer runs them. Before: 556.2 um of
trunk and 331.5 um of leaf wire off their layers.

Band pins
---------

``set_pin_length`` stood in the floorplan, and placement places the pins again at the default
length; stage bands then drew them to the core's edge. Placement now sets the length before it
places the pins, from the database's die and core edges (0.564 um east, since the core's edge
lies on the site grid, and 0.54 um south), and stage bands only checks the pins. On the placed
database of 03:55, whose pins are short, the check stops::

  Error: bands.tcl, 38 bands: 384 pins end short of the core's edge, first cfg_enable

SLVT
----

SLVT cells are open to setup repair on the global routes alone (``setup_with_slvt``); slew and
hold repair and the ECO keep off them. Fill takes SLVT fill too, since the filler placer needs
fill of every implant that the rows hold (``DPL-0050 No fillers found for SLVTN``). The final
database has 0.5% SLVT of 35,922 standard cells (``scripts/checks/slvt_share.tcl``: PASS). At TT,
with the final SPEF, the leakage is 1,317.8 uW with them and 1,314.5 uW with the same cells (and
fill) as LVT: SLVT costs 3.3 uW, 0.25%.

Before and after
----------------

=====================================  =======================  =======================
figure                                 sign-off 06:49 (before)  sign-off 19:22 (after)
=====================================  =======================  =======================
setup at SS (func)                     +3.8 ps                  +5.0 ps
hold at FF                             +3.2 ps                  +7.6 ps
port skew at SS (limit 58.8 ps)        55.3 ps                  24.2 ps
clock slew at TT (limit 45 ps)         41.4 ps                  38.0 ps
data pins over 75 ps at SS             19 (worst 88.4 ps)       0 (worst 74.9 ps)
register arrivals at SS, views         375.3-476.3 ps           321.3-385.3 ps
clock trunk wire off M5-M6             556.2 um                 468.8 um
clock leaf wire off M2-M4              331.5 um                 349.1 um
hold buffers (tree and global route)   1,564 (tree record)      2,626
SLVT share, final                      0.0%                     0.5%
standard cells, final                  34,560                   35,922
cell area (sign-off)                   4,719.8 um2              4,832.3 um2
power (sign-off, bench workload)       12.841 mW                13.388 mW
router violations after the ECO        0                        0
=====================================  =======================  =======================

The sign-off run of 19:22 (``build/signoff/wce_slice``) ends ``SIGNOFF FAIL``: 28 passed, failed
electrical and record. Electrical fails only on the pending row for slew, under which nothing
fails now (``nothing fails under the pending row wce_slice:electrical:slew/*: remove the row``).
Record fails since cell area and power moved more than 2% from ``runs/signoff.csv``
(4,832.3 against 4,719.8 um2, 13.388 against 12.841 mW): the delay buffers of the balanced tree,
the hold buffers and the wider slew repair. Clock power is 2.42 mW of the 13.39.

Not checked or open
-------------------

- The clock layer check fails (above). A tree whose leaf clusters keep to one side of the SRAM
  row, and balancing buffers that sit on the leaf side of their branch, would remove most of it.
- The hold buffer count rose by 1,062 and was not analysed.
- The slice's worst data slew at SS is 74.9 ps, 0.1 ps under the limit.
- Nine router violations were left by the detailed route of 18:33; the ECO's route cleared them.
- The tree was trialled on the placements of 03:55 and 15:29, not on others; the branch balance
  was judged on placement estimates (377.7-435.4 ps at SS) and on the extracted views.
- Not run here: ``make checks`` beyond the floorplan check (14 of 14 PASS), the clock layer check
  and the SLVT share; flat timing with the top.

Notes moved from the flow scripts
---------------------------------

``flow/slice/grt.tcl`` noted that the buffer removal of setup repair took the scan enable's
branches to 255 ps, which is why setup repair after the global route keeps the slew repair's
buffers (``-skip_buffer_removal``). The comment named no run; the chain-index slew section above
has the figures of 2026-12-24.
