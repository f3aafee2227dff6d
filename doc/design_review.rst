Design review
=============

The plan was reviewed against the requirements before design work (rows R1
to R9). A second reading of the plan found five further cases (rows S1 to
S5). The first trial routes and clock tree of the top found rows S6 and S7,
the slice routed on the budgets of S7 found row S8, the top's sign-off
of 2026-12-23 found rows S9 and S10, the top's clock tree on the
rebuilt slice found row S11, and the top's global route of 2026-12-23 09:07
found row S12, and a reading of the program stage of S10 against the
ordering rules found row S13. Each row gives the failing case, its
severity, the fix as it now stands in *Specification*, the bench run or
sign-off check that covers it, and its final state.

Bench runs are named by their plusargs, on ``wce_slice_tb`` for the slice
and on ``wce_top_tb`` for the top. A row is fixed only when the run that
covers it passes. The bench states rest on ``signoff run --only
design,bench,coverage`` of 2026-12-24 at the top (16:41) and with the
mutant check at the slice (16:53), on the benches and reference model that
followed the model's read-window fix (run record *Verification closure*).
The physical states rest on the whole sign-off runs of 2026-12-24 (slice
06:49, top 08:51 and 09:58) and on ``make checks`` of 08:30 to 09:24.

The protocol-model runs named in the table are those of ``make
model-faults`` that remove the row's fix and must then find an error
(*Specification*, section Protocol models). On 2026-12-22, with rumur
2025.02.02, ``make model`` passed its four runs and ``make model-faults``
found the error in each of its 13 variants. The models have not changed
since.

Each fixed row of function also has a fault patch in ``tests/bench_faults/``
that undoes the fix. Sign-off's ``faults`` check applies it and requires the
named bench run to fail: 16 of 16 slice patches (06:49) and 8 of 8 top
patches (09:58, and again at 18:11 on the changed top bench) were caught. Rows S6 and S8 change only the route and the
timing, not what the ports carry, so no bench run can fail on their removal
and they have no fault patch.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 18 16

   * - Ref
     - Case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - 24 single-sector writes fill a 24-entry chain index below a watermark
       of 28, the 25th append stalls, no merge starts, and every host write
       stops. A full log whose freed slots lie behind the head (occupancy
       29, watermark 30) stops the same way.
     - high
     - The merge trigger is a level that includes an append stalled for a
       head slot or a chain entry.
     - slice ``+test=r1`` (full chain index and full log at 32 entries,
       freed slots behind the head); models ``messages_fault7``,
       ``pipeline_fault5`` (stall for a chain entry below the watermark,
       which needs fewer than 32 entries)
     - fixed: ``+test=r1`` passes (sign-off bench, slice, run of 2026-12-24 16:53)
   * - R2
     - An append of the tail unit decides to join at its header, the merge
       starts and walks, and the append then links into the merging chain,
       so its sector is freed unprogrammed. A merge started on an unlinked
       tail slot reads a stale chain field.
     - high
     - Join or open is decided in the link cycle; the walker marks and
       samples in one cycle, a same-cycle link goes first, and a merge
       starts only on a linked tail slot.
     - slice ``+test=r2`` (merge start at each cycle offset around an append
       of the tail unit); models ``messages_fault5``, ``pipeline_fault1``
     - fixed: ``+test=r2`` passes (sign-off bench, slice, run of 2026-12-24 16:53)
   * - R3
     - A read held by read-return back-pressure loses its slot to the merge
       end and a waiting append, and returns another unit's words as a hit.
     - high
     - The read pins the entries it finds until its last log read, the free
       waits for no pin, and the first chain step checks the found entries'
       valid bits again.
     - slice ``+test=r3``; models ``messages_fault6``, ``pipeline_fault2``
     - fixed: ``+test=r3`` passes (sign-off bench, slice, run of 2026-12-24 16:53)
   * - R4
     - Appends at one beat a cycle outrun 810-cycle merges and fill the log
       from a watermark of 16 in about 2,900 cycles; overlapping merges
       would clock A and B on 98% of cycles, 2.6 mW.
     - medium
     - ``append_stall_cycles`` counts only stalls with a free head slot and
       a free entry; distinct full units are merge-bound at 0.64 beat a
       cycle; merges do not overlap; the power window is defined.
     - slice ``+test=stall`` (``append_stall_cycles`` = 0),
       ``+test=workload`` (power window); ``scripts/checks/sram_power.py``
       on the power report of the slice's sign-off
     - fixed: ``+test=stall`` and ``+test=workload`` pass (sign-off bench,
       slice, run of 2026-12-24 16:53); the worst SRAM draws 1.525 mW at full rate, an
       estimate on the SRAM's typical-only model (slice sign-off of
       2026-12-24 06:49)
   * - R5
     - Mask 0x24 with offset 5 uncorrectable hangs the merge or programs bad
       data; a 65-beat sector or an early ``last`` leaves wrong rows.
     - high
     - ``err`` with ``last``, a 64-beat count per sector, the fill
       time-out, no PROGRAM after a fault, a sticky error and interrupt,
       stray beats dropped and counted.
     - slice ``+test=r5`` (``err``, early ``last``, 64th beat without
       ``last``, time-out, beats just inside the time-out, stray beats)
     - fixed: ``+test=r5`` passes (sign-off bench, slice, run of 2026-12-24 16:53)
   * - R6
     - Each level given the whole 2.5% IR limit lets a slice cell see 5%.
     - medium
     - The limit is shared as 0.8% in a slice and 1.7% on the top's grid.
     - sign-off ``ir`` at both levels
     - fixed: the slice reads 0.700% on VDD and 0.493% on VSS (sign-off of
       2026-12-24 06:49), the top 1.325% and 1.368% (sign-off of 08:51)
   * - R7
     - The 25,000-instance estimate has no basis; entries above 32 are dead
       logic; hold and scan buffers move the routed count 20% up.
     - low
     - The count is ``logic_cells`` at synthesis, ``CHAIN_ENTRIES`` is set
       within 16 to 32, later cells are recorded beside it, and a slice off
       the estimate corrects the planned size.
     - sign-off ``size`` on the first synthesis
     - fixed for the count: sign-off ``size`` passes at both levels
       (2026-12-22; slice 19,588 logic cells, top 17,030 cells at synthesis).
       The counts at 16 and 24 entries are estimates of an earlier synthesis
       and were not repeated
   * - R8
     - A one-beat miss response never ends a per-sector grant, and host read
       data stops for every slice.
     - high
     - ``rr_last`` on every response, grants end at ``rr_last``, a lone word
       leaves as one host beat.
     - top ``+test=r8``
     - fixed: ``+test=r8`` passes (sign-off bench, top, run of 2026-12-24 16:41)
   * - R9
     - With H = 378 um, rows of 94.5 um around 82 um slices leave 12.5 um
       channels, over the 12 um limit.
     - medium
     - H is derived from the slice's size so that every channel stays
       within 12 um, and the top floorplan stops on a wider channel.
     - slice floorplan check (``make check-floorplan``); top channel check
       (``make top-check``); ``scripts/checks/floorplan_figures.tcl`` on the
       top floorplan
     - fixed: channels of 11.33 to 11.82 um on the top floorplan of
       2026-12-24 05:03, slice 240 x 80.2 um
   * - S1
     - A FILL_READ times out, the retry sends another, and the late answer
       to the first is taken as the fill of the retry.
     - high
     - FILL_READ carries an 8-bit tag that every fill beat returns; beats
       of another tag are dropped and counted.
     - slice ``+test=stale``; model ``messages_fault1``
     - fixed: ``+test=stale`` passes (sign-off bench, slice, run of 2026-12-24 16:53)
   * - S2
     - One sector that the decoder can never correct fails every retry, the
       unit stays, and the log fills until all appends stop.
     - high
     - ``ERR_ACTION`` bit 8+n programs the unit with every sector that is
       not in the log flagged in the PROGRAM mask.
     - slice ``+test=r5`` (skip after an early ``last`` and after a
       time-out), ``+test=younger`` (skip after ``err``); model
       ``messages_fault2``
     - fixed: ``+test=r5`` and ``+test=younger`` pass (sign-off bench, slice,
       run of 2026-12-24 16:53)
   * - S3
     - A read accepted after a write's last beat reaches the chain index
       while the write is still in its gearbox, and returns the older
       version.
     - high
     - The top holds such a read until the earlier writes of its unit are
       linked, counted by the slice output ``in_linked``.
     - top ``+test=raw`` (read accepted one cycle after the write's last
       beat, in every slice); model ``messages_fault3``
     - fixed: ``+test=raw`` passes (sign-off bench, top, run of 2026-12-24 16:41)
   * - S4
     - A failed merge clears its merging bit while a younger entry of the
       unit exists, so two entries of one unit are joinable.
     - high
     - The entry stays merging after a failure, and the retry restarts from
       it.
     - slice ``+test=younger``; model ``messages_fault4``
     - fixed: ``+test=younger`` passes (sign-off bench, slice, run of 2026-12-24 16:53)
   * - S5
     - The plan's two-stage chain-index lookup breaks the requirements'
       one-cycle match and leaves the read path without the bound of 11
       cycles plus one per version skipped.
     - medium
     - The match and head select take one cycle, and the read budget gives
       every edge up to the first host beat.
     - top ``+test=latency`` (``read_latency_cycles`` 11); sign-off
       ``slack`` on the routed slice for the one-cycle loops
     - fixed: ``+test=latency`` passes with ``read_latency_cycles`` 11
       (sign-off bench, top, run of 2026-12-24 16:41); the slice meets setup at SS with
       +3.8 ps (sign-off of 2026-12-24 06:49)
   * - S6
     - Each slice ends 376 interface nets on its east edge, and two columns
       face each other across one column channel of at most 12 um. The
       slices block M1-M6 and the top routes only M7 above them, so those
       nets must run in the channel's vertical tracks, which are too few.
       Moving the groups to the north edge, so that no channel ends two
       groups, leaves the route as far from converging: the bands between
       the slices cannot carry about 1,870 nets past the east edge of
       column a, and the nets cross the notch and the slices instead.
     - high
     - The read request already reaches the slices on one bus
       (``rq_unit``, ``rq_offset``, ``rq_tag``). The write data now
       follows: ``in_data`` and ``in_hdr`` leave one register of the top
       (``wce_wbus``) for all eight slices, and each slice has its own
       valid and ready. That takes 260 of the some 800 nets in channel a-b,
       which has about 730 tracks. One word a cycle enters the slices in
       all. Steering already sends one sector at a time, so a sector to one
       slice runs the host port at half rate as before, and sectors to
       different slices take 65 cycles a sector against 63 (bench
       ``+test=workload``, write phase of 128 sectors, scratch copy of the
       bench).
     - sign-off ``routing`` and ``drc`` at the top; trial global routes of
       the placed top (run records *wce_top: global routing against the
       slices' east-end pin groups*, *wce_top: slice interface pins on M6*,
       *wce_top: slice interface pins on the north edge* and *wce_top:
       global route with M7 open over the slices*)
     - open: the shared write-data bus is built and the top routes; the
       release build's detailed route (2026-12-25 15:51-16:45) leaves 1
       violation from 69, an M6 spacing between a top wire and ``u_slice4``'s
       obstruction at its west edge (sign-off ``routing`` open, release
       build, 2026-12-25 19:41-20:16)

   * - S7
     - The slice's port budgets (*Specification*, section Slice ports)
       give the outside of each port only the top flop's needs, 160 ps in
       and 130 ps out, on the ground that a top flop stands across one
       channel of at most 12 um. The top logic sits at the inner corner, up
       to some 400 um of wire from slices 2 and 5, and nothing in the
       slice's constraints holds its port registers at their pins: the arc
       from the slice's clock to ``rr_data[7]`` takes 872 ps, and the top's
       wire from slice 2 another 592 ps.
     - high
     - Open. The slice's input and output delays reserve the top's
       longest wire at SS as well (some 600 ps, from the top's clock-tree
       run), so that the slice's port registers come to their pins and the
       arcs shrink to their registers' clock-to-output.
     - sign-off ``slack`` and ``port_skew`` on the slice; flat timing across
       both levels (``make check-flat-timing``)
     - fixed: the constraints are changed (input 760 ps, output 730 ps, the
       reset 160 ps); the slice meets setup (+5.0 ps) and port skew on them,
       and flat timing across both levels passes (func setup +5.4 ps at SS,
       hold +6.7 ps at FF; ``make check-flat-timing`` in the release build,
       2026-12-25)
   * - S8
     - With the top's route in the slice's budgets (row S7), ``rr_ready``
       has 381 ps inside the slice, but it enters the read path's clock
       gates and data enables without a register, and those clock gates
       take the clock 226 ps before the slice's mean arrival: the slice's
       global route of 2026-12-23 02:36 misses setup by 109.3 ps from
       ``rr_ready`` (logic 197 ps, setup 67 ps). The ready is a register of
       the top's arbiter, but its next value depends on ``rr_valid`` from
       the slice, so the round trip crosses the die twice in one cycle and
       no placement of that register removes it.
     - high
     - A two-entry output buffer at the slice's read-return port, whose
       read select, count and valid alone ``rr_ready`` changes; the read
       path fills the buffer from its registered count of free entries, and
       the return credits take ``rr_ready`` only as the select between two
       sums. The program port gets the same buffer, since ``prog_ready``
       reached the assembly unit's clock gates in the same way (-21.5 ps at
       the slice's global route of 2026-12-23 06:54).
     - sign-off ``slack`` on the slice; every slice bench run
     - fixed: the slice meets setup at SS with +3.8 ps (sign-off of
       2026-12-24 06:49), and every slice bench run passes (run of 2026-12-24 16:53)
   * - S9
     - The same round trip stands on the write side. Each slice's
       ``in_ready`` crosses the die to the top and there decides which word
       moves, and the gearbox's word load, count and ready register wait for
       it: the top's sign-off of 2026-12-23 05:16 misses setup by 337.2 ps
       on 777 endpoints, from ``u_slice0/in_ready`` to a gearbox's
       ``beat_ready``. The shared write bus (row S6) brings all eight
       readies to one register's enable.
     - high
     - The top registers each ``in_ready`` and sends a word to a slice only
       while that copy is high, one bus register later, and the bus never
       waits. The slice takes every beat with ``in_valid``, into a
       four-entry boundary buffer, and keeps ``in_ready`` high only while
       the buffer has room for the two beats that may already be on their
       way and one more (*Specification*, section Ingress flow control).
       ``in_valid`` moves only the buffer's index and count.
     - every slice bench run (``append_stall_cycles`` 0 at one beat a
       cycle); top ``+test=steer`` (two stalls of one slice behind a full
       log while the other slices take sectors); the write bus's assertion
       that a word goes only to a slice whose ``in_ready`` was high; fault
       patches ``s9_one_beat_promised`` (slice ``+test=r1``) and
       ``s9_bus_ignores_ready`` (top ``+test=steer``); sign-off ``slack`` at
       both levels
     - fixed: the function passes (sign-off bench, slice run of 2026-12-24 16:53,
       top run of 2026-12-24 16:41), and the top meets setup at SS (+10.4 ps,
       sign-off of the release build, 2026-12-25 19:41-20:16)
   * - S10
     - The program ports leave the slices' own output registers, and the
       slices' flops take the clock some 340 ps after the top's port
       registers, since the slices hang below the top's tree. The 470 ps
       port budget counts from the port registers' mean arrival, so the top's
       sign-off of 2026-12-23 05:16 misses output setup by 335.5 ps on slice
       7's ``prog_data``, 280 um from its port on the south edge.
     - high
     - A program stage of two entries (``wce_pstage``), clocked by the top's
       tree, with both readies registers, for slices 6 and 7 only. Each
       stands in column a's row channel nearest to halfway between its
       slice's program pins and the south edge, under those pins (slice 7's
       between rows 2 and 3, slice 6's between rows 1 and 2), so the slice's
       stream and the port's stream each cross at most about 186 um
       (*Specification*, sections Top and Program stages). Slices 0 to 5 stay
       direct. An earlier stage for every slice (3,136 cells) stood at the
       ports, where the 2.4 um band had no room (DPL-0036), and by global
       placement it spread along channel a-b (global route of 2026-12-23
       08:38: 154,115 overflow against 44,759). The floorplan keeps each
       stage's 407 cells out of the top-logic fence, and the placement stage
       moves them into their area after global placement (a fence region of
       40 x 10 um made global placement diverge, GPL-0305). The top's
       repeaters over a slice leave it northwards or southwards, and those
       that pile up in a channel go again (``collapse_chains``): at placement
       of 2026-12-23 22:44, before the collapse, slice 7's stream from its
       stage to the port ran through 17 buffers and missed by 22.4 ps; with
       it, +103.4 ps (OpenSTA on that placement, ideal clocks, SS).
     - top ``+test=merge`` (``merge_cycles`` 798); sign-off ``slack`` at
       the top
     - fixed: ``+test=merge`` passes (sign-off bench, top, run of 2026-12-24 16:41), and
       the program ports of slices 6 and 7 meet their output budget at SS
       (sign-off of 2026-12-24 08:51)
   * - S11
     - The read-return arbiter takes the granted slice's odd word and its
       ``rr_valid`` from the slice pins into the host beat, the pop and the
       grant state in the cycle they arrive, so that the first host beat
       leaves 11 cycles after the request, the requirement's bound. From
       slice 2, under the notch, the route to the inner corner takes some
       490 ps, and the top's clock-tree run of 2026-12-23 09:04 misses setup
       there by 199.2 ps (``u_slice2/rr_valid`` to ``u_rrarb/grant_held[5]``).
     - high
     - Late select in ``wce_rrarb``; no cycle is added. Every register's
       next value is computed from registers for each value of the slice's
       ``rr_valid`` and ``rr_last``, and the pins pick among those values in
       ``wce_rrarb_late``, a combinational submodule that the top's
       hierarchical synthesis keeps, so ABC cannot fold the pins back into
       the register cones. The buffer valid bits and ``rr_ready`` take a
       4:1 select on the pins; ``issue``, the grant state and the output
       valid bits take the one-hot AND-OR of the direct candidates with
       ``rr_valid``; ``rr_data`` takes one AND-OR into the skid and output
       registers. The module alone (yosys ``read_slang --keep-hierarchy``,
       ORFS speed script, ``abc -D 1000``, ASAP7 LVT and RVT SS Liberty;
       OpenSTA, inputs at the clock edge, ideal clock, no wires): the
       longest path from ``rr_valid`` to a register falls from 314.6 ps
       (10 cells, 2 of them buffers) to 170.8 ps (5 cells, 1 buffer), from
       ``rr_last`` from 220.9 ps (6 cells) to 154.0 ps (3 cells), from
       ``rr_data`` from 231.1 ps (6 cells) to 156.6 ps (4 cells). The longest register-to-register path
       grows from 640.8 ps to 985.5 ps, 170.0 ps inside the 1.176 ns
       period before buffering; unbuffered nets of fanout 91 and 66 take
       337.5 ps of it. Cells grow from 5878 (951.6 um2) to 6236 (991.3 um2),
       497 of them in ``wce_rrarb_late``. A yosys ``equiv_induct`` proof
       shows the new module equal to the old one register by register
       (1484 of 1484 equivalences proven); the same proof fails on the
       new module with ``lone_ready`` forced to 0 (8 unproven). The
       top bench passes (``signoff run --only lock,design,bench`` of
       2026-12-23: 16 of 16 items, ``read_latency_cycles`` 11,
       ``merge_cycles`` 798), and the fault run of the same day catches
       every planted fault, ``r8_no_lone_beat`` among them.
     - sign-off ``slack`` at the top; top ``+test=latency``
     - fixed: ``+test=latency`` passes (11 cycles, sign-off bench of the
       release build), and the top meets setup at SS (+10.4 ps, sign-off of
       the release build, 2026-12-25 19:41-20:16)
   * - S12
     - The top's global route of 2026-12-23 09:07 overflows in channel
       a-b. A cut across that channel at mid-height of row 2 (x 215-280 um
       at y 135 um) meets 888 nets against about 730 vertical tracks; 280
       of them are the status wires of slices 0, 1, 3 and 4, 256 of them
       counters. Each slice sends its four 16-bit counters, 64 wires, to
       the register file.
     - high
     - The slice keeps no counter. ``wce_csr`` drives one registered
       one-cycle pulse for each append linked, merge done, stray fill beat
       and failed merge (``sts_append_event``, ``sts_merge_event``,
       ``sts_stray_event``, ``sts_fill_error_event``). The register file
       holds the four 16-bit counters of each slice and adds 1 in each cycle
       a pulse is high; they clear with the ``core_clk`` reset and wrap
       modulo 2^16, as before (*Interface*, section Status counters). A
       slice sends 4 wires for its counts, not 64.
     - every slice bench run (each counts the pulses and compares the counts
       with the model); top ``+test=registers`` and ``+test=merge`` (69
       stray fill beats in consecutive cycles); fault patches
       ``s12_stray_pulse_lost`` (slice ``+test=stale``) and
       ``s12_counts_edges`` (top ``+test=merge``)
     - fixed: the runs named pass (sign-off bench, slice run of 2026-12-24 16:53, top
       run of 2026-12-24 16:41). The route of channel a-b is row S6
   * - S13
     - The program stage of S10 accepts a slice's beat before the channel
       controller does. A merge in slice 6 or 7 ended, and freed its entry,
       once its last PROGRAM beat entered the stage, so while
       ``prog<n>_ready`` was low a host read of the unit could miss, and the
       host could start its flash read, before the controller had the
       PROGRAM's last beats. The same handshake cleared ``FLUSH[n]``, counted
       ``MERGES<n>`` and started the fill time-out while the FILL_READ still
       waited in the stage. Found first by reading the stage against the
       ordering rules of *Interface*, and again as three failing cases on
       ``FLUSH``, ``STATUS``, ``MERGES`` and the time-out.
     - high
     - The slice takes the two beats that matter to a merge from the
       channel's handshake at ``prog<n>_*``, reported by the top one cycle
       later on ``prog_read_taken`` and ``prog_program_taken``: from a
       register beside the port for slices 0 to 5 and from the program stage
       for slices 6 and 7 (*Specification*, sections Assembly and Program
       stages). The fill time-out counts from the first, and the merge ends
       a cycle after the second, so a read of the unit is served from the
       log until the channel has the whole PROGRAM, on every slice. The
       reference model judges slices 6 and 7 as it judges slices 0 to 5.
     - top ``+test=merge``: in slices 6 and 7 a PROGRAM of ten sectors
       whose command beat waits 640 cycles at the port and whose last two
       beats then wait 300 cycles in the stage; the run fails if a read of
       the unit misses while those beats wait, or if none is made then. Top
       ``+test=registers`` ends with a flush whose last two beats wait 300
       cycles (``FLUSH[n]``, ``STATUS<n>`` and ``MERGES<n>`` must read as for
       a running merge on slices 2, 6 and 7) and with FILL_READs held at the
       port and answered on the first edge after it. Slice ``+test=stage``
       runs the slice behind a model of the stage. Fault patches
       ``asm_own_handshake`` and ``pstage_slice_handshake``
     - fixed: the runs named pass (sign-off bench of both levels, runs of
       2026-12-26)

The first review left out one finding of its budget reading and held the
chain-index lookup depth to be the designers' choice. The requirements fix
the match at one cycle (*huai-wce requirements*, Known risks), so row S5
reverses that decision.
