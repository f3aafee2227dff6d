Integration
===========

``wce_top`` is a hard block for the chip team that places it beside the host
front end, the eight channel controllers and the LDPC decoder cluster. It
holds eight ``wce_slice`` blocks and the top logic, and is handed over as
GDS, LEF, Liberty, netlist, SPEF and SDC (section Hand-off set). Ports,
registers and ordering rules are in *Interface*. Sizes, budgets and the
floorplan are derived in *Specification*.

Unless a line says otherwise, the figures below are read from the final
databases of the build of 2026-12-27, the top's of 23:30 (its flow files as
at commit ced8c91) and the slice's of 23:23 (commit 26a22e7) (stage
``final`` in each level's run record), and from their sign-off runs. Figures that rest on the SRAMs' typical-only model are marked as
estimates.

Outline
-------

The block is an L. Its bounding box is 743.04 × 371.52 um with the origin at
the lower-left corner, and the upper-right quarter is a notch left for the
LDPC decoder cluster, so that the decoder abuts the fill ports on the
notch's two edges.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box
     - x 0 to 743.04 um, y 0 to 371.52 um
   * - notch
     - x 371.52 to 743.04 um, y 185.76 to 371.52 um (371.52 × 185.76 um)
   * - area of the L
     - 207,040 um²
   * - layers the block uses
     - M1 to M7 for cells and signals, M8 and M9 for its supply

The database marks the notch with obstructions on every layer from M1 to
Pad. The LEF's ``SIZE`` is the bounding box, since the kit's technology LEF
has no overlap layer, and its obstructions leave the notch free on every
layer. The chip's placement must therefore allow the decoder cluster inside
the block's bounding box, in the notch.

Pins
----

Signal pins stand on the block's edges, 0.4 um deep. Two layers alternate
along the west edge and the notch's west edge (M4 and M6, both horizontal),
and the south edge and the notch's south edge use M7 (vertical).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Pins
     - Span
   * - ``host_wr_*``, ``host_rreq_*``
     - west
     - M4, M6
     - 175
     - y 175.44 to 186.22 um
   * - ``host_rd_*``
     - west
     - M4, M6
     - 140
     - y 267.46 to 278.24 um
   * - ``rst_n``, ``s_axil_*``, ``scan_*``, ``test_mode``
     - west
     - M4, M6
     - 126
     - y 359.47 to 370.98 um
   * - ``prog<n>_*``, n = 0 to 7
     - south
     - M7
     - 544
     - x 183.36 to 559.33 um, under each slice's program pins
   * - ``fill<n>_*``, n = 1, 2, 4, 5
     - notch south (y 185.76 um)
     - M7
     - 304
     - x 372.93 to 741.22 um
   * - ``axil_clk``, ``clk``, then ``fill<n>_*``, n = 0, 3, 6, 7
     - notch west (x 371.52 um)
     - M4, M6
     - 306
     - y 186.24 to 358.24 um, the clocks at the inner corner

The slice's own pins face the top logic and concern the chip only through
the slice's GDS and LEF. They stand on M4 along its east edge (316 pins) and
on M5 along its south edge (70 program pins, x 183.31 to 223.75 um). A pin
access band 0.49 um deep runs along each of the two edges, and in it every
signal layer but the pin's own is obstructed (east: M1, M2, M3, M5, M6;
south: M1 to M4 and M6). The slice's LEF ends its obstructions at the bands,
so that a router reaches each pin across its band on the pin's layer.

Supply
------

The top's grid has VDD and VSS pins on M9: vertical straps 1.6 um wide every
21.6 um, VDD from x = 12.0 um and VSS from x = 1.2 um. In the west half
(x below 371.52 um) they run the full height of the block; under the notch
they end at y = 184.76 um. There are 38 VDD and 37 VSS pin shapes. M8
carries straps only over the top logic (x 249.6 to 369.1 um, y 184.8 to
370 um) and one VSS strap across the block at y = 87.6 um; the other M8
straps of the grid's plan are not in the database. Below M8 the grid has
M5 and M6 straps in the channels and the top logic, and M1 and M2 rails.
Short supply pins on M1, M2 and M6 at the die's edges are the ends of rails
and straps and are not meant for connection.

Each slice has its supply pins on M6 (15 horizontal straps each of VDD and
VSS, 0.29 um wide, every 5.4 um), and the top's M9 straps reach them by
stacked vias.

The chip's grid must connect to the block's M9 straps. Sign-off feeds each
supply net over its M9 pins along their whole length, so the block's IR
figures hold only if the chip keeps every M9 strap at the supply, for
example with a bump or a chip-level strap on each one. The drop from a bump
to any cell is budgeted at 2.5%, shared between the levels.

.. list-table::
   :header-rows: 1

   * - Level
     - IR share
     - Measured (VDD, VSS)
     - Run
   * - top grid, M9 to the slices' pins and the top's cells
     - 1.7%
     - 1.38%, 1.43% (estimate)
     - top sign-off of 2026-12-28
   * - slice, its M6 pins to its cells
     - 0.8%
     - 0.548%, 0.526% (estimate)
     - slice sign-off of 2026-12-27

The drops are estimates, since the workload's power includes the SRAMs'
typical-only model.

Clocks and reset
----------------

``clk`` carries ``core_clk`` at 850 MHz (1.176 ns). ``axil_clk`` must be the
clock controller's synchronous divide-by-two of the same source, with its
rising edges on every second ``clk`` rising edge, and the two must arrive
phase-aligned at the block's ports. The block has no synchroniser between
the two clocks. The SDC creates both clocks with edges at time 0 at their
ports and times the paths between them as synchronous, with an uncertainty
of 35 ps for setup and 8 ps for hold and nothing more, so any phase offset
between the ports must be agreed with us and timed again. A free-running or
phase-shifted ``axil_clk`` is not allowed. In ``shift`` mode one 100 MHz
scan clock drives both ports.

``rst_n`` may assert at any time, asynchronously, and must stay low for at
least two ``axil_clk`` cycles, so that the synchronisers of both domains
sample it. The SDC bounds the path from the pin to the first synchroniser
stage to one ``core_clk`` cycle, and it has no hold relation to either
clock. The host and fill ports accept nothing until the slices leave reset,
one ``clk`` cycle after the ``core_clk`` domain (*Interface*, section Clocks
and reset). A reset drops transfers in flight, and the host must issue again
any read whose response had not completed. Once the register file is in
reset, the AXI4-Lite slave raises no ready and gives no response until both
domains are out of reset, so an access that is in its handshake then is
dropped, and the master must be reset with the block or give that access
up.

Timing at the boundary
----------------------

The block is signed off with these outside delays, measured from the mean
clock arrival at its registers. The chip must meet them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay (max; min 0)
     - Driver and load assumed
   * - ``host_*``
     - ``core_clk``
     - 590 ps
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``prog<n>_*``
     - ``core_clk``
     - 470 ps
     - BUFx2_ASAP7_75t_R, 5 fF
   * - ``fill<n>_*``
     - ``core_clk``
     - 420 ps
     - BUFx2_ASAP7_75t_R, 3 fF
   * - ``s_axil_*``
     - ``axil_clk``
     - 1.2 ns
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``scan_in*``, ``scan_out*``
     - ``core_clk`` (func), ``scan_clk`` (shift)
     - 100 ps in func, 4 ns in shift
     - BUFx2_ASAP7_75t_R, 10 fF

In ``shift`` mode the other ports keep the same outside delays against the
scan clock. The block is not signed off. Setup, hold and the clock skew at its port
registers pass in both modes; data slew at ``u_slice4``'s west edge and on
spans over the slices is open (section Not checked and the project's README).

Hand-off set
------------

``make handoff`` writes each level's set under ``build/handoff/<level>/``
from the level's final database and the files beside it, and stops if any
of them is missing. It rebuilds no flow stage. The set of the build above
was written on 2026-12-28 at 00:43 by the flow at commit 26a22e7; the
slice's LEF, Liberty and netlist carry its inputs ``prog_read_taken`` and
``prog_program_taken``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``<level>.gds``
     - the level's GDS; the ``fakeram_256x64`` cells are empty, since the
       kit ships no layout for them
   * - ``<level>.lef``
     - the slice's abstract, obstructions ending at its pin access bands;
       the top's abstract, the L obstructed on every layer it uses and the
       notch left free
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views, one corner a session, written from the func SDC
       without port drivers and with clocks propagated
   * - ``<level>.v``, ``<level>.spef``
     - the final netlist and its extracted parasitics
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the constraints of each mode, standing alone
   * - ``MANIFEST.txt``
     - each file's size and sha256, the database and run that made it,
       and the commit of the flow

The hand-off SDC is written by ``write_sdc`` after ``constraints/<level>.sdc``
was read with the mode's variables on the final database with its
parasitics. Every figure is in place and nothing is sourced: the derates and
slew limits that ``scripts/kit/asap7.tcl`` gives, and the port budgets that
``constraints/`` counts from the mean clock arrival, which appear as input
and output delays with a reference pin, a register clock pin of the final
netlist near the mean arrival. The SDC therefore holds for this netlist
only, and ``constraints/`` stays the source for any rebuild. The flow's own
mode, ``flow``, is not handed over. Each SDC is read back in a fresh sta
session on the handed-over netlist, where it must load without a warning.

The slice's views carry check arcs that include the derates, as tables over
the data pin's slew, and clock-to-output arcs taken for the check that each
corner serves, so the top reads the worst paths across a slice's pins at
least as pessimistically as flat timing does. The pins where they still read
better are listed in the run record *Hand-off set, kit derivation and the
slice's views against flat timing*.
The top's
own views are written on them, but their check arcs are still those of
``write_timing_model``: measured at an ideal input edge and without the
derates, which the chip's timing then does not add either (section Not
checked).

Clock-layer report
------------------

The clock wire by layer is reported by ``scripts/checks/clock_layers.tcl``
on each final database:

.. code-block:: sh

   make check-clock-layers
   make check-clock-layers CLOCK_LAYERS_TOP_ODB=path/to/final.odb

The output is in ``build/checks/check_logs/clock_layers_slice.log`` and
``clock_layers_top.log``. On the build of 2026-12-26 they read the slice's
trunk at 3,374.2 um on M5 and M6 with 494.4 um off them, and the top's at
8,554.6 um on M6 and M7 with 493.0 um off them; the leaves lie on M2 to M4
but for 340.1 um (slice) and 23.3 um (top).

Channel controller
------------------

Each channel controller takes the program stream of its slice.

* A FILL_READ has one command beat with the unit address, the mask of
  sectors to read and a tag. The decoder must return every masked sector in
  ascending offset order, 64 beats each, with ``last`` on the 64th beat, the
  request's tag on every beat, and ``err`` with ``last`` for a sector it
  could not correct.
* The decoder must answer or abandon a request before the slice sends 255
  newer ones, so that a tag is never reused while an answer with it can
  still arrive. A slice sends one FILL_READ per merge attempt.
* The fill time-out counts from the edge at which the controller takes the
  FILL_READ's command beat at ``prog<n>_*`` (``prog<n>_valid`` and
  ``prog<n>_ready`` high), on every channel. The controller may hold
  ``prog<n>_ready`` low for as long as it needs before that edge, and the
  decoder must then send each beat within ``FILL_TIMEOUT`` cycles of that
  edge or of the beat before.
* A PROGRAM has one command beat and 512 data beats. Sectors flagged in its
  mask carry zeros and must be recorded as unreadable.
* A read of the unit from flash that the host starts two or more cycles after
  the last PROGRAM beat was accepted must return the programmed data. A read
  that misses after a merge relies on this (*Interface*, section Ordering
  rules).
* A merge ends, and the slice stops serving the unit from its log, only
  after the controller has taken the PROGRAM's last beat at ``prog<n>_*``.
  This holds on channels 6 and 7 too, whose beats pass a two-entry program
  stage of the block on the way.
* A reset of a slice also resets the decoder of its channel, and the slice's
  tag counter restarts at 0.

Software
--------

At start-up, software reads ``ID`` (0x57CE0100), sets ``WATERMARK``,
``FILL_TIMEOUT`` and ``IRQ_ENABLE``, and leaves ``CTRL.enable`` set (its
reset value). The default watermark of 24 of 32 slots leaves room for
about eight sectors of appends while a merge runs.

On ``s_axil_irq``, software reads ``IRQ_STATUS`` and, for each slice n with a
fill error, ``FILL_ERRORS<n>`` and ``STATUS<n>``. It then writes
``ERR_ACTION``: bit n to retry the merge with a new FILL_READ, or bit 8+n to
program the unit with the sectors that were not in the log flagged
unreadable. A sector that fails again after a retry should be answered with
bit 8+n, or the slice keeps the unit and its log fills. Note that bit 8+n
flags every sector of the unit that was not in the log, including sectors
that the decoder could have corrected.

Before the controller is powered down, software writes ``FLUSH`` with a bit
for each slice and waits until every bit reads 0, which means each log is
empty and every unit is in flash. ``FLUSH[n]`` clears only once the channel
controller has taken the last beat of the slice's last PROGRAM at
``prog<n>_*``, on every channel, channels 6 and 7 included.

Host
----

The host matches read responses by tag, since responses from different
slices may leave in any order. A read that misses must be served from flash.
A read is returned the newest version of its sector that the host saw
accepted before the read, or a newer one.

Test
----

Eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, each through slice
``k``'s four chains and then part of the top's registers. ``test_mode`` and
``scan_en`` are both 1 in shift mode and both 0 in functional mode.

Not checked
-----------

* The LEF and GDS have not been placed or routed in a chip, and no chip-level
  DRC, LVS or antenna check has been run. The LEFs carry no antenna figures.
* 19 data pins exceed the 75 ps slew limit at SS, worst 96.3 ps, at
  ``u_slice4``'s west edge and on spans over the slices (top sign-off of
  2026-12-28).
* Clock slew at SS exceeds 45 ps on 53 top clock pins (worst 66.2 ps),
  read by the project's ``clock_slew.tcl``, since sign-off reads clock pins
  at TT only. The slice's clock pins are within 45 ps at SS, TT and FF in
  both modes (worst 41.5 ps, build of 2026-12-27).
* The top's Liberty has not been compared with flat timing at the chip, and
  the slice's views are written in ``func`` mode alone, so their arcs in
  ``shift`` mode rest on that mode's check arcs (flat timing in ``shift``
  passed on 2026-12-28 at 00:49).
* A view's clock-to-output arc has one delay for setup and hold. The
  slice's SS and TT views take the slowest path to each output at the
  45 ps clock slew limit, and its FF view the fastest at an ideal edge, so
  hold at SS and setup at FF on the slice's outputs read better than flat.
  The top's views keep ``write_timing_model``'s slowest path for both.
* The top's views have not been given the derated check arcs of the
  slice's, so a chip timed on them reads the paths into the block better
  than a flat run would.
* The phase offset that the chip's clock tree leaves between ``clk`` and
  ``axil_clk`` at the ports has not been measured; it must be timed with the
  chip.
* Power and IR figures rest on the SRAMs' typical-only model.
