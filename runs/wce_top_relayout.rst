New layout of the top: port skew, channel a-b's corner and the program bands (2026-12-26)
==========================================================================================

Issue "New layout of the top": the top of 2026-12-26 17:41 (commit 500e113) failed ``clocks``
(port skew 191.2 ps at the taken registers of slices 0 to 5) and ``lvs`` (three M2 shorts at
``u_slice4``'s north-west corner), and fell behind the release build on router violations (11
against 1) and data slew (100 pins over 75 ps at SS, worst 228.1 ps, against 78 and 107.5 ps).
Three flow changes before the route and three in the ECO stages after it, one new layout of the
top from its floorplan on the slice's routed views of 14:27, one whole sign-off and the hand-off
set. The build folder was the one of the session
before (``build`` → ``/var/cache/huai-wce/b-main``); all top stages ran at 12 threads on cores
3-14, checks and the hand-off on cores 0-2.

Causes, read on the databases of 2026-12-26
-------------------------------------------

Port skew.
  The builder took the twelve taken registers among its 1,235 register sinks (net
  ``clk_regs``). They stand below their slices' program pins, 100 to 190 um from the top logic,
  and the branch to them ran through nine wire repeaters down channel a-b: on the final
  database at SS with the final SPEF, ``port_program_taken[2]``'s clock came at 831.1 ps, the
  others of slices 0 to 5 at 640.6 to 801.1 ps. Their input paths from ``prog<n>_ready`` then
  took up to 16 hold buffers each, which stood in the program bands.

Data slew.
  Of the 100 pins over the limit at SS, 31 were on nets of ``u_slice0``'s program outputs.
  ``clear_slices`` moves a cell over a lowest-row slice north across that slice, since the band
  below holds the program port buffers; a buffer that repair puts at a program pin, 0.3 um inside
  the slice's edge, therefore went 80 um north into the row channel, and its net ran up over the
  slice and back: ``u_slice0/prog_data[55]`` → ``wire37595`` at (218.8, 84.8) um → ``wire37594``
  at (205.5, 1.4) um → ``output1037``. The global-route database held 16 such nets, all of slice
  0 (a probe of each slice's program-pin nets for a cell more than 10 um above the slice's bottom
  edge).

Shorts at ``u_slice4``'s north-west corner.
  All 11 router violations lay within 1.2 um of the corner of ``u_slice4``'s obstruction (x
  251.89 um, y 174.9 um). Each net in them runs up channel a-b and turns east to a repeater in
  the first rows above the slice's halo: ``wire7951``, ``wire27964``, ``u_regs/wire22897``,
  ``u_regs/wire11420``, ``wire14703``, ``wire14225``, ``wire29385``, ``u_regs/wire28071``, at
  x 250.5 to 254.0 um and y 175.5 to 177.7 um. 691 cells stood in 244-260 x 174-182 um, most of
  them repeaters and fill.

Changes
-------

=========================================== ================================================
Change (commit)                             What it does
=========================================== ================================================
Port registers beside the slices (78f7563)  Stage ``cts`` takes every port register that feeds
                                            one slice and stands within 15 um below that
                                            slice's bottom edge off the builder's sinks, hangs
                                            it on the slice's clock net, and grows a chain of
                                            BUFx4 until it meets the top flops' mean, as the
                                            reset registers do. The stage then reports every
                                            port register's offset from that mean.
Channel a-b's mouth (78f7563, 74f2344)      A hard placement blockage over 2.7 um of rows above
                                            ``u_slice4``'s halo, from 1.8 um west to 4.5 um
                                            east of its north-west corner, stopping at the
                                            channel's taps.
Buffers at a program pin (78f7563)          ``clear_slices`` moves a cell within 4 um of a
                                            lowest-row slice's south edge south, into the band.
=========================================== ================================================

A trial of the first box (1.5 um west of the corner, from the slice's top edge) on the detailed
route of 17:35 stopped in ``check_placement`` (DPL-0033): it covered the end caps of channel
a-b's halo rows. The box of 74f2344 legalised the tree database of 16:02 with 4.2 um of largest
displacement and a clean check. A second trial on that detailed route, moving the corner's cells
and routing again the 891 nets whose pins' box met 245-260 x 170-182 um, reported DRT-1231 (no
access point on ``u_rrarb/second_data[21]``'s scan input) and was still in its first pass over
the whole die after 10 minutes at two threads; it was stopped, and the new layout was routed whole
instead.

Layout
------

From the floorplan at commit 74f2344, with the ECO stages at daa182d (``build/wce_top/runs.txt``;
the WNS and hold of a stage are its own in-session figures, not sign-off's):

========= ============ ========== ========== ============ =========================================
Stage     Ended        WNS (ps)   Hold (ps)  Overflow     Note
========= ============ ========== ========== ============ =========================================
place     12-26 20:29  -63.5      -34.1      \-           40,281 cells (40,284 before)
cts       12-26 20:41  -58.2      +10.0      \-           -68.2 ps before; six port-register chains
                                                          at -8.0 to +10.6 ps from the top flops'
                                                          mean; all 843 port registers within
                                                          29.0 ps of it after repair
grt       12-26 20:49  -29.0      +14.6      0            -38.5 ps before; no program-pin net
                                                          leaves its band (16 before)
drt       12-26 22:08  +93.9      -21.5      drc 15       all 15 on one net, none at ``u_slice4``'s
                                                          corner
eco       12-26 23:53  (see below) +0.6      drc 0        one M7 run moved, six LVT cells to RVT
swap      12-27 00:07  +10.1      +2.6       \-           4,528 cells SLVT (9.0%), three of them on
                                                          ``u_slice2``'s clock pin
final     12-27 00:09  +3.9       -5.6       \-           50,545 cells
========= ============ ========== ========== ============ =========================================

The detailed route took 76 minutes (20:52-22:08): 18,386 violations after its first pass, 15
from the seventh to the twelfth. All 15 were shorts on M7 between ``u_regs/net30891`` and VSS at
x 455.872-455.904 um, one at each of ``u_slice4``'s M6 straps from y 97.8 to 173.6 um: the net's
83 um run over the slice lay on the edge column of a VSS stack from the slice's straps to M9.
The corner of ``u_slice4`` was clean.

ECO
---

The eco stage's former path repaired hold everywhere and routed every net again. Its first run
on this route, started 22:12, had 1,005 new or resized cells and was stopped after 9 minutes in
its first pass. Three changes followed, each tried on the detailed route of 22:08:

1. Hold buffers at the failing pins and an ECO route of only the changed nets and the violation
   net (1734e59): the route's first pass over the die rose to 593 violations, the second left 575,
   and it stopped on a pin without access point (DRT-1231) and began again at 961. Stopped.
2. Hold by RVT twins, which move no wire (6731cd4): four LVT buffers and two gates; hold at
   ``u_slice2/prog_ready`` (-3.9 ps on the route's extraction) has only RVT buffers on its path.
3. The M7 run moved to a free track by a metal edit in stage eco, and SLVT on ``u_slice2``'s
   clock-pin buffers in stage swap (daa182d). The run went from x 455.888 to 455.184 um, 11
   tracks west, clear of the stack; its M6 stubs at y 94.992 and 176.144 um shortened or grew
   along their rows. The clock swaps took the worst hold on the route's extraction from -3.9 to
   +2.6 ps (``u_slice2_clkdelay26939``, ``u_slice2_clkdelay26933``, ``wire26110``).

A partial sign-off of the final database of 23:37 (before change 3, stopped after coverage) read
hold -3.6 ps at FF at ``u_slice2/prog_ready`` and +0.9 ps next; that is what change 3 answers.

The eco stage's line in ``runs.txt`` reads -1,259.3 ps of setup: it is the session's state after
the cell swaps, whose nets the timer then estimates from placement. The saved database with the
route's SPEF reads -79.0 ps, as before the swaps (a separate OpenSTA session), and stage swap
takes it to +10.1 ps.

Sign-off
--------

A first ``signoff run --record`` of the final database of 00:09 (00:13-00:29, cores 3-14) was
stopped after its routing check: ``clocks`` and ``routing`` found nothing under their pending
rows and failed only on those rows. The rows went, and the whole run began again.

``signoff run --record``, 2026-12-27 00:30-01:35, cores 3-14: **SIGNOFF OPEN wce_top (not signed off): 29 passed; open: electrical**.

=========== ==================================================================================
Check       Result
=========== ==================================================================================
slack       30 of 30: setup +10.2 ps (func, SS), hold +10.3 ps at SS and +3.0 ps at FF; shift
            hold +1.3 ps at FF
clocks      13 of 13: port skew 29.2 ps at SS, 24.7 ps at TT, 22.1 ps at FF (limit 58.8 ps), worst at ``u_pstage6/entry_data[0][18]``; 0 of 786 port registers over; clock slew at TT 35.2 ps
electrical  OPEN: 48 data pins over 75 ps at SS, 22 at TT, 16 at FF, worst 135.7 ps at
            ``wire29531/A`` and 135.2 ps at ``wire36940/A``, both on north-south spans over
            ``u_slice4`` near x 485 um
routing     6 of 6: no router violation, no short
lvs         7 of 7
drc         3 of 3: 0 violations; 162,148 markers in 20 rules that stock blocks break too, not judged; the deck ran on 570 of 2,850 windows
ir          2 of 2: 1.378% (VDD), 1.423% (VSS) against 1.7%
power       4 of 4: 120.6 mW at TT on the workload
others     lock, size, design, placement, structure, grid, equiv, bench, macros, crossings,
            coverage, parasitics, corners, exceptions, constrained, sdc, gatesim, rtl, mutants,
            levels, goals, faults (11 of 11) pass; record N/A (18 figures written to
            ``runs/signoff.csv``)
=========== ==================================================================================

Against the issue's bars: ``clocks`` and ``lvs`` pass; router violations 0 (bar: at most 1);
data pins over the slew limit at SS 48 (bar: at most 78) but worst 135.7 ps (bar: at most
107.5 ps), so data slew misses its bar on the worst pin. The worst spans run over ``u_slice4``
from the row channel at y 93 um to the top logic at y 176 um; the driver of the second,
``wire36941``, is a BUFx16f in SLVT already.

Hand-off and checks
-------------------

``make handoff`` (00:12-00:22, core 0): both sets written at commit daa182d; the slice's
abstract covers 1,530,622 routed points, and the four SDC files load without warnings
(``check_sdc: PASS``). The slice's LEF, Liberty and netlist carry ``prog_read_taken`` and
``prog_program_taken``.

The top's targets of ``make checks`` (00:13-01:06, cores 0-2):

================== =================================================================
Check              Result
================== =================================================================
clock slew at SS   FAIL: 53 of 12,604 clock pins over 45 ps, worst 66.2 ps at
                   ``clkbuf_4_2_0_u_hsteer/_4150_/A`` (52, 67.7 ps before)
clock layers       FAIL: 405 nets; 493.0 um of trunk off M6-M7, 23.3 um of leaf above M4
clock figures      PASS; register latency 477.6-675.8 ps at SS
SLVT share         PASS, 9.0% of 50,545 cells
reset X-check      PASS, 43 control outputs known in 200 cycles
scan flush         PASS, 8 chains, 43,186 scan flops
floorplan figures  PASS
flat timing        PASS: func setup +5.4 ps at SS, hold +10.3 ps at SS and +7.3 ps at FF;
                   shift hold +27.4 ps at SS and +8.7 ps at FF
================== =================================================================
