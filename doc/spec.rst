Specification
=============

huai-wce is the write-coalescing and merge engine of an eight-channel
automotive SSD controller. Host writes arrive as 512-byte sectors, often
partial updates of a 4 KiB mapping unit. Rather than read, modify and
program a flash page for every sector, the engine appends each sector to a
small log, links the versions of each unit, and later merges the newest
version of every sector of the unit into one full-unit PROGRAM. Host reads
of data that is still in the log are served from the log.

The design is eight identical slices (``wce_slice``), one per flash channel,
and a top (``wce_top``) that steers host traffic, returns read data and holds
the register file. It is closed on ASAP7 at 850 MHz with end-of-life aging,
with 80 ``fakeram_256x64`` macros. The requirements estimate about 216,000
instances. The first synthesis gives 8 × 21,007 slice cells and 17,022 top
cells, about 185,000 in all (section Sizing).

What is seen at the ports and registers, and the outcome wherever requests
meet on one unit, is specified in *Interface*; section Ports and formats
below repeats the ports, formats and registers. The signals between slice
units are fixed in *Slice units*. This document explains how the design
meets them and why it is built the way it is.

Data flow
---------

Append
~~~~~~

A host write is 33 beats of 128 bits: a header with the 32-bit unit address
and the 3-bit sector offset, then 32 data beats. The top hashes the unit
address to pick a slice, and a gearbox turns the 128-bit beats into 64-bit
words. The slice takes the header and then one word per cycle, 65 cycles for
a sector.

Each slice keeps a circular log of 32 sector slots in eight SRAM banks. The
append unit writes the sector into the head slot. In the cycle after the last
word it links the slot: it looks up the unit in the chain index, and either
joins the unit's entry (the slot's previous pointer takes the entry's newest
slot and the entry's newest becomes this slot) or opens a new entry. The
slice then sends an ``in_linked`` pulse to the top.

Chains
~~~~~~

A chain is the list of versions of one unit, newest first, through the
previous pointers in the slot metadata. For example, unit 0x1234 written at
offsets 2, 5 and 2 again into slots 7, 8 and 11 gives the chain
11 → 8 → 7. Slot 11 holds the newest offset 2 and shadows slot 7.

An entry is either joinable or merging. At most one entry of a unit is
joinable. A unit under merge can hold a second, younger entry, which collects
the writes that arrive once its merge has started.

Merge
~~~~~

When the log fills past the watermark, when an append stalls, or when
software flushes, the merge walker takes the unit of the oldest slot (the
tail). It marks that entry merging and walks the chain newest-first, one slot
a cycle, recording for each offset the slot of its newest version. The
assembly unit copies those sectors into two SRAM banks, reads any missing
sectors from flash with one FILL_READ, and streams the full unit to the
channel as a PROGRAM of 512 words. When the channel has taken the last
PROGRAM word at its port and no host read holds the entry, the entry and
every slot of its chain are freed and the tail moves on.

Read
~~~~

A host read names a unit, an offset and a tag. The top holds it until every
write accepted before it has been linked, then sends it to the unit's slice.
The read path looks the unit up in the chain index, walks the younger entry's
chain and then the merging entry's chain for the offset, and reads the 64
words from the log. If the log holds no version, the response is a single
miss beat and the host reads flash.

Steering and read return
~~~~~~~~~~~~~~~~~~~~~~~~

Writes and reads of one unit always go to the slice ``hash(unit)``, an XOR
fold of all 32 address bits. Sequential and strided units therefore spread
over the slices, while all versions of a unit meet in one slice, in order.
The read-return arbiter takes whole responses from the slices in round-robin
order and packs pairs of 64-bit words into 128-bit host beats.

Registers
~~~~~~~~~

Software sets the enable, the watermark and the fill time-out, starts
flushes, reads per-slice status and counters, and answers fill errors through
``ERR_ACTION``. The register map is in *Interface*, section
Registers.

Ports and formats
-----------------

This section lists every port of both levels and the formats that cross
them. *Interface* states the same ports and formats together with the
ordering rules, and is the reference for verification. Every valid/ready
port follows the usual rule: a transfer takes place on a rising edge where
``valid`` and ``ready`` are both high, and a source holds ``valid`` and its
payload until the transfer.

Top ports (``wce_top``)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 32

   * - Interface
     - Ports (direction, width)
     - Clock
     - Handshake and fields
   * - clocks and reset
     - ``clk`` (in), ``axil_clk`` (in), ``rst_n`` (in)
     - —
     - ``rst_n`` active low, asynchronous at the pin
   * - host write ingress
     - ``host_wr_valid`` (in), ``host_wr_ready`` (out),
       ``host_wr_data`` (in, 128)
     - ``core_clk``
     - valid/ready; 33 beats a sector, the header beat first, then 32 data
       beats; a write is accepted with its 33rd beat
   * - host read request
     - ``host_rreq_valid`` (in), ``host_rreq_ready`` (out),
       ``host_rreq_unit`` (in, 32), ``host_rreq_offset`` (in, 3),
       ``host_rreq_tag`` (in, 8)
     - ``core_clk``
     - valid/ready; one beat a request
   * - host read data
     - ``host_rd_valid`` (out), ``host_rd_ready`` (in),
       ``host_rd_data`` (out, 128), ``host_rd_tag`` (out, 8),
       ``host_rd_hit`` (out), ``host_rd_last`` (out)
     - ``core_clk``
     - valid/ready; a hit is 32 beats with ``hit`` = 1, a miss one beat of
       0 with ``hit`` = 0; ``last`` on the final beat; responses are never
       interleaved
   * - program stream n (0 to 7)
     - ``prog<n>_valid`` (out), ``prog<n>_ready`` (in),
       ``prog<n>_data`` (out, 64), ``prog<n>_cmd`` (out),
       ``prog<n>_last`` (out)
     - ``core_clk``
     - valid/ready; a command beat, then the command's data beats
   * - fill stream n (0 to 7)
     - ``fill<n>_valid`` (in), ``fill<n>_ready`` (out),
       ``fill<n>_data`` (in, 64), ``fill<n>_last`` (in),
       ``fill<n>_err`` (in), ``fill<n>_tag`` (in, 8)
     - ``core_clk``
     - valid/ready; ``ready`` is high outside reset; 64 beats a sector
   * - control
     - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr`` (12),
       ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata`` (32),
       ``s_axil_wstrb`` (4), ``s_axil_bvalid``, ``s_axil_bready``,
       ``s_axil_bresp`` (2), ``s_axil_arvalid``, ``s_axil_arready``,
       ``s_axil_araddr`` (12), ``s_axil_rvalid``, ``s_axil_rready``,
       ``s_axil_rdata`` (32), ``s_axil_rresp`` (2), ``s_axil_irq`` (out)
     - ``axil_clk``
     - AXI4-Lite slave, one request at a time, a write presented with a
       read served first, responses always OKAY; ``s_axil_irq`` is a level
   * - test
     - ``scan_en`` (in), ``test_mode`` (in), ``scan_in`` (in, 8),
       ``scan_out`` (out, 8)
     - ``scan_clk`` in ``shift``
     - static in ``func``; chain ``k`` from ``scan_in[k]`` to
       ``scan_out[k]``

Slice ports (``wce_slice``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All slice ports are on ``core_clk`` (port ``clk``) and are registered inside
the slice. The read-return and program outputs come from two-entry buffers
through a one-level select, and their readies move only the buffers' read
selects, counts and valids (Design review S8).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Interface
     - Ports (direction, width)
     - Handshake and fields
   * - clock and reset
     - ``clk`` (in), ``rst_n`` (in)
     - ``rst_n`` synchronous, active low
   * - ingress
     - ``in_valid`` (in), ``in_ready`` (out), ``in_data`` (in, 64),
       ``in_hdr`` (in), ``in_linked`` (out)
     - the slice takes every beat with ``in_valid``; a beat may be sent
       only in a cycle two cycles after one with ``in_ready`` high (section
       Ingress flow control); a header beat (``in_hdr`` = 1, bits 31:0
       unit, bits 34:32 offset), then 64 data words; ``in_linked`` is a
       one-cycle pulse for each sector linked, in arrival order
   * - read request
     - ``rq_valid`` (in), ``rq_ready`` (out), ``rq_unit`` (in, 32),
       ``rq_offset`` (in, 3), ``rq_tag`` (in, 8)
     - valid/ready; one beat a request
   * - read return
     - ``rr_valid`` (out), ``rr_ready`` (in), ``rr_data`` (out, 64),
       ``rr_tag`` (out, 8), ``rr_hit`` (out), ``rr_last`` (out)
     - valid/ready; 64 words for a hit, one word of 0 for a miss; ``last``
       on the final word
   * - configuration
     - ``cfg_enable`` (in), ``cfg_watermark`` (in, 6),
       ``cfg_fill_timeout`` (in, 16), ``cfg_flush`` (in),
       ``cfg_err_retry`` (in), ``cfg_err_skip`` (in)
     - levels from the register file; ``cfg_flush``, ``cfg_err_retry`` and
       ``cfg_err_skip`` are one-cycle pulses
   * - status
     - ``sts_occupancy`` (out, 6), ``sts_merge_busy``, ``sts_fill_error``,
       ``sts_flush_pending`` (out), ``sts_append_event``,
       ``sts_merge_event``, ``sts_stray_event``, ``sts_fill_error_event``
       (out)
     - levels, and one-cycle pulses for the events that the top's
       counters count
   * - program stream
     - ``prog_valid`` (out), ``prog_ready`` (in), ``prog_data`` (out, 64),
       ``prog_cmd`` (out), ``prog_last`` (out)
     - as ``prog<n>_*`` of the top, which they drive directly (slices 0 to
       5) or through a program stage (slices 6 and 7)
   * - beats taken
     - ``prog_read_taken`` (in), ``prog_program_taken`` (in)
     - one-cycle pulses in the cycle after the channel took, at
       ``prog<n>_*``, the FILL_READ's command beat or the PROGRAM's last
       beat; from a register of the top (slices 0 to 5) or from the
       program stage (slices 6 and 7)
   * - fill stream
     - ``fill_valid`` (in), ``fill_ready`` (out), ``fill_data`` (in, 64),
       ``fill_last`` (in), ``fill_err`` (in), ``fill_tag`` (in, 8)
     - as ``fill<n>_*`` of the top, which drive them directly
   * - test
     - ``scan_en`` (in), ``test_mode`` (in), ``scan_in`` (in, 4),
       ``scan_out`` (out, 4)
     - four chains; ``scan_out`` is 0 before scan insertion

Sector header and data
~~~~~~~~~~~~~~~~~~~~~~

The first beat of every host sector is its header: bits 31:0 hold the unit
address, bits 34:32 the sector offset, and bits 127:35 are ignored. Host
data beat ``k`` carries word ``2k`` in bits 63:0 and word ``2k+1`` in bits
127:64. The gearbox passes the header as one slice beat with ``in_hdr`` = 1
and bits 34:0 unchanged, and each data beat as two words, even word first.

Program stream commands
~~~~~~~~~~~~~~~~~~~~~~~

Each command starts with one command beat (``prog_cmd`` = 1). Bit 48 selects
the command.

.. list-table::
   :header-rows: 1

   * - Bits
     - FILL_READ
     - PROGRAM
   * - 31:0
     - unit address
     - unit address
   * - 39:32
     - mask of the sectors to read
     - mask of the sectors flagged unreadable (0 normally)
   * - 47:40
     - request tag
     - 0
   * - 48
     - 0
     - 1
   * - 63:49
     - 0
     - 0

FILL_READ is the command beat alone, with ``prog_last`` = 1. PROGRAM is
followed by 512 data beats (``prog_cmd`` = 0), sector 0 word 0 first, with
``prog_last`` on the 512th. The data beats of a sector flagged in the PROGRAM
mask carry zeros.

Fill stream
~~~~~~~~~~~

The decoder answers a FILL_READ with every masked sector in ascending offset
order, 64 beats a sector, ``fill_last`` on each sector's 64th beat and the
request's tag on every beat. ``fill_err`` is sampled with ``fill_last`` and
marks a sector that the decoder could not correct. The slice's tag counts up
by one for each FILL_READ, modulo 256, from 0 after reset. A beat whose tag
is not that of the outstanding FILL_READ, or that arrives with none
outstanding, is dropped and counted.

Hash
~~~~

The slice of a unit is a fixed XOR fold of all 32 address bits. Writes and
reads use the same function (``wce_pkg::unit_hash``).

.. code-block:: text

   hash(a) = a[2:0] ^ a[5:3] ^ a[8:6] ^ a[11:9] ^ a[14:12] ^ a[17:15]
           ^ a[20:18] ^ a[23:21] ^ a[26:24] ^ a[29:27] ^ {1'b0, a[31:30]}

For example, units 0x0000_0000 to 0x0000_0007 go to slices 0 to 7, and unit
0x0000_0008 goes to slice 1.

Register map
~~~~~~~~~~~~

The register file is on ``core_clk`` and is reached through the AXI4-Lite
slave on ``axil_clk``. Registers are 32 bits wide. Byte address bits 1:0 are
ignored, an unmapped address reads 0 and ignores writes, and ``wstrb``
selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x57CE0100
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``enable``: merges may start
   * - 0x008
     - ``WATERMARK``
     - RW
     - 24
     - bits 5:0: merge while occupancy is at or above this value; 0 or
       above 32 acts as 32
   * - 0x00C
     - ``FILL_TIMEOUT``
     - RW
     - 4096
     - bits 15:0: fill time-out in ``clk`` cycles
   * - 0x010
     - ``FLUSH``
     - RW1S
     - 0
     - bit n: slice n flushes until its log is empty, then the bit clears
   * - 0x014
     - ``IRQ_STATUS``
     - RO
     - 0
     - bit n: slice n has a fill error
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit n: ``s_axil_irq`` follows ``IRQ_STATUS[n]``
   * - 0x01C
     - ``ERR_ACTION``
     - WO
     - 0
     - bit n: retry slice n's failed merge; bit 8+n: program it with its
       unread sectors flagged (bit n wins if both are written)
   * - 0x100 + 0x20 n
     - ``STATUS<n>``
     - RO
     - 0
     - bits 5:0 occupancy, bit 8 merge busy, bit 9 fill error, bit 10
       flush pending
   * - 0x104 + 0x20 n
     - ``APPENDS<n>``
     - RO
     - 0
     - sectors appended, modulo 2^16
   * - 0x108 + 0x20 n
     - ``MERGES<n>``
     - RO
     - 0
     - PROGRAM commands completed, modulo 2^16
   * - 0x10C + 0x20 n
     - ``STRAYS<n>``
     - RO
     - 0
     - fill beats dropped, modulo 2^16
   * - 0x110 + 0x20 n
     - ``FILL_ERRORS<n>``
     - RO
     - 0
     - failed fills, modulo 2^16

``s_axil_irq`` is the OR over n of ``IRQ_STATUS[n]`` and ``IRQ_ENABLE[n]``.
A write of ``ERR_ACTION`` bit n or 8+n clears ``IRQ_STATUS[n]``, and does
nothing for a slice without a fill error.

Slice units
-----------

The slice has eight units. Their signals are fixed in the slice unit
contract. All slice ports are registered inside the slice. The slice's
inputs from the top's own units are driven by registers of the top, and the
``fill_*`` and ``prog_ready`` inputs come straight from the top's ports.

Chain index (``wce_cidx``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``CHAIN_ENTRIES`` entries of {valid, merging, unit[31:0], newest[4:0]},
fully associative, with two lookup ports (the append link and the read
path). A lookup compares the unit address with every entry and selects the
joinable and the merging entry of the unit in one cycle. This is one of the
two loops that the requirements fix at one cycle. The 32-bit compare is an
XOR and a 32-input AND tree, about six levels of two-input gates. The head
select is an AND-OR mux of the 5-bit newest fields over all entries, about
six levels more. Together they fill the 12 to 14 gate levels of a cycle
(section Timing budgets), so the lookup has nothing else in its cycle.

Every live entry owns at least one of the 32 slots, so more than 32 entries
can never be used. ``CHAIN_ENTRIES`` is set once within 16 to 32 (section
Sizing).

Slot metadata (``wce_smeta``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

32 slots of {occupied, linked, offset[2:0], previous[4:0], previous valid,
entry}, the head and tail pointers and the occupancy count. A slot is
occupied from allocation to its free and linked from its link cycle to its
free.

The free at the end of a merge clears every slot that is occupied, linked and
names the freed entry. The linked qualifier matters, because an unlinked slot
still holds the entry field of its previous life, and a free that matched it
would take a slot from under an append (section Protocol models, case
``pipe_stale_entry_field``).

The tail is the oldest occupied slot. Slots are allocated in circular order,
so it is the first occupied slot found from the head onwards, and the head
itself when the log is full. The tail is found by that search over the whole
table, not stepped over freed slots one a cycle. A stepping tail lets the
head allocate the slot under the tail, and the tail is then no longer the
oldest slot (case ``pipe_tail_after_free``).

Log store (``wce_logst``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Eight ``fakeram_256x64`` banks behind ``wce_sram_256x64`` wrappers hold 32
slots of 64 words. Word ``w`` of slot ``s`` is in bank ``(s + w) mod 8`` at
row ``8 s + w / 8``, so a sweep of one word a cycle visits the banks in turn.
Each bank serves one requester a cycle, in the order append write, merge copy
read, host read. Two sweeps that collide once are then a fixed bank apart, so
the loser waits one cycle, not one per word. Read data returns
``LOG_READ_LATENCY`` = 3 cycles after the grant: bank input register, SRAM
read, data register after the macro.

Append (``wce_ingr``)
~~~~~~~~~~~~~~~~~~~~~

Ingress flow control
^^^^^^^^^^^^^^^^^^^^

The top registers each slice's ``in_ready`` and sends a beat to that slice
only while its registered copy is high, through one bus register (section
Write bus). A beat therefore reaches the slice two cycles after the
``in_ready`` that allowed it, and the slice takes every beat sent. Its
boundary buffer has four entries. ``in_ready`` for the next cycle is high
while the beats held, plus the two beats that the last two values of
``in_ready`` may still bring, plus one, fit in the four entries. With the
append unit taking a beat every cycle, one entry is in use and the port runs
at one beat a cycle. ``in_valid`` moves only the buffer's write index and
count, and the entry at the write index takes ``in_data`` in every cycle in
which the buffer is not full (Design review S9).


The append unit takes one 64-bit beat a cycle, merge or not. It stalls only
when the head slot is occupied or the link finds no joinable entry and no
free entry. It can take the next header in the link cycle, so back-to-back
sectors run at 65 cycles each.

The join-or-open decision is made in the link cycle from the entry's state
in that cycle (fix R2). An append that started before a merge of its unit and
links after the merge began therefore opens a younger entry, and its sector
is programmed by the next merge. A decision taken at the header would join a
chain that the walk has already passed, and the sector would be freed
without being programmed.

The link raises ``in_linked`` for one cycle, one pulse per sector in arrival
order.

Merge walker (``wce_mwalk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge trigger is a level (fix R1). It holds while the occupancy is at or
above ``WATERMARK``, while the append unit is stalled for a head slot or a
chain entry, or while a flush is pending, provided ``CTRL.enable`` is set and
no fill error is pending. The stall term is needed because a stall can occur
below the watermark: a full chain index (24 entries of single sectors with a
watermark of 28), or a log whose freed slots lie behind an occupied head
slot. Without it no merge would start and every host write would stop.

A merge starts on the tail slot once that slot is linked. In one cycle the
walker sets the entry's merging bit and samples its newest slot. A link into
the same entry in that cycle goes first, and the merge starts one cycle later
with the new newest slot. A fresh merge also waits while an append of the
tail unit is in flight (header taken, not yet linked): that append joins the
entry, so the merge takes it and the unit is not programmed twice. The wait
adds at most about 65 cycles. A retry after a failed fill does not wait.
Its entry is already merging, so the append opens a younger entry, and with
a full chain index that append waits for an entry that only the merge can
free (case ``msg_retry_full_index``, which needs fewer than 32 chain
entries). For 3 cycles after a free no merge starts, since the occupancy
that the trigger reads trails the slot table by up to 3 cycles.

The walk follows the previous pointers, one slot a cycle, and builds the
present mask and the offset-to-slot map for the assembly unit. The first
slot seen for an offset is its newest version. A chain of a full unit is at
most 32 slots, so the walk takes at most 32 cycles.

Merges do not overlap. The next merge starts once the previous one has
freed its entry or failed. This keeps the assembly banks under 65% of
cycles (section Power and IR drop) and makes the order rule hold. The tail
entry is always the oldest entry of its unit, so a younger entry of a unit
is programmed after the older one.

At ``mg_done`` the walker waits until the read path holds no pin on the
entry, then frees the entry and its slots (fix R3). At ``mg_fail`` the entry
stays valid and merging, and its slots stay in the log. Nothing was freed, so
the tail slot still belongs to that entry, and the next start takes it again
from the tail. Because the entry
stays merging, new writes of the unit go on joining the younger entry, and
there is never more than one joinable entry of a unit. Software answers
through ``ERR_ACTION``. Bit n restarts the merge from the same entry with a
new walk and a new FILL_READ. Bit 8+n restarts it with ``mg_skip``, which
programs the unit at once with the sectors that are not in the log flagged
in the PROGRAM mask.

Assembly (``wce_asm``)
~~~~~~~~~~~~~~~~~~~~~~

Two ``fakeram_256x64`` banks hold a unit. Bank A holds offsets 0 to 3 and
bank B offsets 4 to 7, with word ``w`` of offset ``k`` at row
``64 (k mod 4) + w``. With nothing to fill, A is copied from the log, then B
is copied while A is streamed, then B is streamed.

With missing sectors, the FILL_READ command goes out first with the mask and
a tag. The tag counts up by one for each FILL_READ of the slice, modulo 256.
Fill beats carry the tag of their request. A beat with another tag, or one
that arrives with no FILL_READ outstanding, is dropped and counted in
``STRAYS<n>``. Without tags, the late answer to a FILL_READ that timed out
would be taken as the answer to the retry, and flash data older than the
unit would be programmed (decision 1).

Each fill sector is framed by its own count of 64 beats and ``last`` is
checked against it (fix R5). ``err`` with ``last``, a ``last`` on any beat
but the 64th, a 64th beat without ``last``, or no beat of the current tag
within ``FILL_TIMEOUT`` cycles ends the merge with ``mg_fail`` and no
PROGRAM. No PROGRAM word leaves before the whole fill has arrived without
fault, so a failed fill never reaches flash.

The unit does not watch its own program port for the beats that matter to
the merge. The time-out counts from ``prog_read_taken``, and ``mg_done`` is a
register of ``prog_program_taken``. Both pulses report the channel's
handshake at the chip's port, which for slices 6 and 7 lies behind the
program stage. The time-out therefore does not run while a FILL_READ waits
in the stage, and a merge does not end while its PROGRAM's last beats wait
there.

With a fill, the timeline is the FILL_READ command, the fill (up to 512
beats, written into A and B as it arrives, while the present sectors are
copied from the log in the gaps), then PROGRAM A and B.

Read path (``wce_rdp``)
~~~~~~~~~~~~~~~~~~~~~~~

The read path serves one request at a time, in request order. Its pipeline
follows the read budget in *Slice units*, section Read path
timing: request register, one-cycle match and head select, chain steps of
one cycle each, log reads, and the ``rr_*`` output buffer.

The output buffer has two entries at the read-return pins, and ``rr_*``
come from its read entry through a 2:1 select. The return FIFO, or a beat
that passes it, fills an entry whenever the buffer's count registered in the
last cycle shows one free, so ``rr_ready`` reaches no clock gate or data
enable (Design review S8). The buffer adds no cycle: a beat that finds the
FIFO empty enters the buffer in the cycle in which it entered the output
register before. The assembly unit's program port has the same form.

The match pins every entry of the unit that it finds, the joinable one and
the merging one, from the match cycle to the read's last log read (fix R3).
Pinning only the entry that the walk starts with is not enough. The walk can
pass on to the merging entry after that entry's merge has ended, and its
slots may by then belong to another unit (case ``msg_read_across_merge_end``).

The pin is set at the end of the match cycle, and the free in that same
cycle cannot see it. The first chain step therefore checks each found entry's
valid bit again. An entry's unit field changes only when the entry opens,
which needs a cycle with its valid bit low, so a valid bit that is still high
also proves the unit. An entry that fails the check was freed in
the match cycle, after its PROGRAM completed, so its data is in flash. The
read drops that entry and walks on with the other, and returns a miss if
neither holds the offset. The check must be in the cycle right after the
match. One cycle later, the freed entry can already be open again for the
same unit, and the check would pass on a chain that no longer exists.

A hit returns 64 words with ``rr_hit`` = 1, a miss one word of 0 with
``rr_hit`` = 0, and ``rr_last`` marks the final word of every response (fix
R8).

Control and status (``wce_csr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Registers the ``cfg_*`` inputs and drives the ``sts_*`` outputs: occupancy,
merge busy, the sticky fill error, flush pending, and one registered pulse
for each append linked, merge done, stray fill beat and failed merge. The
slice keeps no counter: each count crosses the die on one wire, not 16
(fix S12).
``cfg_err_retry`` and ``cfg_err_skip`` clear the fill error, and the restart
takes place at the next merge start, which needs ``CTRL.enable`` and a
trigger.

Top units
---------

Steering (``wce_hsteer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

``hsteer`` registers the header, computes ``hash(unit)`` and sends the
sector's 33 beats to that slice's gearbox. It also steers read requests by the
same hash.

It holds a read until every write of the read's unit accepted before it has
been linked (decision 3). For each slice it keeps the units of the sectors
that were accepted and not yet linked, in arrival order. Each ``in_linked``
pulse of the slice retires the oldest, because a slice links its sectors in
arrival order. A read whose unit is among them waits. Without the hold, a
read can reach the chain index while the write that the host saw accepted is
still in the gearbox, and the read returns the older version. The message
model checks the coarser form of the hold, in which a read waits for every
write to its slice accepted before it. Both give the outcome that the
*Interface* requires.

Gearboxes (``wce_gbx``)
~~~~~~~~~~~~~~~~~~~~~~~

Eight 128-to-64-bit gearboxes with a two-entry buffer each. A header beat
passes as one 64-bit beat with ``in_hdr`` = 1, and each data beat as two
words. A sector to one slice takes 65 slice cycles for 33 host beats, so it
runs the host port at about half rate.

Write bus (``wce_wbus``)
~~~~~~~~~~~~~~~~~~~~~~~~

The gearboxes feed one write-data bus: a single register of 64 data bits
and the header flag that reaches all eight slices, with a one-hot valid that
names the slice that owns the word (Design review S6). Each cycle the bus
takes one word, round-robin over the gearboxes whose slice's registered
``in_ready`` is high (section Ingress flow control). The bus never waits
for a slice. Consecutive sectors to different slices take 65 cycles a sector
on the host port, against 63 with a path for each slice (bench ``+test=workload``,
write phase of 128 sectors).

Read return (``wce_rrarb``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Round-robin over the slices, granted per response up to ``rr_last`` (fix
R8). Pairs of 64-bit words leave as one 128-bit host beat. A one-word miss
response leaves as one host beat with ``host_rd_hit`` = 0.

A slice's buffer at the top raises ``rr_ready`` on the edge at which its
one-word response leaves, and takes a word that waits at the slice pins on
the next edge. One-word misses queued in one slice therefore leave at most
2 cycles apart while ``host_rd_ready`` is high. The top bench run
``test=r8`` queues 8 misses in each slice behind ``host_rd_ready`` low and
fails any gap over 2 cycles after it rises.

Program stages (``wce_pstage``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The program streams of slices 6 and 7 pass two registered entries of the
top on their way to the south edge (Design review S10). The stage takes the
slice's word into its free entry whenever its count, registered in the last
cycle, shows one free, and it drives ``prog<n>_*`` from its read entry
through a 2:1 select. ``prog<n>_ready`` moves only the stage's read select,
count and valid, and the slice's ``prog_ready`` is a register of the stage.
A beat passes in one cycle at the earliest, and the stream runs at full rate
while the port takes a beat every cycle. The command and last flags reset to
0 and the data entries have no reset. Each stage resets with its slice.

The stage also has two outputs, ``read_taken`` and ``program_taken``,
registered from its handshake at ``prog<n>_*``: each is high for one cycle
after the port takes a FILL_READ's command beat or a PROGRAM's last beat.
They drive the slice's ``prog_read_taken`` and ``prog_program_taken``. For
slices 0 to 5, whose streams go straight to the port, a register of the top
forms the same two pulses from the port's handshake and resets with the
slice.

Registers (``wce_regs``) and reset synchronisers (``wce_rstsync``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``axil_clk`` and the register file on
``core_clk``. The two clocks are synchronous (section Clocks), so the paths
between them are timed and need no synchronisers. ``rstsync`` holds one
two-flop reset synchroniser per domain.

The slave's idle and wait states also read the ``core_clk`` reset itself,
not only the register file's alive flag and acknowledge toggle. Those clear
a cycle after the reset asserts and the slave's own reset follows one or two
cycles later, so without the direct term the slave could take or answer an
access once the register file is in reset.

The register file holds the four 16-bit event counters of each slice:
appends, merges, stray fill beats and failed fills. Each counter adds 1 in
every ``clk`` cycle that its slice's event pulse is high, clears with the
``core_clk`` reset and wraps modulo 2^16. ``APPENDS<n>``, ``MERGES<n>``,
``STRAYS<n>`` and ``FILL_ERRORS<n>`` read them.

Protocol models
---------------

The ordering of appends, links, merges, fills and reads is the main job of
the slice, so it was model-checked with two small Murphi models before the
RTL. ``make model`` runs them with rumur, outside CI, in about four minutes
on two threads. ``make model-faults`` runs each model again with one fix
removed and passes only if the checker then finds an error. The state counts
and times below are those written down with the models when their sizes were
chosen. The models were not run again for this revision.

Message model
~~~~~~~~~~~~~

``wce_messages.m`` has one rule per message or atomic step: host write and
read accepted at the top, allocation, link with ``in_linked``, merge start
with its walk, FILL_READ, each fill sector, the fill time-out, PROGRAM, the
free, ``ERR_ACTION`` retry and skip, and ``FLUSH``. A message that a state
does not expect is an error. It runs at two units, 3 slots, 2 entries,
2 offsets, 3 host writes and one host read, with ``WATERMARK`` 2 and 3 and
an uncorrectable sector in one unit. That is the smallest size at which a
merge, a younger entry, a full chain index and a wrapped log meet.

It checks ownership (every linked slot lies on its own entry's chain, at most
one joinable entry per unit), data (a read returns its sector in the newest
version accepted before it or a newer one, a miss finds that version in
flash, PROGRAM carries the newest version of each offset in the chain and
fill data equal to flash), order (a PROGRAM never writes an older version
over a newer one) and deadlock (from every state the host's work can finish
and the log drain). It explores 2.0 million states in about 30 s.

It leaves out the beats of a sector, bank arbitration, the gearboxes and read
return, the registers and reset. A fill time-out can fire at any point of a
fill, and framing faults act as ``err``. Software flushes only once the
host's writes are linked. A flush in mid-traffic is a trigger of its own and
would hide a stall that starts no merge.

Pipeline model
~~~~~~~~~~~~~~

``wce_pipeline.m`` has one rule per clock edge. Every unit reads the
registers as they were before the edge and writes their next values, and
only the stalls and bypasses stated here are modelled. It holds the chain
index, the slot metadata with the head and tail, the append unit's allocation
and link cycle, the walker's one-cycle mark and sample, its walk and its
free, and the read path's match, re-check, chain steps, log reads and pins,
at 3 slots, 2 entries and 2 units. Its inputs each cycle are a header, the
last data word, a read request, ``mg_done`` or ``mg_fail``, ``ERR_ACTION``
and the read's last log read.

It checks the ownership invariants above, that a merging chain is exactly
the walked chain, that every freed slot was walked, that a read walks and
returns only slots its entry owns and returns the newest version linked
before its match, that every occupied slot lies from the tail to the head,
and that the append and read paths can always go idle. At 2 offsets and
``WATERMARK`` 2 it explores 2.1 million states in about 165 s. The
progress check takes minutes at that size, so it runs at 1 offset with
``WATERMARK`` 2 and 3 (0.1 million states, about 15 s together).

It leaves out the words of a sector (an append is one or more write cycles
and then its link cycle), the assembly unit (``mg_done`` or ``mg_fail`` may
come in any cycle of a merge), the log store, flush, and read data. Retry and
skip act alike here. A second read waits until the first has finished.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

With every fix in place, neither model finds an error. Each fix, removed
alone, gives a counterexample, and each counterexample is a named case for
the testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Fix removed
     - What the checker shows
   * - ``msg_stale_fill``
     - fill tags
     - a FILL_READ times out, the retry sends another, and the late answer to
       the first is programmed as data older than flash holds
   * - ``msg_bad_sector``
     - ``ERR_ACTION`` skip
     - a sector that the decoder can never correct fails every retry, and
       the log never drains
   * - ``msg_read_after_write``
     - read hold in ``hsteer``
     - a read accepted after a write's last beat reaches the slice before
       the link and returns the older version
   * - ``msg_failed_merge_young``
     - entry stays merging after a failure
     - the failed entry and the younger entry of its unit are both joinable
   * - ``msg_join_at_header``
     - join-or-open in the link cycle
     - a sector joins a chain that the walk has passed, and PROGRAM misses
       the newest version
   * - ``msg_read_across_merge_end``
     - pins on both entries
     - a read walks into the merging entry after its free
   * - ``msg_stall_no_trigger``
     - stall term of the trigger (one chain entry)
     - an append waits for a chain entry below the watermark, and no merge
       starts
   * - ``msg_retry_full_index``
     - restart without waiting for an append
     - a failed merge is retried while an append of its unit waits for a
       chain entry; a restart that waits for that append deadlocks
   * - ``pipe_link_at_mark``
     - link first, merge one cycle later
     - a link joins the entry in its mark cycle, and a slot of the merging
       chain is never walked
   * - ``pipe_free_at_match``
     - re-check in the first chain step
     - the free and the match fall in one cycle, and the read walks freed
       slots
   * - ``pipe_stale_entry_field``
     - free of linked slots only
     - the free takes an allocated, unlinked slot whose entry field is left
       from its previous life
   * - ``pipe_tail_after_free``
     - tail found by a search over the table
     - the head allocates the slot under the tail, and the tail is no longer
       the oldest slot
   * - ``pipe_stall_no_trigger``
     - stall term of the trigger (one chain entry)
     - as ``msg_stall_no_trigger``, cycle by cycle

What the models made us decide, beyond the plan: the read pins both entries
of its unit; a failed re-check drops that entry and does not retry the
lookup; the free matches linked slots only; the tail is found by a search
over the table rather than stepped; and a retried merge does not wait for an
append in flight. They also confirm that the
plan's one-cycle deferral of a merge start to a same-cycle link is needed.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
   * - ``core_clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - func
   * - ``axil_clk``
     - ``axil_clk``
     - 2.352 ns (425 MHz)
     - func
   * - ``scan_clk``
     - ``clk`` and ``axil_clk``
     - 10 ns (100 MHz)
     - shift

``axil_clk`` is a synchronous divide-by-two of the chip clock, made by the
chip clock controller, and its rising edges coincide with every second
``core_clk`` rising edge. Both clocks are created with a common time base and
the paths between them are timed as synchronous, with no synchronisers and no
false paths. A path from ``axil_clk`` to ``core_clk`` has one ``core_clk``
period, 1.176 ns. Uncertainty is 35 ps for setup and 8 ps for hold on every
clock in every mode.

Clock gating uses the kit's ICG cells with SE = ``scan_en``, inserted at
synthesis. Each SRAM macro is clocked through its own gate, enabled only by
an access, which is what keeps its power to its access rate.

Resets
~~~~~~

``rst_n`` is active low and asynchronous at the pin. ``wce_rstsync`` makes a
two-flop synchroniser for each domain, so each domain leaves reset on the
second rising edge of its own clock after ``rst_n`` rises. Every other flop
has a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. The slices and the host-side units get a registered copy of the
``core_clk`` reset, one cycle later than the register file. With
``test_mode`` = 1 both synchronised resets are held inactive, so scan shift
never resets the design.

While a domain is in reset its ports accept nothing: every ``ready`` and
``valid`` output of the domain is low. ``host_wr_ready``, ``host_rreq_ready``
and the ``fill<n>_ready`` outputs stay low one cycle longer, until the slices
are out of reset. A reset clears the logs, the chain indexes, the error
status, the counters and the registers, and drops any transfer in flight. It
does not clear the SRAMs, which are never read before they are written.

A reset of one domain alone does the following.

* ``core_clk`` domain in reset, ``axil_clk`` domain out. This happens when
  ``rst_n`` falls, for up to two ``clk`` cycles, because the ``core_clk``
  synchroniser samples on every ``clk`` edge and the ``axil_clk`` one on
  every second. The slave raises no ready and gives no response once the
  register file is in reset: ``s_axil_awready``, ``s_axil_wready``,
  ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` do not rise
  until both domains are out of reset. An access in its handshake then is
  dropped.
* ``axil_clk`` domain in reset, ``core_clk`` domain out. This happens when
  ``rst_n`` rises, for one or two ``clk`` cycles. The AXI4-Lite port accepts
  nothing and ``s_axil_irq`` is low. The register file, the slices and their
  traffic go on.
* One slice in reset (``wce_slice.rst_n``, at the slice level): that slice is
  cleared as above. A response to a read of that slice that was in flight is
  lost, and the host issues the read again. In the top, a slice is reset only
  with the ``core_clk`` domain, so the top's per-slice counts of unlinked
  writes and its event counters are cleared together with the slices.

Modes
~~~~~

``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` =
1, ``scan_en`` = 1, ``scan_clk`` on both clock ports). Capture is not a
sign-off mode. Port delays are set in ``func`` only, and ``shift`` has its
own. Scan is full scan. Top chain ``k`` runs from ``scan_in[k]`` through
slice ``k``'s four chains in order 0 to 3 and then through a part of the
top's registers.

Timing budgets
--------------

Kit settings
~~~~~~~~~~~~

The derates, slew limits, port figures and layer rules that the SDCs and the
flow stages read are derived from the installed ASAP7 platform by
``scripts/kit/derive_kit.tcl`` (``make kit``). It writes
``scripts/kit/asap7.tcl``, and a table of every setting beside the kit figure
it comes from in ``build/kit/derivation.txt``. The specification gives the
targets: 5% OCV, 6% aging, 10% on typical-only views, the 75 ps and 45 ps
slew limits, the top layer of each level, the port driver, the top's port
flop and the 12 um channel. Everything else is read from the kit: the
slow-corner Liberty files that the platform's ``config.mk`` names, its
technology LEF, its wire RC (``setRC.tcl``) and its flow settings. On a newer
kit we run ``make kit`` and compare its table with the one below, since a
setting moves only where its kit figure does. The script stops if the
Liberty carries OCV tables of its own, which the flat derates would count a
second time, or if the layers between the top's signals and the bump layer
are not two layers of both directions.

The figures are from ``make kit`` of 2026-12-24 on the installed platform
(Liberty of 2021-11-20 to 2022-01-23, technology LEF of 2020-12-09). The
generated file did not change.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Setting
     - Value
     - Kit figure it comes from
   * - slow corner
     - SS, 0.63 V, 100 C
     - ``nom_voltage`` and ``nom_temperature`` of
       ``asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib`` (the platform's
       ``WC_VOLTAGE`` and ``WC_TEMPERATURE``)
   * - units
     - ps, fF
     - ``time_unit`` and ``capacitive_load_unit`` of the same file
   * - late cell derate
     - 1.113
     - 1.05 (OCV) × 1.06 (aging), from the targets; the kit's NLDM Liberty
       has no OCV tables
   * - early cell and net derates
     - 0.950
     - 1 − 5%
   * - late net derate
     - 1.050
     - 1 + 5%, since aging slows cells and not wires
   * - SRAM arcs, late and early
     - 1.166, 0.900
     - 1.10 × 1.06 and 1 − 10%, because ``fakeram_256x64`` has only a
       typical view in ``lib/NLDM``
   * - data slew limit
     - 75 ps
     - the lower of the target and the Liberty's
       ``default_max_transition`` of 320 ps
   * - clock slew limit
     - 45 ps
     - the lower of the target and 320 ps
   * - port driver input
     - 0.506 fF
     - pin A of ``BUFx2_ASAP7_75t_R`` in the INVBUF RVT SS Liberty
   * - port flop data input
     - 0.502 fF
     - pin D of ``SDFHx1_ASAP7_75t_R`` in the SEQ RVT SS Liberty
   * - channel wire
     - 2.273 fF
     - 12 um of M4 at 0.1894 fF/um from ``setRC.tcl``
   * - port flop clock to output
     - 90.4 ps
     - ``SDFHx1_ASAP7_75t_R`` timed at a 45 ps clock slew into 2.78 fF
       (the channel wire and the driver's input)
   * - port flop setup
     - 58.1 ps
     - the same flop at a 75 ps data slew and a 45 ps clock slew
   * - routing layers
     - M1 to M9, then Pad
     - the ``DIRECTION`` of each routing layer in the technology LEF: M1,
       M3, M5, M7 and M9 vertical, M2, M4, M6, M8 and Pad horizontal
   * - slice signal layers
     - M2 to M6
     - the platform's ``MIN_ROUTING_LAYER`` (M2) up to the target M6
   * - top signal layers
     - M2 to M7
     - up to the target M7, which must equal the platform's
       ``MAX_ROUTING_LAYER``
   * - clock trunk layers
     - M5 and M6 (slice), M6 and M7 (top)
     - the top two signal layers of each level, which run both ways
   * - clock leaf layers
     - M2 to M4
     - the layers under the slice's trunk
   * - top supply layers
     - M8 (horizontal), M9 (vertical)
     - the routing layers above M7 and under the bump layer Pad
   * - pin layers
     - M4 on east and west edges, M5 on north and south edges
     - the platform's ``IO_PLACER_H`` and ``IO_PLACER_V``, horizontal and
       vertical in the LEF
   * - placement site
     - ``asap7sc7p5t``
     - the platform's ``PLACE_SITE``

Cycle budget
~~~~~~~~~~~~

At SS, 0.63 V and 100 C, a register-to-register path has 1,176 − 35 =
1,141 ps. Cell delays carry a late derate of 1.05 for OCV times 1.06 for
aging, 1.113 in all, so the path has 1,141 / 1.113 = 1,025 ps of
cell delay before derating, including the clock-to-output and setup of its
flops. That is about 12 to 14 simple gate levels. The ``fakeram_256x64``
arcs, which have only a typical view, carry 10% instead of 5%, times 1.06.

The two loops that the requirements fix at one cycle are the chain-index
match with head select and each chain step. Both are shallow (section
Chain index), and the aging derate takes their margin, so neither may gain
logic later.

Read latency
~~~~~~~~~~~~

The budget in *Slice units*, section Read path timing, gives the
first host beat on the 11th rising edge after the request is accepted, 12.9
ns at 850 MHz, when the newest version heads its chain and nothing else runs
in the slice. Each version that the walk skips adds one edge. A read held for
an unlinked write (section Steering) waits for the link first, which the
bound does not include. The top bench run ``test=latency`` of 2026-12-22
measures 11 cycles with the newest version at the head, 12 cycles with one
version skipped, and 14 cycles with three and with four skipped.

Top ports
~~~~~~~~~

Port delays are from the requirements and apply in ``func``. The time left
inside is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Inside
     - Driver, load
   * - ``host_*``
     - ``core_clk``
     - 590 ps
     - 551 ps
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``prog<n>_*``
     - ``core_clk``
     - 470 ps
     - 671 ps
     - BUFx2_ASAP7_75t_R, 5 fF
   * - ``fill<n>_*``
     - ``core_clk``
     - 420 ps
     - 721 ps
     - BUFx2_ASAP7_75t_R, 3 fF
   * - ``s_axil_*``
     - ``axil_clk``
     - 1,200 ps
     - 1,117 ps
     - BUFx2_ASAP7_75t_R, 10 fF

Host and AXI4-Lite ports are registered in the top logic. The fill inputs
and ``prog<n>_ready`` go straight to the slice's input registers, and the
program outputs come straight from the slice's output buffer, so these ports
are timed through the slice's abstract. Min delays are 0. The host ports have the least time, 551 ps, for the longest route:
they enter on the west edge, about 250 um from the top logic, and reach it
along the horizontal channels through repeaters (an estimate from the
floorplan, to be confirmed by the early sign-off run).

Long top wires
~~~~~~~~~~~~~~

Top wires longer than about 100 um run in the channels and over the slices on
M6 and M7 (11.9 and 12.5 ohm/um, 0.176 and 0.147 fF/um). We plan their
repeaters instead of leaving them to repair, which takes every wire at the
kit's mean of 32 ohm/um and ends up with a buffer about every 30 um, at about
1 ps/um. A stage of driver resistance ``Rd`` and input load ``Cin`` over a
wire of ``Rw`` and ``Cw`` takes ``t0 + Rd (Cw + Cin) + 0.69 Rw (Cw/2 + Cin)``,
and its far-end slew combines the driver's with ``2.2 Rw (Cw/2 + Cin)``. With
67.5 ps of slew allowed (75 ps less 10%), the LVT buffers at SS give:

.. list-table::
   :header-rows: 1

   * - Cell
     - Rd (kohm)
     - Cin (fF)
     - Longest span, M6 / M7
     - Delay at that span, M6 / M7
   * - BUFx6f
     - 0.88
     - 1.16
     - 130 / 140 um
     - 0.44 / 0.40 ps/um
   * - BUFx8
     - 0.69
     - 0.82
     - 140 / 150 um
     - 0.46 / 0.42 ps/um
   * - BUFx12f
     - 0.48
     - 2.26
     - 145 / 155 um
     - 0.37 / 0.34 ps/um
   * - BUFx16f
     - 0.38
     - 2.26
     - 145 / 155 um
     - 0.38 / 0.35 ps/um

The plan takes BUFx12f, one at the driver and one every 100 um along the
route's channels. That is about 70% of the slew-bound span, which leaves room
for bends and for stretches on M4 or M5. The delay-optimal span, about
180 um, would break the slew limit. Planned chains serve the write bus to
columns b and c, the host read port and its ready, the host request inputs
and the scan inputs. A host input then spends about 100 ps of its 551 ps on
the 250 um to the top logic.

The spans above assume M6 or M7. A span that the router lays on M3, whose
resistance is about three times M7's, reaches the slew limit at a third of
the length: 84 um of M3 up the channel between two slices read 3.0 kohm and
136 ps at sign-off behind a BUFx16f. After the detailed route, stage
``reroute`` therefore routes every net with a load over 70 ps at SS whose
wire runs mostly on M2-M5 again with its runs on M6-M7, and leaves the rest
of the routed top as it is.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Flops and clock buffers are LVT at both levels; synthesis and repair map
logic to LVT and RVT. SLVT, at most 25% of each level's cells, enters only
where a path needs it:

.. list-table::
   :header-rows: 1

   * - Level
     - Where SLVT enters
     - Limit
   * - ``wce_slice``
     - setup repair, the only step that may take SLVT cells
     - the 25% of the targets
   * - ``wce_top``
     - stage ``swap`` on the routed database after the ECO and the reroute:
       the clock buffers above a slice whose inputs miss hold by less than
       +4 ps, every LVT or RVT logic cell of a setup path under +10 ps, and
       each driver of a net over 98% of the data slew limit that then meets
       it; cells on a hold path under +4 ps keep their flavour
     - 10% of the top's cells

SLVT cells share their twins' footprints and pins, so a swap on the routed
top moves no wire and needs no new route. The top's cap of 10%, two fifths
of the limit, keeps the swaps to the long channel wires and the read
arbiter's late select, the paths that the routed top still misses, and
leaves the rest of the limit to later ECOs. Swapped cells stand in the
stage's report ``swap_slvt.txt`` with their masters before and after.

Slice ports
~~~~~~~~~~~

Every slice port is registered inside the slice, at its pin group. Most
slice inputs are driven by a register of the top logic and most slice
outputs end on one. The top logic sits at the inner corner of the L, so the
route between a slice's pins and that register is long: from slice 2, in
column c under the notch, it takes some 400 um of repeated wire, 592 ps at SS
in the top's clock-tree run (Design review S7). The slice's own constraints
therefore give the outside of each port what the top register needs plus
600 ps for that route, and leave the rest of the cycle to the slice, whose
port registers must then stand at their pins. Outputs get 700 ps of top
route. With 600 ps, the routed slice of 2026-12-23 placed its read-return
and ingress port registers seven repeaters from their pins, and the top's
read arbiter and program ports missed setup behind those arcs (Design
review S10, S11). The slice's placement now moves the registers of the
read-return and program output buffers, with their output selects, beside
the port buffers, and the read-return buffer's read pointer has five
copies, so that no select drives more than 16 outputs. The register figures come from
the kit by ``scripts/kit/derive_kit.tcl``, at SS before derates, with the
top's port flop ``SDFHx1_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Slice constraint
     - Value
     - Derivation
   * - input delay, every other data input
     - 760 ps
     - clock-to-output 90.4 ps × 1.113 = 100.6 ps, plus 5% of the period
       (58.8 ps) for the skew between the top flop and the slice's mean
       clock arrival, plus 600 ps of top route, rounded up to 10 ps
   * - input delay, ``rst_n``
     - 160 ps
     - the register's 100.6 ps and the 58.8 ps of skew alone, rounded up:
       the top places each slice's reset register beside the slice
   * - output delay, every output
     - 830 ps
     - setup 58.1 ps × 1.113 = 64.7 ps, plus 58.8 ps, plus 700 ps,
       rounded up to 10 ps
   * - time inside the slice, pin to register
     - 381 ps
     - 1,176 − 35 − 760 ps
   * - time inside the slice, register to pin
     - 311 ps
     - 1,176 − 35 − 830 ps
   * - driver at inputs, load at outputs
     - BUFx2_ASAP7_75t_R, 2.8 fF
     - 12 um of channel wire (2.27 fF) and the flop's data pin (0.50 fF)

The abstract's pin arcs carry what the slice uses of its 381 ps and
311 ps, and the top's own timing then checks each whole path from register
to register. The top derates the clock-to-output arcs like its own cells,
but no timing check, so the setup and hold arcs of the slice's inputs carry
the derates themselves: each is measured with the late and early derates
on the slice's data and clock paths, at data slews of 0 to 150 ps and at
the clock slew that is worse for the check (0 ps for setup, the 45 ps limit
for hold). The clock-to-output arcs are measured again without derates: the
slowest path at the 45 ps clock slew in the SS and TT views, which the top
times setup with, and the fastest path at an ideal edge in the FF view, which
it times hold with.

Three kinds of slice port end on a top port, not a top register, and are
timed by the top against its port budgets: ``fill_*`` inputs have 721 ps
from the notch edge to the slice's input register, ``prog_ready`` has 671 ps
from the south edge, and ``prog_*`` outputs have 671 ps from the slice's
output register to the south edge, directly on M7 over the slices below, with
repeaters in the row channels on the way. This holds for slices 0 to 5, up to
about 93 um (row 2). Slices 6 and 7 stand 186 and 279 um above their ports,
and their streams pass a program stage of the top in a row channel halfway
down (section Top), so that each of the two legs is a register-to-register
or register-to-port path of at most about 186 um.
The flat timing script checks these paths across the hierarchy.

Floorplan
---------

Slice
~~~~~

The slice outline is set by the starting utilization of 53% with the cell
area of the first synthesis. The figures are from the slice runs of
2026-12-22 (synthesis 12:34, floorplan 12:36) and the slice floorplan check.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard cells at synthesis
     - 21,007 cells, 2,899.8 um²
   * - SRAMs
     - 10 × 16.72 × 42 um = 7,022 um²
   * - area at 53% starting utilization
     - (2,900 + 7,022) / 0.53 = 18,720 um², before tap cells and the core
       margin of 0.54 um
   * - outline
     - 240 × 80.2 um = 19,248 um²
   * - starting utilization (cells, taps and macros over the core)
     - 52.9% at floorplan, against 53% ± 1

The plan's estimate of 3,500 um² of cells gave 240 × 82.5 um. The first
synthesis came out smaller, so the outline is lower by 2.3 um, and the top's
H follows from it (section Top).

The ten SRAMs sit in one row along the north edge as five mirrored pairs. In
each pair the west macro is flipped (MY) so that the two pin edges face a
shared 10 um pin channel, so a pair is 16.72 + 10 + 16.72 = 43.44 um wide,
the five pairs with 2 um gaps take 225.2 um, and a 1 um halo keeps cells off
every macro. The logic band below the SRAM halo is about 36 um tall.
Program pins are on the south edge (x 183 to 227 um), and the
top-interface, fill, clock, reset and scan pins are grouped on the east edge.
Signal pins are on M4 and M5. The slice routes M2 to M6. Its grid has M1 and
M2 rails and M5 and M6 straps, with its supply pins on M6.

Top
~~~

The top is an L: a rectangle of W = 2H by H with the upper-right W/2 × H/2
removed for the LDPC decoder cluster. Slices sit in four rows of pitch H/4
and three columns. The floorplan script takes H from the slice's abstract as
the largest multiple of four cell rows (4 × 0.27 um) that keeps both
channel widths at most 11.8 um, 0.2 um under the 12 um limit because each
slice moves onto its pins' routing tracks:

* rows: H ≤ 4 × (slice height + 11.8 um),
* columns: W = 2H ≤ 3 × slice width + 2 × 11.8 um.

It stops with an error if a channel comes out above 11.8 um or below 6 um
(fix R9). A slot is taller than a slice and a channel by a spare of
0.88 um, so each row sits that much lower in its slot than the row above,
and row 4 sits at the bottom of its slot. Every channel between rows then
stays at 11.8 um, and the band under the notch's south edge, which every net
between column c and the top logic crosses, takes 10.9 um (it was 6.0 um
when the spare went to the south and north edges; ``runs/wce_top_route_m7.rst``).
With the 240 × 80.2 um slice this gives the following (top floorplan of
2026-12-23 01:48, trial B of that record).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - H, W
     - 371.52 um, 743.04 um
   * - area of the L
     - 743.04 × 371.52 − 371.52 × 185.76 = 207,040 um²
   * - row pitch, row channels
     - 92.88 um; 11.77 to 11.82 um between rows, 10.90 um under the notch,
       2.64 um at the south edge and 12.68 um at the north edge
   * - column channels
     - 11.45 and 11.33 um, columns a and c flush with the west and east edges
   * - slices
     - 8 × 19,248 um² = 153,984 um², 74% of the L
   * - top logic fence
     - x 247.68 to 371.52 um, y 185.76 to 371.52 um, 23,005 um²

.. list-table::
   :header-rows: 1

   * - Row
     - Column a (x 0 to 240 um)
     - Column b (x 251.4 to 491.4 um)
     - Column c (x 502.8 to 742.8 um)
   * - 4 (y 278.64 to 371.52)
     - slice 7
     - top logic (to x 371.52), then the notch
     - notch
   * - 3 (y 185.76 to 278.64)
     - slice 6
     - top logic (to x 371.52), then the notch
     - notch
   * - 2 (y 92.88 to 185.76)
     - slice 3
     - slice 4
     - slice 5
   * - 1 (y 0 to 92.88)
     - slice 0
     - slice 1
     - slice 2

Each slice's reset register stands in the channel beside the slice's reset
pin, not in the fence, so that the long route from the reset synchroniser
lies ahead of that register and the slice's reset keeps the register budget.

The top logic sits at the inner corner of the L, next to every column and to
the notch's west edge. Its 17,022 cells at floorplan (top run of 2026-12-22
12:54) take about 2,400 um² at the slice's 0.14 um² a cell, which leaves room
in the fence for the port registers. Repeaters that repair adds later may go
into the channels. Repair places some over the slices, where no row lies, and
each such repeater then moves across the slice's north or south edge into the
row channel, so that a route over a slice stays on M7 and straight. Only a
repeater within 4 um of a slice's east or west edge moves sideways into the
column channel, and none moves into the band under the lowest row, which
holds the program ports' buffers.

Column-a slices are unflipped, and columns b and c are mirrored about Y, so
their pin groups face the top logic. Channels are plain: they hold
repeaters, each slice's reset register, and the program stages of slices 6
and 7, and no other logic.

The program stage of slice 6 or 7 (``wce_pstage``, two entries of 67 bits
with registered readies on both sides, about 400 cells) stands in column a's
row channel nearest to halfway between the slice's program pins and the south
edge, under those pins: slice 7's in the channel between rows 2 and 3, 93 um
below its pins and 186 um above its ports, and slice 6's in the channel
between rows 1 and 2, 93 um below its pins and 93 um above its ports. The
floorplan fences each stage's cells there (``flow/top/stages.tcl``), clear of
the slices' cell halo (Design review S10).
Each west-edge port group stays inside its channel or band, 0.5 um from the
slices, since a pin beside a slice has no track to reach the channel.
Over the slices the top has only M7, which runs vertically, so horizontal top
routes use the channels. The top routes M2 to M7, and M8 and M9 carry power.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``host_wr_*``, ``host_rreq_*``
     - west, in the mouth of the row channel under slice 6
   * - ``host_rd_*``
     - west, in the mouth of the row channel under slice 7
   * - ``s_axil_*``, ``scan_*``, ``test_mode``, ``rst_n``
     - west, in the band over slice 7
   * - ``prog<n>_*``
     - south, under the program pins of slice n's column, reached on M7
       over the slices below
   * - ``fill<n>_*`` for n = 1, 2, 4, 5
     - notch south edge, over their column
   * - ``clk``, ``axil_clk``, then ``fill<n>_*`` for n = 0, 3, 6, 7
     - notch west edge, the clocks at the inner corner

Clock structure
~~~~~~~~~~~~~~~

Clock trunks run on M5 and M6 in the slices and on M6 and M7 at the top, and
leaf nets on M2 to M4. The top's trunk enters at the inner corner, next to
the top logic, and reaches each slice's clock pin at the east end (column a)
or west end (columns b and c) of the slice. The SRAM clock pins hang on the
register tree, not a macro tree of their own, so that the macros and their
data registers see the same insertion delay.

Clock pins are held to 45 ps at every corner. On the routed slice, stage
``split`` gives each clock buffer that stays over 42 ps at its largest size a
copy on the same input net, half-way to the farther half of its loads, which
it then drives; the copy keeps the branch's depth. The stage routes and
extracts the edit before the ECO reads it, and the ECO sizes clock drivers on
that extraction.

Power and IR drop
-----------------

Static IR drop is at most 2.5% per rail from the bumps to any cell. The drops
of the two levels add, so the limit is shared: 0.8% inside a slice (5.6 mV at
0.70 V) and 1.7% on the top's grid (11.9 mV) (fix R6). The top's M8 and M9
grid reaches each slice's M6 pins by stacked vias, and the M7 landings of
those vias count against the top's M7 signal tracks over the slices.

Each SRAM may take at most 2 mW at the slice's full rate. A macro clocked
every cycle takes about 2.4 mW (an estimate from the typical-only model), so
no macro may be clocked on more than 2 / 2.4 = 83% of cycles, and the access
plan keeps every macro under about 65%.

.. list-table::
   :header-rows: 1

   * - Macro
     - Accesses at full rate
     - Share of cycles
     - Power (estimate)
   * - log bank
     - one append write, one merge copy read and one host read stream, each
       one word a cycle over 8 banks
     - at most 3/8 = 37.5%
     - 0.9 mW
   * - assembly A or B
     - 256 writes and 256 reads in a merge of about 810 cycles
     - 512 / 810 = 63%
     - 1.5 mW

Full rate is the power window of the workload run: appends at one beat a
cycle and merges back to back, starting with the log at most a quarter full.
Overlapping merges would clock A and B on about 98% of cycles, 2.4 mW, which
is why merges do not overlap (fix R4).

Sizing
------

``CHAIN_ENTRIES`` is set once, at the first synthesis, within 16 to 32, to
the value whose slice count lies nearest 25,000 (fix R7). The count is
sign-off's ``logic_cells`` of the synthesized netlist. Hold buffers, scan,
tree and repair cells added later are recorded beside it, because they move
the routed count about 20% above the synthesized one. If 32 entries still
leave the slice far from 25,000, the planned size is corrected rather than
padded.

The first synthesis, at ``CHAIN_ENTRIES`` = 32 (slice synthesis run of
2026-12-22 12:34), gives the following. Sign-off's ``size`` check has not
been run on it yet, and the project's own count of logic cells (cells less
buffers and ties) stands in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells
     - 21,007
   * - logic cells (less 1,411 buffers and the ties)
     - 19,588
   * - flip-flops
     - 4,281
   * - clock gates
     - 112
   * - cell area
     - 2,899.8 um²

The largest setting leaves the slice 22% under 25,000, so ``CHAIN_ENTRIES``
stays at 32, and the planned size is corrected to the synthesized count
rather than padded. Settings of 16 and 24 have not been synthesized.

Throughput
----------

A sector takes 65 slice cycles, so one slice appends at most one sector per
65 cycles, and a sector to one slice runs the host port at half rate.

A merge of a unit with all eight sectors in the log takes a walk of at most
32 cycles, a copy of A in 256, a copy of B alongside the stream of A in 256,
and a stream of B in 256: 800 cycles plus the pipeline latencies, about 810
cycles against the bound of 900, a margin of 10%. The benches measure 795
cycles in the slice and 797 cycles at the top (``merge_cycles``, bench runs
of 2026-12-22). A merge frees 8 slots, and 8 appended sectors take 8 × 65 =
520 cycles, so traffic to distinct full units is merge-bound at 520 / 810 =
0.64 beat per cycle. Appends never stall because of a merge alone. They
stall only for a head slot or a chain entry.

Targets
-------

Each target is measured as follows. Sign-off checks run under
``signoff run signoff/<level>.toml``. Project scripts run under the make
target named.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Measure
     - Check
   * - setup at SS (0.63 V, 100 C); hold at SS and FF
     - slack in every mode and corner, with extracted parasitics
     - sign-off ``slack``, ``corners``; ``make check-flat-timing`` across
       the hierarchy
   * - 5% OCV on cells and nets, 6% aging on late cell delays, 10% on the
       typical-only SRAM arcs
     - derates in the SDC, from ``scripts/kit/asap7.tcl`` (late cells
       1.113, late SRAM arcs 1.166)
     - sign-off ``sdc``
   * - port budgets, drivers and loads
     - section Timing budgets
     - sign-off ``sdc``, ``constrained``
   * - transition at SS: 75 ps on data nets, 45 ps on clock nets
     - worst slew
     - sign-off ``electrical``, ``clocks``
   * - clock trunks on M5–M6 (slice) and M6–M7 (top), leaves on M2–M4
     - clock wire by layer from the routed databases
     - ``make check-clock-layers``
   * - SLVT at most 25% of cells at each level
     - cell count by threshold
     - ``make check-slvt``
   * - static IR drop 0.8% (slice), 1.7% (top)
     - drop on each rail at the workload's power
     - sign-off ``ir``; ``make check-ir``
   * - 2 mW per SRAM at full rate (an estimate: typical-only model)
     - power of each macro in the slice workload's power window
     - sign-off ``power``; ``make check-sram-power``
   * - a unit with all sectors in the log leaves within 900 cycles
     - bench figure ``merge_cycles``: from the flush or watermark event to
       the last PROGRAM beat accepted, worst case of the run
     - sign-off ``goals`` (``bench_max_merge_cycles`` at most 900)
   * - no append stall caused by a merge
     - bench figure ``append_stall_cycles``: cycles with a beat offered, a
       merge running, a free head slot and a free chain entry, and the beat
       not taken
     - sign-off ``goals`` (``bench_max_append_stall_cycles`` = 0, slice)
   * - first read beat within 11 cycles, plus one per version skipped
     - top bench run ``test=latency``: reads issued alone with merges off,
       in every slice, with 0, 1, 3 and 4 versions skipped and misses.
       Latency counts from the edge that accepts the request to the edge
       that transfers the first ``host_rd`` beat. The run fails any read
       over 11 plus its versions skipped, and its figure
       ``read_latency_cycles`` is the largest latency less the versions
       skipped.
     - sign-off ``bench``
   * - instance count near 25,000 per slice (corrected, section Sizing)
     - ``logic_cells`` at synthesis
     - sign-off ``size``
   * - slice at 53% starting utilization, pin sides, macro orientation,
       keep-outs, scan chains, routing layers
     - floorplan and placed databases
     - ``make check-floorplan``, ``make check-floorplan-figures``
   * - channels between slices at most 12 um
     - placed top database
     - ``make top-check``, ``make check-floorplan-figures``
   * - routing to M6 (slice) and M7 (top)
     - routed database
     - sign-off ``routing``
   * - no control output unknown after reset
     - four-state simulation in Icarus
     - ``make check-xcheck``
   * - every scan chain shifts
     - scan shift simulation through every chain
     - ``make check-scan``
