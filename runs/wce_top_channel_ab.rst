wce_top: what filled channel a-b, and the slice's output arcs
============================================================

Question: the top's global route of 2026-12-23 09:07 overflows by 24,277 in 11,650 gcells, all
in channel a-b and beside it. Which nets fill that channel, and what takes them out? And why do
the read arbiter (Design review S11) and slice 3's program port (S10) miss setup by 266 and 297 ps?

Diagnosis
---------

Of the 24,277, 19,175 are on M6, a horizontal layer, and lie over the slices, where the slice's
abstract blocks M1 to M6. A scan of the guides on the 09:07 database (``grt.odb``) found 6,181 M6
guides of repeater nets over slices 0, 4, 3 and 1, near their edges on channel a-b. The worst
nets run from a repeater in the channel (x 241 um) west along the 2.6 um band under slice 0 to the
program port buffers at x 195-209 um::

  NET net29683  wire29691 BUFx6f (241.9, 43.9) -> wire10522 BUFx2 (208.9, 1.5)
                M6 guides x 208.6-232.6 um, y 1.1-63.3 um

``clear_slices`` moved every repeater that repair had put over a slice across the nearest slice
edge. The program streams of slices 3, 6 and 7 run north-south over the slices below them, and
their repeaters sat 10 to 20 um from the east edge of column a, so they went sideways into the
channel and took the streams with them. Over a slice the top has only M7, which runs north-south,
so every such move also asks for a horizontal wire where there is none.

A cut across the channel at y 135 um (mid-height of row 2, x 215-280 um) meets 888 nets against
about 730 vertical tracks: 256 read-return data bits of slices 0, 1, 3 and 4, 280 status wires of
the same slices (256 of them counters), 90 program nets of slices 6 and 7, the write and request
buses (108) and the configuration bus (22).

On the slice side, sign-off's worst top paths start 721 to 733 ps after the slice's clock pin
(``u_slice3/prog_data[57]``, ``u_slice1/rr_valid``). In the routed slice the registers behind those
pins stood seven repeaters from their pins, since the 730 ps output budget left them 411 ps::

  u_rdp/rr_valid$_SDFF_PN0_/CLK   440.4 ps
  ... INVx4, seven BUFx6f (place10175..place10169), BUFx2 ...
  rr_valid (out)                  781.3 ps

Changes
-------

- Slice RTL (Design review S12): the four 16-bit event counters move to the top's register file,
  and each slice sends one registered pulse per event. 60 fewer wires a slice.
- Top RTL (Design review S11): ``wce_rrarb`` in late-select form. The slice pins enter only the last
  select levels: 314.6 ps to 170.8 ps from ``rr_valid`` to a register (module alone, SS).
- Top flow: ``clear_slices`` moves a repeater off a slice across its north or south edge, and never
  into the band under the lowest row, which holds the program port buffers (a first trial that
  allowed it failed legalisation, DPL-0036 on 7 cells, 15:20).
- Slice constraints: outputs keep 700 ps for the top route (830 ps output delay, 311 ps inside),
  and ``place_port_registers`` moves the registers and output selects of ``rr_*``, ``prog_*`` and
  ``in_ready`` beside their port buffers. The read-return buffer's read pointer has five copies.

Trials on the slice's placement
-------------------------------

All of 2026-12-23, ``make slice-place`` in a scratch build folder, cores 8-13, 6 threads, ideal
clocks, SS:

.. list-table::
   :header-rows: 1

   * - Trial
     - Place WNS
     - Worst path
   * - 930 ps output delay, no move (14:40)
     - -127.8 ps
     - ``rr_data``: its registers still seven repeaters from the pins
   * - 930 ps, every output's registers moved (15:03)
     - -649.6 ps
     - ``rq_valid`` through the read path's state, 135 um away, back to ``rq_ready`` at the pin
   * - 830 ps, ``rr_*``, ``prog_*``, ``in_ready`` moved (15:23)
     - -69.3 ps
     - the read pointer ``u_rdp/_4096_`` into 74 output selects, a chain of 15 buffers
   * - the same with five pointer copies, full build (15:50)
     - +6.2 ps
     - 

Trial on the top's global route
-------------------------------

A scratch top build (cores 8-13, 6 threads) with the new ``clear_slices`` and RTL, on the slice
abstract of 08:28 (which still had the counter pins, so those nets were left open), routed
globally at 16:08::

  Total         13173102       1335585           10.14%            14 / 11 / 2761

against ``23 / 17 / 24277`` at 09:07. Of its 1,786 overflowing gcells, 1,008 lay along the west edge
beside slices 3, 6 and 7, where the host and control pins were spread 36 um either side of the
channel mouths and so lay beside the slices, and 778 along the slices' edges on channel a-b, 440
of them in the one gcell column (x 239.4 um) that holds the pins of column a's slices. The global
router places each slice pin in the blocked gcell inside the slice's edge, so a densely pinned
edge counts as overflow, while the detailed router reaches those pins from the channel.

What followed: the west-edge groups go into the channel mouths and the band over slice 7, one group
each; the global route's repair and the detailed router's full passes now run at up to 2,000
overflowing gcells.

The rebuilt top
---------------

``make top`` on the slice abstract of 16:30 (cores 8-13, 6 threads): floorplan 17:34, placement
17:50, tree 17:58, first global route 18:02::

  Total         13122021       1326440           10.11%            12 /  2 / 1536

790 gcells overflow, 470 of them in the pin column of column a's slices (x 239.4 um), 249 beside
channel a-b and none on the west edge. A first run of the same flow (tree 17:10) had put slice 1's
clock delay buffer 82 um north of the pin in the slice's corner: clock slew 107.6 ps at the pin and
-298.6 ps on slice 1's paths. Cells within 4 um of a slice's east or west edge now go sideways.

With the repair limit at 2,000 gcells, the route's ``repair_design`` had not reported its first
net after 14 minutes (18:03-18:17), as at 44,759 before; the limit went back to 500, and the route
was redone without repair (18:25). Timing there (flow mode, SS, estimated wires, OpenSTA on
``grt.odb``):

.. list-table::
   :header-rows: 1

   * - Paths
     - Previous top (sign-off 09:43)
     - Rebuilt top (grt 18:25)
   * - into the read arbiter (S11)
     - -265.6 ps
     - -68.2 ps (from slice 2's ``rr_last``)
   * - program ports of slices 0, 1, 2
     - 
     - +219.8 to +263.9 ps
   * - program ports of slices 3, 4, 5
     - -297.2 ps (slice 3)
     - -44.9 to -21.0 ps
   * - program ports of slices 6, 7
     - 
     - -116.0 and -141.4 ps
   * - ``prog7_ready`` into slice 7
     - 
     - -94.9 ps
   * - slice 2's status pins into the register file
     - 
     - -111.4 ps

The detailed router then ran its full passes (18:25-20:24), and was stopped unfinished, without a
database, when the session's time ran out:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 18,783
     - 5,791
     - 4,858
     - 1,854
     - 1,599
     - 1,483
     - 1,396
     - 1,307
     - 1,269
   * - Minutes
     - 31
     - 37
     - 18
     - 10
     - 4
     - 4
     - 2
     - 2
     - 3

After pass 8::

  Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short              118      2     87      0    206      0    138      0    321      9     58
  eolKeepOut          18      0     13      0     80      0     12      0     26      0      4

Most shorts lie on M6 and M4, the layers of the slices' pins, which the global route counted as
overflowing gcells along the slices' edges. Slices 6 and 7 still need a program stage halfway to
the south edge (Design review S10).

Notes moved from the flow scripts
---------------------------------

- ``flow/slice/pins.tcl`` (``place_port_registers``): on 2026-12-23 ``rr_valid``'s register
  stood seven repeaters from its pin, 340 ps from the slice's clock pin to the port at SS, and the
  top's read arbiter and program ports missed setup behind such arcs. ``rq_ready``, moved beside
  its buffer in the same way, missed setup by 650 ps on its way from ``rq_valid`` through the read
  path's state and back to its pin, so the other outputs stay where placement puts them.
- ``flow/top/floorplan.tcl``: host and control pins spread 36 um either side of the channel mouths
  lay beside slices 3, 6 and 7, whose edge leaves no track to reach the channel, and overflowed
  1,008 gcells there in the global route of 2026-12-23 16:08.
- ``flow/top/setup.tcl`` (``clear_slices``): in the top's global route of 2026-12-23 09:07, slice
  3's program repeaters, moved sideways into the column channel, took six streams down that channel
  and overflowed it. Cells moved into the band under the lowest row of slices failed legalisation
  (DPL-0036, 2026-12-23 15:20). In the tree of 2026-12-23 17:10 the delay buffer at slice 1's clock
  pin, in the slice's corner, went 82 um north, and its wire back to the pin broke the clock slew
  limit (107.6 ps at SS), so a cell within 4 um of a slice's east or west edge still goes sideways.
