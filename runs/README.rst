Runs
====

This folder holds the record of the flow's runs at both levels.

``table.rst``
  One table of the runs whose records stand in the build folder it was
  generated from: level, stage reached, date, setup WNS and TNS, hold WNS,
  global-routing overflow, detailed-routing DRC markers, cell count and area
  or utilization. It is generated and is never edited by hand. The table of
  2026-12-28 holds the whole build of both levels on a new machine from
  committed files: the slice with its new stage split
  (``wce_slice_clock_split.rst``), and the top, whose stages repeat those of
  the build before. The tables of earlier builds are in the repository's
  history (the build of 2026-12-26 and 27 with the program-stage repairs, the
  top's new layout and its reroute in commit cc5e79c; the release build's
  and runs n1 to n3 in commit 44a7428, run D's ECO reroute, run E and trial F
  in commit 0352769).

Run records (``*.rst``)
  A short record of each run that decided something, failed runs included:
  the tool's own lines, the diagnosis, the fix that followed, and the figures
  before and after.

Trial patches (``*.patch``)
  The changes of a trial that the flow did not keep, beside the trial's
  record, to apply with ``git apply`` on the commit that the record names.
  The trial of the second slice ECO round of 2026-12-24 left no patch; its
  record is in ``wce_pin_access.rst``.

Table
-----

Each flow stage appends one line to ``build/<level>/runs.txt``:
``flow/slice/synth_report.tcl`` writes the slice's synthesis line and
``record_stage`` in ``flow/common/stage.tcl`` writes one line per later
stage. ``scripts/runs_table.py`` reads every ``build/*/runs.txt`` and writes
``table.rst``:

.. code-block:: sh

   python3 scripts/runs_table.py

A run is a sequence of stages in flow order (synth, floorplan, pdn, scan,
place, cts, grt, drt, then the slice's bands, split and eco or the top's eco,
reroute, reroute_drc and swap, then fill and final). A stage at or before the previous line's
stage starts a new run, because the flow restarts from the stage whose inputs
changed. A row gives the timing, cells and utilization of the stage that the
run reached, and the latest overflow and DRC count that the run recorded.

The figures have these sources and conditions:

.. list-table::
   :header-rows: 1

   * - Column
     - Source
   * - WNS, TNS, hold WNS
     - OpenSTA in the stage's own session with the ``MODE = flow``
       constraints, worst over the SS and FF corners; ideal clocks before
       cts, estimated parasitics throughout
   * - Overflow
     - overflowing gcells of global routing, before and after repair, summed
   * - DRC markers
     - violations left by the detailed router, not the sign-off DRC deck
   * - Cells
     - standard cells, with taps, fill and macros left out
   * - Area or utilization
     - cell area in um² at synthesis; after it, cells and macros over the
       core area

The sign-off figures (slack with extracted parasitics in every mode and
corner, DRC, LVS, IR drop) come from ``signoff run`` and are not in this
table.

The script stops with the file, line number and text of any line that it
cannot parse, and then writes nothing. ``tests/cases/runs_unparsed_line.txt``
holds a record whose last line has lost its hold figure, and the script
fails on it:

.. code-block:: text

   $ python3 scripts/runs_table.py --out /tmp/runs.rst tests/cases/runs_unparsed_line.txt
   runs_table: tests/cases/runs_unparsed_line.txt:4: unparsed line: 'place     12-22 12:44  WNS   -12.4 ps ...'
   (exit status 1)
