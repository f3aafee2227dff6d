Flow notes without a run record
===============================

These facts stood in comments of the flow scripts. No run record covers them and the comments
named no date or run, so they are kept here, one section per script.

``flow/slice/pins.tcl``
-----------------------

The placer pulled the slice's port buffers towards their logic, up to 55 um from the pin, and the
port net's own wire then broke the 75 ps slew limit at the pin. ``place_port_buffers`` now moves
the buffer of every signal port to the inside of its pin, 1 um in from the core's edge.

``flow/top/pdn.tcl``
--------------------

The outer rail of a row on the die's south or north edge, or under the notch's south edge, lies
half outside the die or inside the notch's blockage, and no via fits on that half rail. pdngen
removed those vias, and 923 VSS pins of row 0 were cut off. The pdn stage now removes or cuts
those rows before the grid is built.

A halo of 1.0 um above and below the slices stopped the M5 straps short of the nearest rows'
rails. A row under a slice then met the grid only in the channels at its ends, up to 245 um away
(17.1% of VDD at a west-edge port buffer). The halo is 0.4 um there now.

``flow/top/place.tcl``
----------------------

A tie cell that holds only ports at a constant stands among their buffers. Repair leaves constant
nets alone, so from the top-logic fence the tie's wire would reach the edge at several hundred ps
of slew.
