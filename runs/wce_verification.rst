Verification closure
====================

Runs of 2026-12-24 from 15:01 on core 6, on the RTL of the freeze (tag
``rtl-freeze-2``). Core 6 was shared with other jobs for most of the
afternoon, so the times below are wall-clock times on a loaded core.

- Top, ``signoff run signoff/wce_top.toml --only
  design,bench,coverage,mutants`` on the benches and model of commit
  79a76b5, 15:01. Design, bench and coverage passed; the mutant check was
  stopped at 16:36, after 12 of its mutants, because it would not have
  ended in the afternoon. Its mutated netlist gave the places of mutants 25
  and 92; its ``mutants.csv`` was never written.
- Top, ``--only design,bench,coverage`` on commit 416f6a6, 16:41 to 16:52.
- Slice, ``--only design,bench,coverage,mutants``, 16:53 to 17:15.
- Top, ``--only mutants`` on commit 46d99e2, 17:07 to 18:05.
- Top, ``--only faults`` on commit 67cdcaf, 18:11 to 18:29: 8 of 8 fault
  patches caught, ``latency_extra_stage_merge_window`` among them by the
  merge run's timed reads ("read unit 00860507 offset 3 tag 92 accepted at
  edge 206965: miss, but the log holds ...").
- ``tests/equiv/run_proof.sh`` for mutants 25 and 92 and for one bad
  input, 17:06 to 17:09.
- The reference model's own test, ``tests/model/wce_model_window_test.sv``,
  built with ``verilator --binary --timing`` on ``model/wce_model_pkg.sv``.

Mutants 25 and 92
-----------------

Both lie in slice units, and neither bench catches them: the slice's own
draw does not include them, and the top's ports cannot reach them. In the
top's mutated netlist, mutant 25 ORs a constant 1 into bit 4 of the chain
index's free-entry search where entry 17 is valid
(``_08520_ = _07417_[17] ? { _08543_[4] | on[25], _08543_[3:0] } : 5'h11``),
and mutant 92 inverts the condition that clears the assembly unit's
``merge_active`` (``_13191_ = _08419_ ^ on[92]``, with ``_08419_`` the OR of
``mg_done`` and ``mg_fail``). We wrote each change back into the RTL and
asked whether it can change a slice output at all. Neither can, so no test
can catch them, and we proved that rather than argue from the top's ports.

The proofs run on ``wce_slice`` itself. Each patch keeps the mutant's
registers beside the true ones (a shadow fed with the true design's
signals) and asserts that the two agree wherever the rest of the slice reads
them. If they always agree there, the mutated slice follows the true one
cycle for cycle. The SRAM wrappers are cut at their pins, so their read
data is free, every flop starts at zero, and every input, reset included,
is free. Yosys (``read_slang``) reads the patched RTL and SymbiYosys proves
the assertions by 2-induction with yices.

- Mutant 25. The pointer differs only while all 32 entries are valid, and
  ``free_found`` is low in exactly those cycles. Every use of the pointer but
  ``lk_entry`` waits for ``free_found``, and ``lk_entry`` writes only the
  entry field of the slot that waits for its link. The patch asserts that
  the pointers agree whenever ``free_found`` is set and that the entry fields
  agree in every linked slot. Two lemmas make that inductive: the sector in
  flight owns the slot before the head, and that slot is not linked; and a
  header is taken only once the previous link is made. PASS in 29 s.
- Mutant 92. The flag reaches only ``merge_start`` and ``mg_busy``, and the
  walker reads ``mg_busy`` only in IDLE. The patch asserts that both flags
  stand only in RUN and never in the cycle of ``mg_start``, and that the
  merge start and the walker start agree. The first rests on the assembly
  unit's beats, fill and done or fail pulse lying within its
  ``merge_active`` window, which needed lemmas for its credits, its output
  queue's pointers, its port buffer and the order of FILL_READ, fill and
  PROGRAM. PASS in 53 s.

A first attempt proved the same shadows with abc's pdr, without lemmas; it
had not decided after some 240 s of processor time for mutant 92 and was
stopped. The check fails on a bad input: with the shadow pointer's bit 4
set in every cycle, a change that does reach the outputs, the proof fails
in its base case.

::

  PROOF PASS m25
  PROOF PASS m92
  SBY 17:08:37 [proof] summary:   failed assertion wce_slice._witness_.check_878 at rtl/wce_cidx.sv:143.5-143.63 step 1
  PROOF FAIL bad_m25

Sign-off's own proofs, on the flattened top, leave both undecided, and
its mutant check of 17:07 still lists them:

::

  note: survivor 25 (all): rtl/wce_cidx.sv:115: bit 4 of the value after 'free_entry <= ENTRY_BITS'(i);' stuck at 1 in 'free_entry <= ENTRY_BITS'(i);', in the logic of u_slice6.u_cidx.free_entry (Yosys's $mux, pin B, bit 4 of 5)
  note: survivor 92 (control): rtl/wce_asm.sv:110: 'mg_done || mg_fail' inverted as the condition of 'merge_active <= 1'b0;', in the logic of u_slice2.u_asm.merge_active

The notes beside the top bench's nearest tests (``test_many_entries`` and
``merges_past_counter_bits``) now give the proof instead of the argument
from the top's ports.

The reference model's read window
---------------------------------

*Interface*, section Ordering rules, leaves a read accepted at the top at
the last PROGRAM beat or one cycle after it free to hit or miss. The top's
model gave reads no grace after that beat (``free_grace`` 0), so a hit
accepted one cycle after it failed. The design misses there, so no run
showed it. The top's model now takes a grace of one cycle, as the slice's
model did. The model's own test times one read of a merged unit from three
edges before the last beat to two after it, answers it as a hit and as a
miss, and requires the model to accept exactly the outcomes that the
interface allows. A miss three edges before the beat and a hit two edges
after it must still fail, and do.

::

  read accepted 1 edges after the last PROGRAM beat, hit: rejected (slice 0: ... word 0 is 239a380c6bbfe029 and matches no version the log may hold (0 allowed))
  MODEL TEST FAIL: the hit should be accepted          (model of 79a76b5)

  read accepted -3 edges after the last PROGRAM beat, miss: rejected (slice 0: ... miss, but the log holds content 4100)
  read accepted 1 edges after the last PROGRAM beat, hit: accepted
  read accepted 2 edges after the last PROGRAM beat, hit: rejected (slice 0: ... matches no version the log may hold (0 allowed))
  MODEL TEST PASS                                      (model of 416f6a6)

The top bench's ``+test=merge`` run now also times reads one and two cycles
after the last PROGRAM beat in every slice. It had stopped waiting before a
read placed after the beat was offered, so the first try failed with "the
read planned -1 edges before the last PROGRAM beat ... was accepted at edge
-1"; the wait now also holds for that read. In every slice the design
misses from two cycles before the beat on, and the model accepts that:

::

  slice 0: reads accepted N edges before the last PROGRAM beat (negative: after it): 4 hit 3 hit 2 miss 1 miss 0 miss -1 miss -2 miss
  slice 6: reads accepted N edges before the last PROGRAM beat (negative: after it): 4 hit 3 miss 2 miss 1 miss 0 miss -1 miss -2 miss

Documents
---------

*Interface* now gives every top port in a table, the register rules that
the RTL follows (16-bit fields, ``WATERMARK`` read back as written,
``ERR_ACTION`` reading 0, ``FLUSH`` setting only the bits written), the
AXI4-Lite handshake order, and the outcome where requests meet: a read at
the same edge as a write's last beat, writes to different slices, writes
around a merge start, a merge trigger during a merge, and the read window
at the slice's ports. *Design review* gives each row's final state and the
run that covers it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Mutant 25 (top's draw)
     - survivor, argued from the top's ports
     - equivalent, proved on the slice (17:07)
   * - Mutant 92 (top's draw)
     - survivor, argued from the top's ports
     - equivalent, proved on the slice (17:07)
   * - Top model, hit one cycle after the last PROGRAM beat
     - rejected
     - accepted
   * - Top model, hit two cycles after, miss three cycles before
     - rejected
     - rejected
   * - Top ``+test=merge``
     - reads 4 to 0 cycles before the beat, 274,925 cycles
     - reads 4 before to 2 after, 297,785 cycles
   * - Top bench
     - 12 of 12 runs pass (15:01)
     - 12 of 12 runs pass, 14.1 s of simulation (16:41)
   * - Top coverage
     - 99.42% lines, 99.33% branches (sign-off of 08:51); the same four
       points uncovered at 15:01
     - 99.422% lines (1,375 of 1,383), 99.329% branches (592 of 596) (16:41)
   * - Slice bench and coverage
     - 12 of 12 runs; 99.27% lines, 99.16% branches (sign-off of 06:49)
     - 12 of 12 runs pass; 99.267% lines (812 of 818), 99.157% branches (353 of
       356) (16:53)
   * - Mutants, slice
     - 100% (sign-off of 06:49)
     - 30 of 30 caught, 20 of 20 in control, one more in control proved
       equivalent by sign-off (16:53)
   * - Mutants, top
     - 28 of 30, 19 of 20 in control (sign-off of 08:51)
     - 28 of 30 caught, 19 of 20 in control (17:07); survivors 8, 25 and 92,
       the last two proved equivalent here

What failed or went unchecked
-----------------------------

- The proofs start from zeros with every input free, as sign-off's own
  proofs do, and cut the SRAM wrappers at their pins; the macros and the
  clock gates are outside them, and neither mutant touches them. The RTL
  change of each mutant was written by hand to match sign-off's netlist
  change. Every assertion holds vacuously right after a reset, but the
  proofs were not run from a reset with other flops left free.
- The slice's ``faults`` check was not rerun; neither its bench nor its
  model changed in behaviour. ``make model`` was not rerun, since the
  protocol models did not change.
- Mutant 8 of the top's draw (the walker's free one cycle late) is still
  argued only from the top's ports; the slice bench catches it on a scratch
  copy of the RTL, but the slice's own draw does not hold it.
- The notes beside the top bench's tests were rewritten after the top bench
  run of 16:41; only comments changed.
- A weakness of the model, found by reading it: at the top it lets a merge
  take any first part of its unit's chain that was visible before the
  merge's first command beat, so a design that left an old version to the
  next merge would pass, as long as flash ends with the newest version.
  *Interface* states this order as free.
