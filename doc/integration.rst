Integration
===========

This page is for the chip team that places ``wce_top`` next to the host
front end, the eight channel controllers and the LDPC decoder cluster. Ports,
registers and ordering rules are in *Interface*. Sizes,
budgets and the floorplan are derived in *Specification*.

Placement
---------

``wce_top`` is an L-shaped hard block of 743.04 × 371.52 um, with its
upper-right 371.52 × 185.76 um quarter left for the LDPC decoder cluster. The
size follows from the slice's outline (*Specification*, section Floorplan). The fill ports lie on
the two edges of that notch, so the decoder abuts them. Host, AXI4-Lite,
reset and scan ports are on the west edge, the program ports on the south
edge under their slices, and the clock ports at the inner corner of the L.
The block routes M2 to M7 and leaves M8 and M9 to the chip's power grid.

Clocks and reset
----------------

``clk`` carries ``core_clk`` at 850 MHz. ``axil_clk`` must be the clock
controller's synchronous divide-by-two of the same source, with its rising
edges on every second ``clk`` rising edge. The block has no synchroniser
between the two, so a free-running or phase-shifted ``axil_clk`` is not
allowed. In ``shift`` mode one 100 MHz scan clock drives both ports.

``rst_n`` may assert at any time, asynchronously, and must stay low for at
least two ``axil_clk`` cycles so that the synchronisers of both domains
sample it. The host and fill ports accept nothing until the slices leave
reset, one ``clk`` cycle after the ``core_clk`` domain (*Interface*, section Clocks
and reset). A reset drops transfers in flight,
and the host must issue again any read whose response had not completed.

Timing at the boundary
----------------------

The block is signed off with these outside delays, measured from the mean
clock arrival at its port registers. The chip must meet them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay (max; min 0)
     - Driver and load assumed
   * - ``host_*``
     - 590 ps
     - BUFx2_ASAP7_75t_R, 10 fF
   * - ``prog<n>_*``
     - 470 ps
     - BUFx2_ASAP7_75t_R, 5 fF
   * - ``fill<n>_*``
     - 420 ps
     - BUFx2_ASAP7_75t_R, 3 fF
   * - ``s_axil_*``
     - 1.2 ns on ``axil_clk``
     - BUFx2_ASAP7_75t_R, 10 fF

Power
-----

The chip's M8 and M9 grid feeds the block's M7 landings by stacked vias at
the block's bump sites. The static IR drop inside the block is at most 1.7%
on the top's grid and 0.8% inside each slice, so the chip's own drop must be
counted on top of 2.5% from the bumps. The SRAM power figures in
*Specification* rest on a typical-only SRAM model and are estimates.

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
* A PROGRAM has one command beat and 512 data beats. Sectors flagged in its
  mask carry unspecified data and must be recorded as unreadable.
* A read of the unit from flash that the host starts two or more cycles after
  the last PROGRAM beat was accepted must return the programmed data. A read
  that misses after a merge relies on this (*Interface*, section Ordering
  rules).
* Channels 6 and 7 only: a read of the unit from flash that the host starts
  after the PROGRAM's command beat was accepted, and before its last beat
  was, must also return the programmed data, so the controller orders such a
  read after the PROGRAM. The program streams of slices 6 and 7 pass a
  two-entry stage of the block, so their merge can end, and a host read of
  the unit miss, while up to two last beats of the PROGRAM still wait in the
  stage for ``prog<n>_ready`` (Design review S13). The command beat leaves
  at least 510 beats before the merge ends.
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
empty and every unit is in flash.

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

Hand-off views
--------------

The block is handed over as GDS, LEF, Liberty for each corner, the netlist,
SPEF and SDC, built by the project's Makefile from a clean checkout. The
slice's Liberty views, which the top reads, are written one corner per session, from an SDC without port
drivers and with no derate, since the top applies its own derates to the
slice's arcs.
