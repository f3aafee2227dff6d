Top closure: write bus, host read port, repair after global route, slice edges, clock layers
============================================================================================

Runs of 2026-12-24 from 15:00 on this machine, cores 7-14 at 8 threads (scratch trials on cores
9-14), all on the slice's routed views of 04:59 (``abstract_routed``). Figures are OpenSTA in the
stage's own session, flow mode, SS, unless a line says otherwise. The starting point is the top
of 05:03 to 08:49 and its sign-off of 08:51 (``runs/wce_pin_access.rst``).

Causes
------

Write bus into slice 2
  One bus register at the inner corner drove slices 2 and 5 across the L, and repair strung BUFx3
  every 35 um or so. Sign-off's worst path::

    Startpoint: u_wbus/bus_data[43]$_DFFE_PP_
    Endpoint: u_slice2 (rising edge-triggered flip-flop clocked by core_clk)
    ...  20 x BUFx3 / BUFx4f, 0.889 -> 1.749 ns
                                       -0.0926   slack (VIOLATED)

  Repair sees every wire at the platform's mean RC (32.3 ohm/um), about 2.7 times M6's, and so
  picks small buffers at short spacing: some 1.5 ps/um against the 0.37 ps/um that M6 allows.
  On the global route of 06:28 only slices 2 and 5 missed (sampled ``in_data`` slack: slice 2
  -60 ps, slice 5 +34 ps, slices 0 and 1 +266 ps, 3 and 4 +390 ps, 6 and 7 +570 ps).

host_rd_data
  The output registers sit in the arbiter at the inner corner, 250 um from the west edge's ports,
  behind seven BUFx3 (425 ps of 417 available). Their D side is tight as well: the upper data word
  comes from the slices' ``rr_data`` through the late-select stage with 26 ps of slack (slice 2,
  global route of 06:28), so the registers cannot move to the ports themselves without moving
  the miss to their inputs.

M6 shorts at column b's pin edge
  The global route of 06:28 overflowed in 64 gcells, and every one was an M6 hop into a slice:
  the router took M7 tracks just inside a slice's edge as extra vertical lanes for channel a-b and
  reached them by M6 across the slice's obstruction (``capacity:0 usage:1`` on M6 in gcells at
  x 252.5-255 um). Over a slice M6 is the slice's own (supply straps and obstruction), so a net
  can reach M7 there only from a channel. Net ``net14309`` ran M5 down the channel, M6 east to
  x 254.2 um inside slice 4, M7 up over the slice and back. The detailed router followed those
  guides into the straps: the 56 M6 shorts and the lvs VDD-VSS short. The slice's abstract is not
  at fault: its M6 straps end under its obstruction, 0.07 um short of the pin band, and the band
  is open on M6 as drawn. Channel a-b at row 1 carries the read data of slices 0, 1, 3 and 4
  (270 nets) and the write bus and control nets to slices 0 to 5 (some 130), close to its vertical
  tracks once 10% are held back.

GRT-0232 and the slow repair
  With the global routes as the parasitics' source, every repeater that repair adds is routed at
  once. The stack of the first pass of 06:12 showed it::

    grt::FastRouteCore::mazeRouteMSMD
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic
    rsz::Resizer::resizeToTargetSlew
    rsz::RepairDesign::makeRepeater

  Each such route scans the whole grid of 0.57 um gcells (``check2DEdgesUsage``,
  ``getOverflow2Dmaze`` in the profile) and, over a route that overflows, runs the maze router
  through the overflowing gcells; with it a full legalisation of 46,289 cells. A trial on the
  database of 06:28 added seven buffers in eight minutes, inside the repair of one long net after
  3,000 of 48,414 drivers. The incremental router's last route refuses a route that still
  overflows (GRT-0232, ``-allow_congestion`` notwithstanding).

Clock layers
  The global router gives every trunk net M6-M7 and a via stack in each pin's gcell. Where two pins
  lie in neighbouring gcells, the detailed router joins the two stacks on M2 or M3, and a piece
  over 0.5 um counts as wire off the trunk's layers. Most such nets are links of the leaf, port
  and slice-pin delay chains, whose buffers legalisation sets in different rows: 660 of 919
  buffer-to-buffer clock links had their pins 0.5 to 1.7 um apart on the tree of 06:01.

Changes
-------

- RTL (``rtl/wce_wbus.sv``, ``rtl/wce_top.sv``): the write bus's word register has a copy for each
  channel that slice pins face, loaded in the same cycle; copy 1 serves slices 2 and 5. Each copy
  loads only with a grant to one of its own slices. An elaboration check stops a map that puts a
  slice on no copy or on two (it fails with ``slice 1 is served by 2 channel copies`` on such a
  map). Latency is unchanged.
- Placement (``flow/top/place.tcl``, ``flow/top/repeaters.tcl``): copy 1 with its inverters and
  clock gate moves to the head of channel b-c, the area found from slices 2 and 5 and the notch
  (135 cells in x 492.5-501.8 um, y 175.9-184.8 um). The host read port's registers move to the
  top logic's west edge level with the ports, the area found from the ports' pins (279 cells in
  x 248.7-260.7 um, y 262.9-282.9 um). Their long wires get planned repeaters (below), kept from
  repair.
- Global route (``flow/top/grt.tcl``): M7 blocked 3 um deep along each slice's east and west edges
  while the router works; the 10% track reserve on M2-M4 alone; repair of slew, setup and hold on
  the global routes' parasitics with placement estimates for the nets that repair changes, under
  the incremental router, on a route without overflow.
- Tree (``flow/top/cts.tcl``, ``flow/top/clock_wires.tcl``): each clock buffer that is the only load
  of another stands against it in its row, held FIRM through the next legalisation where the sites
  are free (916 cells on the tree of 06:01; links 0.5 to 1.7 um long from 660 to 303).
- ECO (``flow/top/eco.tcl``, in the main chain after ``drt``): flavour swaps, stronger drivers and
  hold repair on the detailed route's own extraction, legalisation with the unchanged cells locked,
  and an incremental route of the changed nets, with the DRT-1231 retry of the slice's ECO.
- Grid (``flow/top/pdn.tcl``): the supply pins that the port clearance cut off are removed in the
  stage (4, as before); stage ``trim`` is gone.

Repeater plan
-------------

From the kit's layer RC (``setRC.tcl``): M6 11.9 ohm/um and 0.176 fF/um, M7 12.5 ohm/um and 0.147
fF/um. From the LVT SS Liberty, a stage delay of ``t0 + Rd (Cw + Cin) + 0.69 Rw (Cw/2 + Cin)``
and a far-end slew of the driver's slew and ``2.2 Rw (Cw/2 + Cin)`` combined:

===================  ======  =======  =================  =====================
Cell                 Rd      Cin      longest span at    delay at that span
                     (kohm)  (fF)     67.5 ps, M6 / M7   M6 / M7 (ps/um)
===================  ======  =======  =================  =====================
BUFx6f               0.88    1.16     130 / 140 um       0.44 / 0.40
BUFx8                0.69    0.82     140 / 150 um       0.46 / 0.42
BUFx12f              0.48    2.26     145 / 155 um       0.37 / 0.34
BUFx16f              0.38    2.26     145 / 155 um       0.38 / 0.35
===================  ======  =======  =================  =====================

The plan takes BUFx12f, one at the driver and one every 100 um along the route's channels, about
70% of the slew-bound span, which leaves room for bends and for stretches on M4 or M5 (about 20
ohm/um). The delay-optimal span (about 180 um) would break the slew limit.

Trials
------

Global-route trials on the tree of 06:01 (scratch copies, first route only, ``-allow_congestion``,
five extra iterations each):

================================================  ==================
Rules                                              Overflowing gcells
================================================  ==================
as before: 10% reserve on M2-M7                    64 (route of 06:28)
M7 strips (3 um) at the pin edges, 10% on M2-M7    81
no reserve on M5-M7, 10% on M2-M4                  4
no reserve on M2-M7                                2
no reserve on M2-M7, M7 strips at the pin edges    0
no reserve on M5-M7, M7 strips at both edges       0
================================================  ==================

The strips alone push the hops deeper into the slices (81 gcells at x 235-240 um and 250-255 um);
the reserve alone leaves a few at the band's gcell column (x 251.37-251.94 um). The last row went
into ``flow/top/grt.tcl``: it keeps the reserve where the cells' pins crowd M2-M4.

The stage on the same tree then ran its repairs in about six minutes: repair_design inserted
1,252 repeaters in 678 nets, repair_timing 66 hold buffers, no GRT-0232, no overflow after the
incremental routes; setup -107.5 ps (the old write bus), TNS -1,796.5 ps, hold +13.1 ps.

The ECO's trial on the detailed route of 08:24 swapped 25 drivers to LVT and resized 540
(slew misses 1,368 to 201, hold -1.0 to +5.8 ps). With parasitics extracted in its own session,
its detailed route started at 969,474 violations a fifth into its first pass; reading the
detailed-routing stage's SPEF instead, it started at 3 a tenth in, and the kernel then stopped it
for memory (22 GB, while the top's own detailed route and another slice route ran). Its
repair_design stopped with::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew15862/Y' and net
  'net15854' at grid (273315, 190665): found route to 1 pins, expected 8

and stays out of the stage.

Tool faults met on the way:

- tool: repair_timing stops with ODB-0372 when it rebuffers a net marked dont_touch, and
  repair_design with RSZ-3006 when a buffer would go ahead of a dont_touch pin; both should pass
  such a net by. The tree stage therefore frees the planned repeaters.
- tool: detailed_placement under ``global_route -start_incremental`` crashed (signal 11 in
  ``grt::GlobalRouter::addDirtyNet``) when repair had added nets before the incremental router
  started; the stage starts it ahead of each repair.
- tool: insert_buffer returns an instance object, not the name that it was given.

The rebuild
-----------

Synthesis 15:09 (new write bus), floorplan 15:19, pdn 15:20 (four cut-off supply pins removed in
the stage), scan 15:21, placement 15:22-15:59, tree 16:47-17:05, global route 17:05-17:12,
detailed route from 17:13. The slice's new views (short clock insertion) came at 18:38, after
this run had started on the present ones, and too late for a rebuild before the session's end;
they are not in this run.

=========================  ==============  ==============  =====================================
Figure                     Before          After           Run
=========================  ==============  ==============  =====================================
first global route         64 gcells       0 gcells        grt 06:28 / 17:12
overflow after repair      no repair       0 gcells        grt 17:12
setup WNS, grt stage       -105.6 ps       -93.7 ps        grt 06:28 / 17:12, flow mode, SS
setup TNS, grt stage       -8,335.6 ps     -1,376.2 ps     same
hold WNS, grt stage        +11.3 ps        +13.9 ps        same, FF
slice 2 in_data, grt       -60 ps          +496.4 ps       global-route parasitics
host_rd_data out, grt      -8.5 ps         +59.3 ps        same
host_rd_data[122] D, grt   +25.7 ps        -10.5 ps        same (slice 2's rr_data)
tree stage WNS / hold      -66.7 / +14.7   -45.3 / -78.6   cts 06:02 / 17:05
placement WNS              -43.3 ps        -45.5 ps        place 05:26 / 15:59, ideal clocks
=========================  ==============  ==============  =====================================

The worst path left at the global route is a clock-gating check, not a wire::

  Startpoint: host_rd_ready (input port clocked by core_clk)
  Endpoint: u_rrarb/_4410_ (rising clock gating-check end-point clocked by core_clk)
    816.5 + 590.0 input delay, planned chain to the gate's enable at 1686.7
    gate clock 500.4 ps, setup -48.4 ps     -93.7   slack (VIOLATED)

The data reach the gate 280 ps after the port through the planned BUFx12f, but the clock gate of
the read port's output registers (enable ``output_free``) sits high in the tree, 316 ps before the
registers' own clock, and the port's input budget counts from the registers. Moving the gate or
the registers cannot mend that; it needs those registers out of synthesis's clock gating or a
registered ready, which is an RTL or synthesis change.

Detailed route 17:13-20:02, violations after each pass: 24,284, 7,611, 7,049, 1,615, 944, 587,
447, 366, 343, 332, 169, 91 (the route of 06:28: 21,519, 5,342, 4,490, 684, ..., 69). Of the
91 left (``drt: 91 violations left``; stage line ``WNS 65.1 ps, hold -31.9 ps`` on estimates), one
is on M6 and 3 name slice 4; 28 are shorts, 30 M2, 17 M3, 19 M4, 15 M5. After pass 8, 3 of the 343
lie at a slice's edge (M6 at slice 4's north-west corner, x 251.9 um, y 173.9 um, against 56 M6
shorts at x 252-255 um before); the rest are M2-M5 end-of-line and spacing markers in two dense
patches, x 240-280 um, y 200-220 um (the top logic's south-west corner, at the head of channel
a-b) and x 240-260 um, y 160-180 um.

Open, and what went unchecked
-----------------------------

- The detailed route ended at 20:02 with 91 violations, too late for the ECO stage, fill, final
  and the GDS in this session, and no sign-off run was made on this top. The best database is
  ``drt.odb`` of 20:02 with its ``drt.spef``. The ECO stage ran only as a trial on the old
  detailed route, which the kernel stopped for memory.
- Clock layers were not measured on a routed database of this run; the link moves are judged
  only by pin distances. In the tree stage they came after hold repair and moved long trunk links
  too, which disturbed the balance (hold -78.6 ps there, repaired at the global route). They
  belong before the repairs and to links under about 2 um.
- The clock-gating check of the host read port (-93.7 ps) and the upper read word's registers
  (-10.5 ps from slice 2's ``rr_data``) are open; the slices' other long outputs (status events
  into ``u_regs``, -45 ps at placement on ideal clocks) get no planned repeaters yet.
- Leaf clock wire above M4 (33 um in the route of 06:28) had no change of its own.
- The two dense patches at the head of channel a-b hold most of the router's violations; the
  placement's local density there was not read.

Notes moved from the flow scripts
---------------------------------

- ``flow/top/grt.tcl``: with the global routes as the parasitics' source, every new repeater was
  routed at once over the whole grid of 0.57 um gcells. repair_design's first pass took more than
  15 minutes and had added seven buffers. The comment named no run.
- ``flow/top/drt.tcl``: the detailed router's later passes cleared few violations each at several
  minutes apiece, so the full route ends at its 12th pass.
