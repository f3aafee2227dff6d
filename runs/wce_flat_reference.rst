Flat timing: port reference and a second SPEF read
===================================================

Runs of 2026-12-24 from 21:35 in OpenSTA on cores 0-2, on the last pair of final databases that
were signed off together: the slice of 05:42 and the top of 08:49 (``s11build``). Commit of the
change: branch ``flat-ref``.

Cause
-----

``make check-flat-timing`` read -160.7 ps of setup at SS in func mode, on ``host_wr_valid`` into
``u_hsteer``, where the top's own sign-off read -11.4 ps as its worst port path. The project's
SDC counts every port budget from the register nearest the mean clock arrival
(``at_mean_arrival``). In the top's session that mean covers the top's registers, since a slice
is a macro there; flat, it covers the slices' registers too, which sit a slice's insertion delay
deeper. The reference moved from 822.1 to 900.6 ps (``runs/wce_handoff.rst``), and every port
budget lost those 78.5 ps.

Fix
---

The SDC takes its reference register from ``::wce_top_reference`` where a session sets it
(``port_reference``), and otherwise from ``at_mean_arrival`` as before. Sign-off and the flow
never set it. ``make check-flat-timing`` now runs, for each mode and corner, a short session of
the top on the slice's final Liberty first. It writes the reference registers that the SDC chose
there (``FLAT_REFERENCE_OUT``), and the flat session reads them (``FLAT_REFERENCE``).

The first flat session with the reference read -294.6 ps inside slice 5
(``u_logst/mr_macro_bank[0]`` to ``mr_rdata[24]``), the figure that the hand-off SDC had given
before. The flat session reads the SPEF before the SDC and again after it. With
``at_mean_arrival`` the SDC times the design in between; without it the two reads follow each
other with no timing update, and the slice's nets came out with more load than the SPEF gives
(cells on that path 60 to 90 ps each). A session with reference registers now reads the SPEF
once, after the SDC.

=====================================  ===========  ===========  ==========
func at SS, builds of 05:42 and 08:49  setup worst  slice ports  hold worst
=====================================  ===========  ===========  ==========
budgets from the flat mean (before)    -160.7 ps    -139.4 ps    +21.0 ps
top's reference, SPEF read twice       -294.6 ps    -157.4 ps    -39.9 ps
top's reference, SPEF read once        -139.4 ps    -139.4 ps    +19.0 ps
=====================================  ===========  ===========  ==========

The reference registers of that session were ``gen_gbx[6].u_gbx/entry_data[1][61]`` (core_clk)
and ``u_regs/request_addr[9]`` (axil_clk). A reference file that names a pin missing from the
design stops the flat session (``flat_timing: FAIL, the reference register pin u_nowhere/CLK of
core_clk is not in the flat design``, case in ``make check-cases``).

Open
----

- Only func at SS was run this way; shift and FF follow with ``make check-flat-timing`` on the
  next final databases.
- Why two SPEF reads with no timing update between add load was not traced into OpenSTA. The
  sessions without reference registers (the placed views, the hand-off view comparison) still
  read twice, with the SDC's own timing update between.
- The hand-off SDC's -294.6 ps of ``runs/wce_handoff.rst`` is most likely the same double read;
  it was not run again.
