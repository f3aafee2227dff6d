Interface
=========

This page specifies what is seen at the ports and registers of ``wce_top``
and ``wce_slice``. It is written to be verified from. Every valid/ready
interface follows the usual rule: a transfer happens on a rising clock edge
where both ``valid`` and ``ready`` are high, a source never withdraws
``valid`` or changes its payload before the transfer, and ``ready`` may
depend on ``valid``. All ports of ``wce_top`` except the AXI4-Lite port are
on ``core_clk`` (port ``clk``).

Terms
-----

Sector
  512 bytes. At the host ports a sector is 32 beats of 128 bits. Inside the
  design and at the program and fill ports it is 64 words of 64 bits. Word
  ``2k`` is bits 63:0 of host beat ``k`` and word ``2k+1`` is bits 127:64.

Unit
  4 KiB of mapping space, eight sectors, named by a 32-bit unit address.
  Sector offset 0 to 7 selects a sector within the unit.

Slice
  One of eight identical engines, one per flash channel. The slice of a unit
  is ``hash(unit)``:

  .. code-block:: text

     hash(a) = a[2:0] ^ a[5:3] ^ a[8:6] ^ a[11:9] ^ a[14:12] ^ a[17:15]
             ^ a[20:18] ^ a[23:21] ^ a[26:24] ^ a[29:27] ^ {1'b0, a[31:30]}

  Host writes and host reads use the same hash, so every version of a unit
  lands in one slice, in order.

Log
  Each slice holds a circular log of 32 sector slots. The head is the next
  slot to be allocated and the tail is the oldest occupied slot.
  Occupancy is the number of occupied slots.

Version
  One sector written by the host. A unit may have several versions of one
  offset in the log. The newest is the one whose last beat was accepted
  last.

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Frequency
     - Notes
   * - ``clk``
     - ``core_clk``
     - 850 MHz (1.176 ns)
     - every port except ``s_axil_*``
   * - ``axil_clk``
     - ``axil_clk``
     - 425 MHz (2.352 ns)
     - synchronous divide-by-two, its rising edges coincide with every
       second ``clk`` rising edge
   * - ``clk`` and ``axil_clk``
     - ``scan_clk``
     - 100 MHz
     - shift mode only
   * - ``rst_n``
     - none
     -
     - chip reset, active low, asynchronous at the pin

``rst_n`` is active low and asynchronous at the pin. It is synchronised
into each clock domain by two flip-flops, so each domain leaves reset on
the second rising edge of its own clock after ``rst_n`` rises. The
``axil_clk`` domain leaves reset one or two ``clk`` cycles after the
``core_clk`` domain, depending on the phase of ``axil_clk``. The slices and
the host-side units get a registered copy of the ``core_clk`` reset, one more
``clk`` cycle later.

While a domain is in reset, its ports accept nothing: every ``ready`` and
``valid`` output of that domain is low. ``host_wr_ready``, ``host_rreq_ready``
and every ``fill<n>_ready`` stay low until the slices are out of reset.
A reset clears the logs, the chain indexes, every error status, every
counter and every register, and drops any transfer in flight. It does not
clear the SRAM contents, which are never read before they are written.

When ``rst_n`` falls, the ``core_clk`` domain can enter reset up to two
``clk`` cycles before the ``axil_clk`` domain. Once the register file is in
reset, the AXI4-Lite slave raises none of ``awready``, ``wready``,
``arready``, ``bvalid`` and ``rvalid`` until both domains are out of reset,
so an access that is in its handshake then is dropped with no response.

The slice's own reset (``wce_slice.rst_n``) is synchronous and active low.
A reset of one slice alone clears that slice as above.

Modes: in ``func`` mode ``test_mode`` = 0 and ``scan_en`` = 0. In ``shift``
mode ``test_mode`` = 1 and ``scan_en`` = 1 and ``scan_clk`` drives both
clock ports.

Top ports (``wce_top``)
-----------------------

Host write ingress
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``host_wr_valid``
     - in
     - 1
     -
   * - ``host_wr_ready``
     - out
     - 1
     -
   * - ``host_wr_data``
     - in
     - 128
     - header or sector data

Each sector is 33 beats. The first beat after reset, and the beat after each
sector's 33rd, is the header: bits 31:0 hold the unit address, bits 34:32
the sector offset, and bits 127:35 are reserved and ignored. The 32 beats
that follow are the sector's data, beat ``k`` holding words ``2k`` and
``2k+1``. There is no write response. A write is accepted when its last
(33rd) beat is accepted.

Host read request and read data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``host_rreq_valid``
     - in
     - 1
     -
   * - ``host_rreq_ready``
     - out
     - 1
     -
   * - ``host_rreq_unit``
     - in
     - 32
     - unit address
   * - ``host_rreq_offset``
     - in
     - 3
     - sector offset
   * - ``host_rreq_tag``
     - in
     - 8
     - returned with the response
   * - ``host_rd_valid``
     - out
     - 1
     -
   * - ``host_rd_ready``
     - in
     - 1
     -
   * - ``host_rd_data``
     - out
     - 128
     - sector data; 0 in a miss
   * - ``host_rd_tag``
     - out
     - 8
     - the request's tag
   * - ``host_rd_hit``
     - out
     - 1
     - 1: the log holds a version; 0: miss
   * - ``host_rd_last``
     - out
     - 1
     - final beat of a response

A read returns the newest version of the sector that the log holds, as
32 beats with ``host_rd_hit`` = 1 and ``host_rd_last`` on the 32nd. If the
log holds no version, the response is a single beat with ``host_rd_hit`` = 0,
``host_rd_data`` = 0 and ``host_rd_last`` = 1, and the host reads flash.
The beats of one response are never interleaved with another's.

Responses to requests in one slice leave in request order. Responses from
different slices may leave in any order, so the host matches them by tag,
and it must not reuse the tag of a read whose last beat it has not taken.

Read latency: with no other traffic in the slice, ``host_rd_ready`` high and
the newest version at the head of its chain, the first beat of a response is
valid on the 11th rising edge after the request is accepted, or earlier.
Each version of the unit that the walk skips adds one cycle. A miss has the
same bound.

Program stream, one per slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice ``n`` (0 to 7) has its own stream to its channel controller.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``prog<n>_valid``
     - out
     - 1
     -
   * - ``prog<n>_ready``
     - in
     - 1
     - may stay low for any number of cycles
   * - ``prog<n>_data``
     - out
     - 64
     - command word or data word
   * - ``prog<n>_cmd``
     - out
     - 1
     - 1 on a command beat
   * - ``prog<n>_last``
     - out
     - 1
     - final beat of a command

A command starts with one command beat (``prog<n>_cmd`` = 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - FILL_READ
     - PROGRAM
   * - 31:0
     - unit address
     - unit address
   * - 39:32
     - mask of sectors to read from flash
     - mask of sectors that could not be read (0 normally)
   * - 47:40
     - request tag
     - 0
   * - 48
     - 0
     - 1
   * - 63:49
     - 0
     - 0

FILL_READ has no data beats, so its command beat has ``prog<n>_last`` = 1.
PROGRAM is followed by 512 data beats (``prog<n>_cmd`` = 0), sector 0 word 0
first, with ``prog<n>_last`` on the 512th. Data beats of a sector that is
flagged in the PROGRAM mask carry zeros.

The streams of slices 6 and 7 pass a two-entry stage of the top on their way
to the port (*Specification*, section Top). A beat leaves the port at least
one cycle after the slice sends it, and up to two beats wait in the stage
while ``prog<n>_ready`` is low. The stream's order and content do not
change. The fill time-out and the end of a merge follow the channel's
handshake at ``prog<n>_*`` on every slice, not the stage's handshake with
the slice.

Fill stream, one per slice
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``fill<n>_valid``
     - in
     - 1
     -
   * - ``fill<n>_ready``
     - out
     - 1
     - high outside reset
   * - ``fill<n>_data``
     - in
     - 64
     - sector word
   * - ``fill<n>_last``
     - in
     - 1
     - 64th beat of a sector
   * - ``fill<n>_err``
     - in
     - 1
     - with ``last``: the sector could not be corrected
   * - ``fill<n>_tag``
     - in
     - 8
     - tag of the FILL_READ that the beat answers

The decoder answers a FILL_READ with each masked sector in ascending offset
order, 64 beats each, ``fill<n>_last`` on each sector's 64th beat, and the
request's tag on every beat. ``fill<n>_err`` is sampled with ``last`` and
marks a sector that could not be corrected.

The slice accepts fill beats at any time (``fill<n>_ready`` is high outside
reset). A beat whose tag is not the tag of the outstanding FILL_READ, or
that arrives with no FILL_READ outstanding, is dropped and counted as a
stray beat. Tags increase by one for each FILL_READ of the slice (modulo
256), so a late answer to a timed-out request is dropped. The decoder must
answer or abandon a request before 255 newer requests of the same slice.

The fill of a merge fails, and the merge ends without PROGRAM, on any of:

- ``fill<n>_err`` with ``last`` on a sector,
- ``last`` on a beat other than a sector's 64th, or a 64th beat without
  ``last``,
- no fill beat of the current tag within ``FILL_TIMEOUT`` cycles of the
  edge at which the channel takes the FILL_READ command beat at
  ``prog<n>_*`` (``prog<n>_valid`` and ``prog<n>_ready`` high), on every
  slice, or of the previous fill beat. A beat accepted exactly ``FILL_TIMEOUT`` edges after
  that edge is in time, and one a cycle later is not. The beat on the first
  late edge is dropped and counted as a stray beat.

A reset of a slice also resets the decoder of its channel, so no FILL_READ
sent before the reset is answered after it. The tag counter restarts at 0.

After a failure the slice sets its fill-error status and interrupt, and
starts no merge until software acts through ``ERR_ACTION`` (below). The
unit's slots and chain entry stay, and the unit stays readable.

Control: AXI4-Lite on ``axil_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - bits 15:0 are used
   * - ``s_axil_wstrb``
     - in
     - 4
     - bits 1:0 are used
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - always 0 (OKAY)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - register value
   * - ``s_axil_rresp``
     - out
     - 2
     - always 0 (OKAY)
   * - ``s_axil_irq``
     - out
     - 1
     - level interrupt

The slave handles one request at a time. It takes a write only when
``awvalid`` and ``wvalid`` are both high, and then raises ``awready`` and
``wready`` together for one cycle. It takes a read only while ``awvalid`` is
low, so a write and a read presented together are served write first.
Writes take effect only for bytes whose ``wstrb`` bit is set. A read of an
unmapped address returns 0 and a write to one is ignored.

Test
~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - 1: scan flops shift
   * - ``test_mode``
     - in
     - 1
     - 1: both domains' resets held inactive (shift mode)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - chain ends

Top chain ``k`` runs from ``scan_in[k]`` through slice ``k``'s four chains in
order 0 to 3, then through a part of the top's registers, to
``scan_out[k]``.

Registers
---------

The register file is on ``core_clk``. All registers are 32 bits wide and
have their reset values in the table. Fields lie in bits 15:0, except in
``ID``, and every other bit reads 0. Bits outside the fields read 0 and
ignore writes, a write to an RO register is ignored, and ``WATERMARK`` reads
back bits 5:0. In each slice's block, offsets 0x14 to 0x1C are unmapped.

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
     - bits 5:0: merge while occupancy is at or above this value
   * - 0x00C
     - ``FILL_TIMEOUT``
     - RW
     - 4096
     - bits 15:0: fill time-out in ``clk`` cycles. 0 acts as 1. A write
       applies at once, also to an outstanding fill.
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
       unread sectors flagged
   * - 0x100 + 0x20 n
     - ``STATUS<n>``
     - RO
     - 0
     - bits 5:0 occupancy, bit 8 merge busy (a merge runs, from its start
       until its entry is freed or its fill fails), bit 9 fill error, bit 10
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

``s_axil_irq`` = OR over n of ``IRQ_STATUS[n] & IRQ_ENABLE[n]``.
``IRQ_STATUS[n]`` clears when software writes ``ERR_ACTION`` bit n or
8+n. A write to ``ERR_ACTION`` for a slice with no fill error does nothing.
If bits n and 8+n are written together, the retry is taken, since it keeps
the unit's data. ``ERR_ACTION`` reads 0.
The slices take ``WATERMARK`` values of 0 or above 32 as 32.
A ``FLUSH`` write sets the bits written as 1 and leaves the others.
``FLUSH[n]`` then stays set while slice n's log holds any sector, appended
before the write or after it. A merged unit stays in the log, and its merge
stays busy, until the channel has taken its PROGRAM's last beat at
``prog<n>_*``. ``FLUSH[n]``, ``STATUS<n>`` and ``MERGES<n>`` therefore show
the merge's end only after that beat, on every slice, slices 6 and 7
included, whose program stage holds up to two beats.
``CTRL.enable`` and ``WATERMARK`` only decide whether a merge starts, so a
merge that runs when they change runs to its end.

Behaviour
---------

Append
~~~~~~

A slice appends a sector into its head slot, one word per cycle. It needs
the head slot to be free. When the last word is written the slot is linked:
if the unit has a chain entry that is not merging, the slot joins it and
becomes its newest version; otherwise a new entry opens. If no entry is free
the link waits. A slice takes one beat per cycle while a merge runs, unless
the head slot is occupied or the link waits for a free entry.

Merge
~~~~~

A merge starts while ``CTRL.enable`` is set and no fill error is pending, and
any of these holds: occupancy at or above ``WATERMARK``, an append waits for
the head slot or a chain entry, or ``FLUSH[n]`` is set. It takes the unit of
the tail slot, once that slot is linked, and marks the unit's entry as
merging. From then on new appends of the unit open a younger entry. The
merge gathers the newest version of each offset from that entry's chain,
reads the missing sectors from flash with one FILL_READ (none if all eight
are present), and sends PROGRAM with all eight sectors. Once the channel
has taken its last beat at ``prog<n>_*`` and no host read holds the entry,
the entry and every slot of its chain are freed.

A unit whose eight sectors are in the log leaves within 900 cycles of the
event that starts its merge (a ``FLUSH`` write reaching the slice, or the
append that brings occupancy to the watermark), with no host reads in the
slice, ``prog<n>_ready`` high and no other merge pending. At the top's ports
that event is the ``FLUSH`` write's handshake on ``s_axil_*``, or the last
host beat of the sector that brings occupancy to the watermark.

If a merge's fill fails, the entry stays merging. ``ERR_ACTION`` bit n makes
the next merge restart from the same entry, with a new FILL_READ and tag.
Bit 8+n makes it program the unit at once, with the sectors that were not
read flagged in the PROGRAM mask, and then free it as usual. The action
applies at the next merge start, which needs ``CTRL.enable`` and a trigger
as above.

Ordering rules
~~~~~~~~~~~~~~

Where requests meet on one unit or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read accepted after the last beat of a write to the same sector
     - returns that version or a newer one
   * - read accepted before that last beat, or at the same edge
     - order free: returns the earlier version or the new one
   * - two writes to one sector
     - the one whose last beat was accepted later is newer, in the log and
       in flash
   * - writes to different slices
     - taken in host order. Once a sector that its slice cannot take yet
       (full log, no free chain entry) has filled that slice's gearbox,
       ``host_wr_ready`` stays low and every sector behind it waits until
       the slice has room
   * - read of a unit under merge whose lookup in the slice comes before
       the merge ends
     - served from the log
   * - read of a unit under merge whose lookup comes after the merge ends
       (accepted one cycle before the last PROGRAM beat is taken at
       ``prog<n>_*``, or queued behind another read)
     - order free: served from the log, or miss; flash then holds the
       merged unit, which carries the same data
   * - read accepted at the top at the last PROGRAM beat of a merge that
       included every version of the sector, or one cycle after it
     - order free: hit with the merged version, or miss
   * - read accepted two or more cycles after that beat
     - miss (the host reads flash, which holds the merged unit), also with
       another read of the unit in flight, since the slice looks the later
       read up only after that read's last log read
   * - write to a unit under merge whose last beat is accepted after the
       merge's first command beat (FILL_READ or PROGRAM) left the port
     - opens a younger entry, which a later merge programs after this one
   * - write to a unit whose last beat is accepted before its merge's first
       command beat leaves the port
     - order free: this merge or the next one programs it, and flash ends
       with the newest version either way
   * - merge trigger while a merge runs in the slice
     - merges never overlap, so the next one starts once the running one
       has freed its entry or failed
   * - fill beat with a stale tag
     - dropped and counted in ``STRAYS<n>``
   * - a response to a request whose slice is then reset
     - lost; the host re-issues it

Slice ports (``wce_slice``)
---------------------------

Every slice port is registered inside the slice. The slice's inputs from
the top's own units are driven by registers of the top. The ``fill_*``
inputs come straight from the top's ports.

The ingress port is not valid/ready. The slice takes every beat with
``in_valid`` high, and a beat may be sent only in a cycle that comes two
cycles after a cycle with ``in_ready`` high. ``in_ready`` leaves room for
the beats already on their way (*Specification*, section Ingress flow
control).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - ingress beats from the write bus; ``in_ready`` allows a beat two
       cycles later
   * - ``in_data``
     - in
     - 64
     - header (bits 31:0 unit, 34:32 offset) or data word
   * - ``in_hdr``
     - in
     - 1
     - 1 on a header beat; a header is followed by 64 data words
   * - ``in_linked``
     - out
     - 1
     - one-cycle pulse for each sector linked, in arrival order; a read
       request that reaches ``rq_*`` in the cycle after the pulse or later
       sees the link
   * - ``rq_valid``, ``rq_ready``
     - in, out
     - 1
     - read request
   * - ``rq_unit``, ``rq_offset``, ``rq_tag``
     - in
     - 32, 3, 8
     -
   * - ``rr_valid``, ``rr_ready``
     - out, in
     - 1
     - read return
   * - ``rr_data``, ``rr_tag``, ``rr_hit``, ``rr_last``
     - out
     - 64, 8, 1, 1
     - 64 words for a hit, one word of 0 for a miss
   * - ``cfg_enable``
     - in
     - 1
     - ``CTRL.enable``
   * - ``cfg_watermark``
     - in
     - 6
     - ``WATERMARK`` (0 and values above 32 act as 32)
   * - ``cfg_fill_timeout``
     - in
     - 16
     - ``FILL_TIMEOUT``
   * - ``cfg_flush``
     - in
     - 1
     - one-cycle pulse: start a flush
   * - ``cfg_err_retry``, ``cfg_err_skip``
     - in
     - 1
     - one-cycle pulses from ``ERR_ACTION``
   * - ``sts_occupancy``
     - out
     - 6
     -
   * - ``sts_merge_busy``, ``sts_fill_error``, ``sts_flush_pending``
     - out
     - 1
     -
   * - ``sts_append_event``, ``sts_merge_event``, ``sts_stray_event``,
       ``sts_fill_error_event``
     - out
     - 1 each
     - one-cycle pulse per event: sector linked, merge done, stray fill
       beat, failed merge
   * - ``prog_valid``, ``prog_ready``, ``prog_data``, ``prog_cmd``,
       ``prog_last``, ``fill_*``
     -
     -
     - as ``prog<n>_*`` and ``fill<n>_*`` of the top
   * - ``prog_read_taken``, ``prog_program_taken``
     - in
     - 1 each
     - one-cycle pulse in the cycle after the channel took, at
       ``prog<n>_*`` of the top, the FILL_READ's command beat or the
       PROGRAM's last beat; the fill time-out counts from the first, and
       the merge ends a cycle after the second
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan; ``scan_out`` is 0 before scan insertion

``sts_flush_pending`` is set by ``cfg_flush`` and clears when occupancy is 0.
The top's ``FLUSH[n]`` reads ``sts_flush_pending`` of slice n.

The ordering rules above hold at the slice ports, with ``rq_*`` in place of
the host read port, the ``in_linked`` pulse in place of a write's last beat,
and the edge at which ``prog_program_taken`` rises in place of the edge that
takes the last PROGRAM beat. The slice looks a read up in the cycle after
``rq_*`` accepts it, so the window around a merge end is narrower than at the
top:

.. list-table::
   :header-rows: 1

   * - Read accepted at ``rq_*``
     - Outcome
   * - at or before the edge at which ``prog_program_taken`` rises
     - served from the log
   * - one or two cycles after that edge
     - order free: hit with the merged version, or miss
   * - three or more cycles after it, for a merge that included every
       version of the sector
     - miss

Status counters
~~~~~~~~~~~~~~~

The slice keeps no event counter. It drives one registered pulse for each
event, and events in consecutive cycles give a pulse high in each of those
cycles. A pulse comes within three ``clk`` cycles of its event at the slice's
ports (the ``in_linked`` pulse, the ``prog_program_taken`` pulse, the stray
or failing fill beat, or the first late edge of a timed-out fill). The top's
register file holds the four 16-bit counters of each slice and adds 1 in
every cycle that the slice's pulse is high. ``APPENDS<n>``, ``MERGES<n>``, ``STRAYS<n>`` and
``FILL_ERRORS<n>`` read these counters. They clear with the ``core_clk``
reset and wrap modulo 2^16. A count reaches its register one ``clk`` cycle
after the pulse.
