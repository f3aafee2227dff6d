Slice units
===========

The slice is built from eight units. This page fixes the signals between
them. Port behaviour is in the interface specification; the numbers here are
what the units promise each other.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Holds
   * - chain index
     - ``wce_cidx``
     - ``CHAIN_ENTRIES`` entries {valid, merging, unit[31:0], newest[4:0]},
       two lookup ports
   * - slot metadata
     - ``wce_smeta``
     - 32 slots {occupied, linked, offset[2:0], previous[4:0], previous
       valid, entry}, head and tail pointers, occupancy
   * - append
     - ``wce_ingr``
     - ``in_*`` ports, slot allocation, log writes, link
   * - merge walker
     - ``wce_mwalk``
     - trigger, merge start, chain walk, free at merge end
   * - read path
     - ``wce_rdp``
     - ``rq_*`` and ``rr_*`` ports, lookup, walk, log reads, pins
   * - control and status
     - ``wce_csr``
     - ``cfg_*`` and ``sts_*`` ports, event pulses, sticky fill error
   * - log store
     - ``wce_logst``
     - eight ``wce_sram_256x64`` banks and their arbitration
   * - assembly
     - ``wce_asm``
     - two ``wce_sram_256x64`` banks, ``prog_*`` and ``fill_*`` ports,
       FILL_READ tags, fill checks and time-out

Log store ports
---------------

Word ``w`` of slot ``s`` is kept in bank ``(s + w) mod 8`` at row
``8 s + w / 8``. Each cycle each bank serves at most one of three
requesters, in this priority: append write, merge copy read, host read.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (at logst)
     - Meaning
   * - ``aw_valid``, ``aw_slot[4:0]``, ``aw_word[5:0]``, ``aw_data[63:0]``
     - in
     - append write; always granted
   * - ``mr_valid``, ``mr_slot[4:0]``, ``mr_word[5:0]``
     - in
     - merge copy read request
   * - ``mr_grant``
     - out
     - combinational, same cycle as the request
   * - ``mr_rvalid``, ``mr_rdata[63:0]``
     - out
     - ``LOG_READ_LATENCY`` cycles after the grant
   * - ``hr_valid``, ``hr_slot[4:0]``, ``hr_word[5:0]``
     - in
     - host read request
   * - ``hr_grant``
     - out
     - combinational, same cycle
   * - ``hr_rvalid``, ``hr_rdata[63:0]``
     - out
     - ``LOG_READ_LATENCY`` cycles after the grant

``LOG_READ_LATENCY`` is 3 and is declared in ``wce_pkg``. Requests must come
from registers of the requesting unit, so the bank select, the SRAM input
registers and the data register after the macro each get a full cycle.
Read data returns in grant order for each requester.

Assembly ports
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (at asm)
     - Meaning
   * - ``mg_start``
     - in
     - one-cycle pulse from ``wce_mwalk``: start a merge
   * - ``mg_unit[31:0]``
     - in
     - unit address
   * - ``mg_present[7:0]``
     - in
     - offsets that the log holds
   * - ``mg_slot[39:0]``
     - in
     - slot of the newest version of offset ``k`` in bits ``5k+4:5k``
   * - ``mg_skip``
     - in
     - with ``mg_start``: send no FILL_READ, program at once with
       ``~mg_present`` as the PROGRAM mask
   * - ``mg_busy``
     - out
     - high from ``mg_start`` until ``mg_done`` or ``mg_fail``
   * - ``mg_done``
     - out
     - one-cycle pulse, a register of the slice's ``prog_program_taken``:
       the channel has taken the last PROGRAM beat
   * - ``mg_fail``
     - out
     - one-cycle pulse: the fill failed; no PROGRAM was sent
   * - ``mr_*``
     - out/in
     - copy reads from the log store
   * - ``fill_stray``
     - out
     - one-cycle pulse for each dropped fill beat
   * - ``cfg_fill_timeout[15:0]``
     - in
     - from ``wce_csr``
   * - ``prog_read_taken``, ``prog_program_taken``
     - in
     - slice ports: one-cycle pulses in the cycle after the channel took the
       FILL_READ's command beat or the PROGRAM's last beat; the fill
       time-out counts from the first

Assembly bank A holds offsets 0 to 3 and bank B offsets 4 to 7; row
``64 (k mod 4) + w`` holds word ``w`` of offset ``k``. With nothing to fill,
A is copied, then B is copied while A is streamed, then B is streamed. With a
fill, the FILL_READ goes out first and no PROGRAM beat leaves before the
whole fill has arrived without fault.

Walker, chain index and free
----------------------------

``wce_mwalk`` starts a merge in one cycle: it sets the entry's merging bit and
samples its newest slot. A link into the same entry in that cycle is done
first and the merge starts one cycle later. A fresh merge waits while an
append of the tail unit is in flight; a retry does not. No merge starts for
3 cycles after a free. The walk follows previous
pointers newest-first, one slot a cycle, and builds ``mg_present`` and
``mg_slot``. At ``mg_done``, once ``wce_rdp`` holds no pin on the entry, the
entry and every slot of its chain are freed, and the tail moves over freed
slots. At ``mg_fail`` the entry stays merging and valid.

Read path timing
----------------

The read budget counts rising edges after the request is accepted at the top
(edge 0).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 1
     - ``hsteer`` request register, driving the slice's ``rq_*``
   * - 2
     - slice request register in ``wce_rdp``
   * - 3
     - chain-index match and head select (one cycle)
   * - 4
     - chain step: the newest slot holds the offset (one cycle a step)
   * - 5
     - log store bank input register
   * - 6
     - SRAM read
   * - 7
     - data register after the macro (``hr_rvalid``)
   * - 8
     - slice ``rr_*`` output buffer
   * - 9
     - ``rrarb`` holds word 0
   * - 10
     - ``host_rd_*`` output register holds words 0 and 1
   * - 11
     - the host samples the first beat
