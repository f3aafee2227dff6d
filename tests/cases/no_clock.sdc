# No clock: the clock-slew case that finds no clock network.
set_load 0 [all_outputs]
