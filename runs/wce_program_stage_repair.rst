Repairs of the program stage and the AXI4-Lite reset, and the new layout (2026-12-26)
======================================================================================

Issue "Repairs for one new layout": three design bugs (FLUSH on slices 6 and 7 with the last
PROGRAM beats in the program stage, the fill time-out started at the stage, the AXI4-Lite slave at
reset entry), a clock slew check at SS, and pending rows keyed by item. The machine was new: no
build folder was left, so both levels were built from synthesis in ``build`` →
``/var/cache/huai-wce/b-main``, at 12 threads on cores 3-14 (the slice at 6 threads before).

RTL
---

Each failing case is the issue's, and each fails the new bench on the RTL before the repair
(commit 44a7428) and passes on the repaired RTL:

============================================ ==================================================
Run (top bench)                              On the RTL before the repair
============================================ ==================================================
``registers``: stage_flush, slice 6          MERGES of slice 6 with the PROGRAM's last 2 beats
                                             not taken at prog6_*: reads 00000001, expected 0
``registers``: stage_fill, input a, slice 7  IRQ_STATUS with the FILL_READ held 300 cycles at
                                             prog7_*: reads 00000080, expected 0
``registers``: stage_fill, input b, slice 6  IRQ_STATUS reads 0x40 (slice 3, the control, passes)
``reset``: axil_reset, case b                a read of ID taken one edge after the first edge
                                             with rst_n low was answered 00000018
``reset``: axil_reset, case a                arready (and awready, wready) rose 2 edges after
                                             the first edge with rst_n low
``merge``: held PROGRAM, slice 6             read ... accepted at edge 201178: miss, but the log
                                             holds content 11492
============================================ ==================================================

The slice has two new inputs, ``prog_read_taken`` and ``prog_program_taken``: the cycle after the
channel took the FILL_READ's command beat or the PROGRAM's last beat at ``prog<n>_*``. The top
forms them with a register of the port's handshake for slices 0 to 5 and in ``wce_pstage`` for
slices 6 and 7. ``mg_done`` is a register of the second, so a merge ends one cycle later than
before on every slice. The AXI4-Lite slave's idle and wait states read ``core_rst_n`` as well as
``core_alive``.

Benches, model and mutants
--------------------------

The model now judges the read window of *Interface* exactly (a read at the last beat's edge must
hit at the slice); it had allowed a miss there and required one two cycles later. The slice
bench has a ``+stage`` mode and ``+test=stage`` in place of random seed 7. The top's draw of
mutants moved: 104 (``wce_logst`` bank compare) survived and is now caught by the ``r8`` run's
reads beside a copy; 26 (the former 25) and 92 are proved equivalent again (``make
equiv-mutants``), 92 with the slice's taken inputs driven as the top drives them for slices 0 to 5.
The figures below are of ``signoff run --only lock,design,bench,coverage,mutants`` at each level.

=================================== ============================ ============================
Item                                slice                        top
=================================== ============================ ============================
bench                               15 of 15                     16 of 16
coverage, lines and branches        99.26%, 99.16%               99.43%, 99.33%
mutants, all and control            30 of 30, 20 of 20           29 of 30, 19 of 20
bench cycles, merge cycles          10,139, 795                  10,607, 798
=================================== ============================ ============================

Slice layout
------------

``make slice-final slice-abstract`` from synthesis, 12:38-14:29, cores 3-14 (``build/wce_slice/runs.txt``):

========= ===== ======== ======== ========= ======== =============================================
Stage     End   WNS      TNS      Hold WNS  Cells    Note
========= ===== ======== ======== ========= ======== =============================================
synth     12:39                             22,304   release build 22,174
place     12:50 +4.2 ps  0.0 ps   -16.2 ps  30,911
cts       12:54 -0.9 ps  -0.9 ps  +13.5 ps  34,703   worst clock slew 70.1 ps (estimate)
grt       13:01 +5.0 ps  0.0 ps   +15.0 ps  35,906   0 overflow; clock slew 52.2 ps
drt       14:11 (+33.1)  (0.0)    (-12.6)   35,906   9 violations; 12 threads took 70 minutes
eco       14:25 +4.8 ps  0.0 ps   +7.8 ps   35,906   0 violations
final     14:27 +0.7 ps  0.0 ps   +8.7 ps   35,906   the stage's own extraction
========= ===== ======== ======== ========= ======== =============================================

The clock slew check on the final database read 9 of 7,672 clock pins over 45 ps at SS, worst
49.6 ps at ``clkbuf_3_6_0_u_logst/_2645_/A``::

    clkbuf_3_6_0_u_logst/_2645_/A                         49.6 ps OVER
    clkbuf_3_7_0_u_logst/_2645_/A                         49.6 ps OVER
    clkbuf_3_5_0_u_logst/_2645_/A                         47.6 ps OVER
    clkbuf_leaf_37_clk/A                                  47.6 ps OVER
    branchdelay_5116751/A                                 47.0 ps OVER

The slice's ECO then stepped the clock drivers of branches over 42 ps up on the extracted tree
(commit 9e28300, run on cores 0-2, 14:32-15:19): ``clock: 0 drive steps up, 4 clock drivers still
over 42.0 ps``, the four (``clkbuf_0_u_logst\/_2645_``, ``clkbuf_2_0__f_clk``,
``clkbuf_leaf_23_clk``, ``freesplit_1516696``) at their largest size. The ECO's database was the
same as before, so fill and final kept theirs. Splitting those branches is clock-tree work and
stays open (``clock_slew_slice``).

Sign-off of the slice, ``signoff run signoff/wce_slice.toml --record`` on cores 0-2, 15:25-15:55:
**SIGNOFF PASS** wce_slice, 29 passed (faults 17 of 17); not applicable: frozen, antenna, rebuilt,
levels, record (recorded). Setup +4.8 ps, hold +7.9 ps, power 13.36 mW. The recorded figures moved
by less than 1% (synthesis cells 22,174 to 22,304, bench cycles 10,131 to 10,139).

Top layout
----------

The top started on the slice's routed views at 14:13 (``make top-final``, cores 3-14, 12
threads). Its first global route (14:54) read -80.2 ps, TNS -847.9 ps, 0 overflow, with the new
taken registers of slices 0 to 5 worst::

    Startpoint: u_slice2        Endpoint: prog_program_taken[2]$_SDFF_PN0_    -80.2   slack (VIOLATED)
    Startpoint: u_slice2        Endpoint: prog_read_taken[2]$_SDFF_PN0_       -74.3   slack (VIOLATED)
    Startpoint: u_slice1        Endpoint: prog1_cmd (output port)              -62.8   slack (VIOLATED)
    Startpoint: u_slice0        Endpoint: prog_program_taken[0]$_SDFF_PN0_    -55.9   slack (VIOLATED)

Every cell of the top but the program stages joins the top-logic fence at the inner corner, so
the twelve registers and their gates stood at y 186-191 um, and slice 2's ``prog_valid`` crossed
the die to them through 30 repeaters (594 ps at the slice's pin, 1,739 ps at the register). Fix
(commit 500e113): after global placement, each slice's registers, their input gates and output
inverters (7 cells) move below the slice's program pins, where its stream and ``prog_ready``
pass anyway.

The same afternoon the top's reset X-check failed to compile: Icarus stops on one vector driven
both by an ``always_ff`` block (slices 0 to 5) and by the program stages' outputs (slices 6 and
7). Commit ee22917 gives each its own vector, which changed the top's RTL, so the top started
again from synthesis at 15:25.

========= ===== ========== ============ ========= ======== ==========================================
Stage     End   WNS        TNS          Hold WNS  Cells    Note
========= ===== ========== ============ ========= ======== ==========================================
place     15:49 -63.5 ps   -1,129.3 ps  -34.1 ps  40,284   release -57.7 ps, -1,053.7 ps
cts       16:02 -68.2 ps   -185.9 ps    +13.6 ps  47,067   worst clock slew 55.5 ps (estimate)
grt       16:10 -38.5 ps   -764.9 ps    +12.7 ps  50,749   0 overflow; release -46.7 ps, -249.4 ps
drt       17:35 (+35.1)    (0.0)        (-16.1)   50,749   11 violations, all at u_slice4's north-west
                                                           corner; 85 minutes (18,776 after the first
                                                           pass)
eco       17:37 -59.2 ps   -5,676.0 ps  +1.6 ps   50,749   no edits; 110 slew misses on the detailed
                                                           route's extraction
swap      17:39 +10.1 ps   0.0 ps       +1.6 ps   50,749   4,379 cells SLVT (8.6%), 100 slew misses
final     17:41 -2.0 ps    -3.2 ps      (-4.1)    50,749   the stage's own extraction, flow mode
========= ===== ========== ============ ========= ======== ==========================================

The worst paths at the global route are the host write port into ``u_hsteer`` (-38.5 ps), the
write bus's ready into its data registers (-25.6 ps) and the host read request port (-20.7 ps);
the taken registers no longer appear among them. The detailed route's violations::

    Short           net:u_regs/net28063 net:net29377   (250.978, 176.256) on M2
    Short           net:net27956 net:net14218          (251.959, 175.536) on M2
    Short           net:net7943 net:net7944            (252.085, 175.716) on M2
    Short           inst:u_slice4 net:u_regs/net37374  (251.938, 174.834) on M2 and M3
    Short           inst:u_slice4 net:u_regs/net24989  (251.952, 174.853) on M5
    Short           inst:u_slice4 net:net14696         (251.938, 174.336) on M6
    Metal Spacing   inst:u_slice4 ...                  M2, M3, M4; Lef58EolKeepOut on M5

Top sign-off and checks
-----------------------

``make top-gds``, then ``signoff run signoff/wce_top.toml --record`` on cores 3-14, 17:42-18:33:
**SIGNOFF FAIL** wce_top (not signed off): 26 passed; failed: lvs, clocks, record; open: routing,
electrical; not applicable: frozen, antenna, rebuilt. It judged against the pending rows as they
stood when it began (the release build's rows for electrical, routing and record).

======================== ===================================================================
Item                     Result
======================== ===================================================================
slack                    setup +10.1 ps (func, SS), hold +1.8 ps (func, FF), shift hold +2.2 ps
electrical               slew: 100 pins over at SS, 57 at TT, 40 at FF in both modes, worst
                         228.1 ps at ``wire37595/A``; capacitance, fanout and port buffers pass
clocks                   port skew 191.2 ps against 58.8 ps at SS, at
                         ``port_program_taken[2]$_SDFF_PN0_/CLK`` (761.2 ps against a mean of
                         570.0 ps); 8 of 786 port registers over at SS, 6 at TT and FF; clock
                         slew at TT 36.9 ps
lvs                      3 shorts, the three M2 shorts between top nets above
routing                  the 11 router violations, and the same 3 shorts
drc, ir, power           pass; IR 1.38% (VDD) and 1.42% (VSS); 120.7 mW
faults, mutants, bench   11 of 11; 29 of 30 (control 19 of 20); 16 of 16
record                   18 figures recorded; failed only on the release build's record row,
                         under which nothing failed any more
======================== ===================================================================

The port skew comes from the repair itself: the taken registers of slices 0 to 5 read
``prog<n>_ready``, so sign-off counts them among the port registers, and the clock tree stage,
which holds the port registers near the mean arrival, does not yet know them. The shorts lie at the
corner that every top route since 2026-12-25 left its violations in (``wce_top_long_net_slew.rst``).
Neither could be mended in the session's time: both need the top's tree and route again (about
2.5 hours with sign-off). The pending rows are now keyed by item:
``wce_top:electrical:slew/*``, ``wce_top:routing:rules/Short/*``,
``wce_top:routing:rules/Metal_Spacing/*``, ``wce_top:routing:rules/Lef58EolKeepOut/M5``,
``wce_top:routing:shorts``, ``wce_top:clocks:port_skew/func/*/core_clk`` and
``wce_top:lvs:shorts``.

The targets of ``make checks`` on cores 0-2, 17:42-18:35: clock slew at SS fails at the top (52
of 12,614 clock pins over 45 ps, worst 67.7 ps at ``wire26116/A``) and the slice (9 pins, 49.6
ps); clock layers fail at both levels (top 416 nets, 555.5 um of trunk wire off M6-M7; slice 319
nets, 494.4 um off M5-M6 and 340.1 um of leaf wire off M2-M4); scan flush passes (8 chains,
43,186 scan flops), flat timing passes in both modes at SS and FF (func setup +5.4 ps, hold
+4.0 ps at FF), SLVT share passes (8.6%), clock figures pass, and the reset X-check passes at
both levels. ``make handoff`` was not run.

A probe with the re-keyed rows, ``signoff run signoff/wce_top.toml --only
clocks,electrical,lvs,routing,record`` on cores 3-14, 18:35-18:55: OPEN electrical (7 of 13),
OPEN lvs (6 of 7), OPEN clocks (10 of 13), OPEN routing (4 of 13), PASS record (2 of 2). Every
other check passed in the whole run above, so a whole run on this database should read SIGNOFF
OPEN; none was made.
