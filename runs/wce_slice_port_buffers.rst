wce_slice: port buffers, ingress on a registered stop, and the final route in its own session
==============================================================================================

Question: with ``rr_ready``, ``prog_ready`` and ``in_valid`` kept out of every clock gate and data
enable (Design review S8 and S9), does the slice meet setup on the port budgets of S7, and what
is left after detailed routing?

Changes
-------

- RTL (commits ``a766b58``, ``d520c0e``): two-entry output buffers at the read-return and program
  ports, filled from their registered counts; a four-entry ingress boundary buffer that takes
  every beat with ``in_valid`` and a registered ``in_ready`` that leaves room for two beats on
  their way; the read path's credits come back one cycle after the drain. The handshake inputs
  only select between next values formed from registers.
- Flow (commit ``09d3449``): the global router keeps 15% of each layer's tracks back (25% before);
  the final route, slew, setup and hold repair and an incremental route of the changed nets run in
  ``flow/slice/grt_repair.tcl``, a session of their own after the clock drivers are sized.

Why the final route moved to its own session: after ``size_clock_drivers`` every estimate or repair
in the same session stopped with ``[ERROR EST-0104] inconsistent parasitics state`` (scratch runs
on the grt database of 02:36, with ``replace_cell`` and with ``dbInst swapMaster`` alike). In a
fresh session on that database, ``repair_design`` cleared 213 of 223 slew misses; with a route at
15%, repair and an incremental route of the changed nets, 5 misses were left, all on clock pins,
and hold stood at +11.4 ps.

Why 15%: a from-scratch global route of the same database left 223 slew misses at 25% and 95 at
15%, with no overflow at either. At 25%, ``u_cidx/_02457_``, a net of 19 um between its pins, was
routed down to y = 2.3 um and back up to y = 22.8 um, 11.2 fF of wire.

Runs
----

All of 2026-12-23 with 6 threads on cores 0-5: ``make all`` (synthesis to abstract) at
07:02-07:48 on the RTL of commit ``a766b58``, and at 07:52-08:30 on that of ``d520c0e``; then
``signoff run signoff/wce_slice.toml --record`` at 08:42-08:54.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (01:15-03:04, sign-off 04:16)
     - 07:02-07:48
     - 07:52-08:30
   * - grt stage, setup WNS / hold WNS, SS
     - -109.3 ps / -11.2 ps
     - +1.3 ps / +5.6 ps
     - +0.6 ps / +6.5 ps
   * - grt stage run time
     - 69 min
     - 4 min
     - 3 min
   * - final, setup WNS / hold WNS (flow mode)
     - -106.6 ps / -11.1 ps
     - -11.9 ps / +3.7 ps
     - -4.5 ps / +1.6 ps
   * - cells
     - 32,707
     - 34,617
     - 34,724
   * - sign-off setup, func SS
     - -80.6 ps, 103 endpoints (``rr_ready``)
     - -13.5 ps, 8 endpoints (``rr_ready`` to ``credits_used``)
     - -4.5 ps, 3 endpoints (chain-index match loop)
   * - sign-off hold
     - -19.2 ps SS, -12.3 ps FF
     - passes
     - passes (+7.0 ps)
   * - sign-off data slew at SS
     - 435 pins, worst 230 ps
     - 401 pins, worst 98 ps
     - 274 pins, worst 96 ps
   * - sign-off clock slew at TT
     - 75.8 ps on 15 pins
     - not run
     - passes

The run of 07:02-07:48 was signed off only in part (stopped after ``slack`` and ``electrical``):
synthesis had folded the credit select of the read path back into the credit sum, so
``rr_ready`` still passed five gates. Commit ``d520c0e`` registers the drain before it returns
its credit.

Open
----

- Setup -4.5 ps on the chain-index match loop and 274 data pins over the slew limit at SS: the
  detailed routes of the compare logic come out longer than the global routes that the last
  repair saw (20 slew misses at global routing, 274 after detailed routing). The scripted ECO on
  the routed slice (``make slice-eco``) is the fix and is not yet in the flow.
- Clock layers: trunk wire on M2-M4 and leaf wire on M5-M6 (``reports/wce_slice/clock_layers.txt``).
