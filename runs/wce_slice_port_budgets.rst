wce_slice: port budgets with the top's route (Design review S7)
================================================================

Question: with each interface port's budget keeping the top's longest route to a slice (600 ps at
SS), do the slice's port registers come to their pins, and what does the slice then miss?

Change
------

``constraints/wce_slice.sdc`` (commits ``0b8b4a0`` and ``9e5629b``): input delay 760 ps and
output delay 730 ps on the interface ports, from 160 and 130 ps. Two ports keep the register
budget of 160 ps:

- ``rst_n``: the top places each slice's reset register beside the slice (``flow/top/place.tcl``),
  so the long route lies ahead of that register. With 760 ps the slice's own reset tree missed
  setup by 102.3 ps after its clock tree (first trial, 2026-12-23 01:07).
- ``scan_en`` and ``test_mode`` in the flow mode alone: they switch in shift mode, whose period is
  10 ns. With 760 ps the placed slice missed by 68.5 ps on scan-enable fan-out (00:37).

``signoff/wce_slice.toml`` gives the same budgets, 0.76 and 0.73 ns on the interface ports and
0.16 ns on the rest.

Runs
----

All of 2026-12-23, ``make slice-final slice-abstract`` with 6 threads, then ``signoff run
signoff/wce_slice.toml --record`` at 03:14-03:39.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (2026-12-22 21:00-22:16)
     - After (2026-12-23 01:15-03:04)
   * - place, setup WNS
     - +19.7 ps
     - +10.1 ps
   * - cts, setup WNS
     - +5.1 ps
     - -62.8 ps
   * - grt, setup WNS
     - -6.0 ps
     - -109.3 ps
   * - final, setup WNS / hold WNS (flow mode)
     - -5.7 ps / +0.8 ps
     - -106.6 ps / -11.1 ps
   * - cells
     - 33,105
     - 32,707
   * - sign-off setup, func SS
     - -5.7 ps, 3 endpoints
     - -80.6 ps, 103 endpoints
   * - sign-off hold, func SS / FF
     - +22.3 ps / +0.8 ps
     - -19.2 ps / -12.3 ps
   * - worst clock-to-output arc, SS view, least slew and load
     - 820.7 ps (``rr_data[0]``)
     - 749.9 ps (``rq_ready``)
   * - ``rr_data[7]`` arc, same entry
     - 770.0 ps
     - 618.5 ps

The output arcs shrink by up to 150 ps: the port registers now stand near their pins. The worst
arcs left are the ready outputs (``rq_ready``, ``in_ready``) and status bits, whose registers
also feed logic across the slice.

What the slice misses now
-------------------------

Every setup miss starts at ``rr_ready``. It enters the read path's clock gates and data enables
without a register, and those clock gates take the clock about 226 ps before the slice's mean
arrival (Design review S8)::

  760.0 1261.6 ^ input external delay
   10.7 1272.3 ^ rr_ready (in)
   ...
    0.6 1458.6 ^ u_rdp/_3653_/ENA (ICGx2_ASAP7_75t_R)
  275.3 1451.3   clock network delay (propagated)
  -67.0 1349.3   library setup time
                -109.3   slack (VIOLATED)

The hold misses are the input ports' own: ``in_data`` now meets its skid register within a few um
of the pin, against a minimum input delay of 0, and the last repair round of global routing repairs
setup only.

The routing stage changed twice on the way. The incremental route inside setup repair stopped
with ``GRT-0228`` (an edge usage of 65535) with the clock tree's double-spacing rule on the trunk
nets, and with ``GRT-0229`` in the second round once the rule was off. The clock nets now route at
the normal spacing, and the second round routes the slice from scratch (``flow/slice/grt.tcl``).

Open
----

- ``rr_ready`` (Design review S8): an RTL change at the read-return port.
- Input hold at the ports, clock slew at TT (75.8 ps on 15 pins) and data slew at SS (435 pins):
  ``signoff/pending``.
