Release build from a clean clone
================================

The release build runs ``make signoff`` in a fresh clone of the repository, with ``build`` linked
to an empty folder (``/var/cache/huai-wce/b-rel``), on this machine.

First attempt, 2026-12-25 11:03, commit a9897be
-----------------------------------------------

``make signoff`` built the top's synthesis first (the prerequisites of ``signoff`` ran in the order
the included makefiles named them) and then stopped at the top's floorplan::

    [ERROR ORD-0001] build/wce_slice/abstract_routed/wce_slice.lef does not exist.
    Error: floorplan.tcl, 6 ORD-0001
    make: *** [mk/top.mk:75: build/wce_top/floorplan.odb] Error 1

The top's stages hashed the slice's routed views but did not name them as prerequisites, so in a
build folder without them nothing built them; in the working build folders they stood from earlier
runs. Fix (commit 09c2f83): each top stage's hash depends on the slice's routed views, the top's
sign-off on the slice's final views, and ``signoff`` runs the slice's sign-off first.

Second attempt, from 2026-12-25 11:06, commit 09c2f83
-----------------------------------------------------

``make slice-signoff slice-abstract`` on cores 0-5 (the slice's pinned six threads), while the top's
runs of the day used cores 6-14. The slice repeats its build of 2026-12-24 stage for stage:

========= ===== ======== ========= ========= ======== ===================================
Stage     End   WNS      TNS       Hold WNS  Cells    Build of 2026-12-24
========= ===== ======== ========= ========= ======== ===================================
place     11:18 +0.2 ps  0.0 ps    -23.7 ps  30,989   the same
cts       11:22 +1.4 ps  0.0 ps    +10.8 ps  34,852   the same
grt       11:28 +5.7 ps  0.0 ps    +15.0 ps  35,922   the same
drt       13:23 +29.1 ps 0.0 ps    -11.1 ps  35,922   the same, 9 router violations
eco       13:40 +5.4 ps  0.0 ps    +7.6 ps   35,922   the same, 0 router violations
final     13:42 +1.1 ps  0.0 ps    +7.6 ps   35,922   the same
========= ===== ======== ========= ========= ======== ===================================

The final netlist and DEF are byte for byte those of the build of 2026-12-24 (SHA-256 of
``final.v`` and ``final.def``); the SPEF differs only in its date line. The detailed route took
11:28-13:23 at six threads.

Sign-off of the clone's slice, 13:43-13:57 on cores 0-5: **SIGNOFF PASS** wce_slice, 30 passed;
not applicable: frozen, antenna, rebuilt, levels. The final views and their abstract cover check
followed at 13:59 (``abstract_cover: PASS``).

The top is not built in the clone yet: its build (about 3 hours at 12 threads on cores 3-14) and
sign-off follow in a session of their own, with ``make signoff`` at the release commit, which finds
the slice's stages current by their content hashes.

Top, from 2026-12-25 14:53
--------------------------

``make signoff`` at commit f33e71f ran the slice's sign-off again (SIGNOFF PASS, 15:06) and
started the top: synthesis, floorplan 15:07, pdn 15:08, scan 15:09, place 15:26 (-57.7 ps, TNS
-1,053.7 ps, 39,952 cells, as run D). Commit 783b3f8 (spans over a slice) then changed the
global-route and ECO stages and the top's makefile, so make was stopped at 15:27 in the tree stage,
the clone pulled 783b3f8, and ``make top-gds`` went on from the tree stage; the stages before it
keep their content hashes at 783b3f8.

========= ===== ========= ============ ========= ======== ======================================
Stage     End   WNS       TNS          Hold WNS  Cells    Note
========= ===== ========= ============ ========= ======== ======================================
place     15:26 -57.7 ps  -1,053.7 ps  -42.5 ps  39,952   as run D
cts       15:37 -103.2 ps -239.7 ps    +12.8 ps  45,874   as run D
grt       15:44 -46.7 ps  -249.4 ps    +14.6 ps  49,400   as trial T: 961 span drivers upsized,
                                                          2 slew misses on the global routes
========= ===== ========= ============ ========= ======== ======================================

The detailed route ran 15:51-16:45 on cores 3-14 and ended with 1 violation after its 12 passes
(run D: 0); the span drivers changed the route. The ECO stage that follows routes the whole top
again with up to 30 passes; it was running when this session ended its work.

Top, from 2026-12-25 17:08
--------------------------

The clone's ECO stage (commit 783b3f8) ran 17:08-18:40 on cores 3-14 and was stopped in its 26th
pass at 30 violations, at ``u_slice4``'s west edge (``runs/wce_top_eco_reroute.rst``). A new
route of only the detailed route's violating net (da01929) read 597 violations after its first
pass and was stopped at 19:13. From commit b69349d the ECO keeps the detailed route when no hold
miss calls for edits, and stage swap (0862788, 3fd12aa) puts SLVT on the paths that miss.
``make top-gds`` at b69349d went on from the ECO stage; the stages before it kept their content
hashes:

========= ===== ========= ============ ========= ======== ======================================
Stage     End   WNS       TNS          Hold WNS  Cells    Note
========= ===== ========= ============ ========= ======== ======================================
drt       16:45 (+85.3)   (0.0)        (-16.9)   49,400   1 violation; figures without
                                                          extraction
eco       19:13 -49.3 ps  -4,338.3 ps  +2.3 ps   49,400   no edits; 150 slew misses on the
                                                          detailed route's extraction
swap      19:14 +10.4 ps  0.0 ps       +2.3 ps   49,400   3,895 cells SLVT (7.9%); 78 slew
                                                          misses
fill      19:15                                  49,400
final     19:16 +3.7 ps   0.0 ps       (-7.6)    49,400   the stage's own extraction
========= ===== ========= ============ ========= ======== ======================================

A probe of sign-off on that final database (``signoff run signoff/wce_top.toml --only
routing,slack,electrical``, 19:23-19:34, cores 6-14) read setup +10.4 ps and hold +2.4 ps, 78
data pins over the slew limit at SS (25 at TT, 15 at FF), and routing's one M6 spacing violation
between ``net18376`` and ``u_slice4`` at x 251.9, y 171.2 um. The pending rows were set from it
(99be91e: the top's slack row goes, a routing row comes) before ``make signoff`` reached the top.

Sign-off, hand-off and checks, 2026-12-25 19:22-21:02, commits b69349d and 99be91e
--------------------------------------------------------------------------------------

``make signoff`` in the clone, started at b69349d; the clone pulled 99be91e (pending rows only)
during the slice's sign-off, before the top's began. Every stage was current by its content hash,
so the run judged the databases above.

======================= =========== =============================================================
Step                    Time        Result
======================= =========== =============================================================
slice sign-off          19:22-19:41 **SIGNOFF PASS** wce_slice, 30 passed; setup +5.0 ps, hold
                                    +7.6 ps, power 13.39 mW
top sign-off            19:41-20:16 **SIGNOFF OPEN** wce_top, 28 passed; open: routing,
                                    electrical, record. Setup +10.4 ps at SS, hold +2.4 ps at
                                    FF; 78 slew pins at SS; 1 router violation; drc and lvs pass;
                                    IR drop 1.43%; power 120.5 mW; port skew 41.7 ps
make handoff            to 20:21    both sets with their manifests; the SDC checks pass in func
                                    and shift at both levels; abstract cover passes
make checks             20:21-21:02 FAIL on check-xcheck (the top's RTL does not compile in
                                    Icarus 13) and check-clock-layers (slice 317 nets off their
                                    layers); scan flush, floorplan and clock figures, SLVT share
                                    (top 7.9%), SRAM power, IR drop and flat timing (func setup
                                    +5.4 ps at SS, hold +6.7 ps at FF; shift hold +8.5 ps at FF)
                                    pass
======================= =========== =============================================================

``make signoff`` exited 1 on ``make checks``. The top's clock layer check, which the target did
not reach after the slice's miss, was run by hand at 21:03 into its log: 445 nets, 547.8 um of
trunk wire off M6-M7 and 20.1 um of leaf wire off M2-M4.

The release bars (``signoff run signoff/<level>.toml --release``) were not run: rows stay in
``signoff/pending``, and an open item fails them. The closure issue allows the release to go on
from the best routed database after three attempts at a missed target, so ``v1.0`` is tagged on
the commit that records this run, with the design not signed off.

After the run
-------------

- The top's X-check failed in the run because Icarus 13 cannot read ``wce_wbus``'s packed array
  parameter ``CHANNEL_SLICES`` (added with the write-bus copies of 2026-12-24, after the check's
  last pass of 2026-12-22). Commit ff7e57d simulates a copy with that parameter flattened bit for
  bit; by hand at 21:10, ``xcheck wce_top: PASS, 43 control outputs known in 200 cycles after
  reset``, and with reset held off 200 of 200 cycles unknown (FAIL), as the check must.
- ``make checks`` stopped the clock layer check at the slice's miss, so the top's did not run in
  it; commit 8e04bde makes each level's X-check and clock layer check a target of its own under
  ``make -k``. Tried on the release slice and run D's top: both levels ran and failed on their own.
- The design review's rows S6, S7, S9 and S11 take their final states from this run (62b9309).
- ``v1.0`` is tagged on the commit that holds these records; its RTL, constraints, flow and
  sign-off configuration equal those of 99be91e.

Slew misses left at the release
-------------------------------

The 78 pins over the data slew limit at SS in the top's sign-off (``timing/func/SS/max_slew.rpt``)
lie on 66 nets (7 more pins are ``u_rrarb`` register inputs on the same read-return nets), read
by their drivers and pin spans in the final database:

============================================ ===== =========================================
Driver                                       Nets  Span between pins
============================================ ===== =========================================
BUFx16f, span drivers across a slice          11   86-90 um
BUFx12f, planned repeaters (``plan*``)        16   up to 72 um
``wce_slice`` ``rr_data`` port buffers         9   up to 80 um, to ``u_rrarb``
BUFx6f, BUFx4f, BUFx3, BUFx2 repair buffers   23   up to 72 um
============================================ ===== =========================================

The BUFx16f and BUFx12f spans lie well within what the kit's M6-M7 RC allows those drivers
(145-155 um, *Specification*, section Long top wires), and the repair buffers' spans were not
derived there; the nets run at minimum pitch in the channels and over the slices, where
the extraction reads more coupling than the platform's figures, as run D's fit found
(``runs/wce_top_layer_rc.rst``). The next step is a repeater or wider spacing on these nets
before the detailed route, judged at global route, not a later ECO.
