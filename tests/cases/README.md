# Cases of the project's own checks

`make check-cases` runs each check of scripts/checks on the bad cases here, where it must exit
non-zero and print the reason named below, and on a good input, where it must pass. A case that is
an edit (sed, awk) of a real netlist or SPEF fails when the edit changes nothing, so a change of the
netlist's form cannot turn a case into a silent pass.

| check | case | input | expected |
|---|---|---|---|
| xcheck.py | xcheck_reset_held_off.args | slice RTL, reset never asserted | FAIL, unknown control outputs |
| xcheck.py | (good) | slice RTL, 16 reset cycles | PASS |
| scan_flush.py | scan_flush_double_driver.sed | slice netlist with a tie on scan_out[0] | scan_out[0] has 2 drivers |
| scan_flush.py | scan_flush_cut_enable.sed | slice netlist, first scan flop with SE tied low | chains do not shift their pattern through |
| scan_flush.py | (good) | slice netlist of the latest scan-inserted database | PASS |
| scan_flush.py | scan_flush_top_link_cut.sed | top netlist with slice 0's chain 1 input tied low | chain 0 stops after N flops |
| scan_flush.py | none committed: the final netlists of flow commit 9a08b8f, whose top chains ran through the top's flops ahead of the slices | chains out of the RTL's order | 8 of 8 chains break the order of the RTL's chains (run once on 2026-12-23; those netlists are not rebuilt by any target) |
| clock_layers.tcl | clock_layers_trunk_on_m3.def | a trunk net routed on M3 | trunk net trunk_1 has wire on M3 |
| clock_layers.tcl | clock_layers_clean.def | trunk on M5-M6, leaf on M2-M4 | PASS |
| floorplan_figures.tcl | floorplan_utilization_low.def | four buffers in a core of 20 rows | utilization MISSED |
| floorplan_figures.tcl | floorplan_channel_wide.def, wce_slice_block.lef | eight slices, one row of channels 12.5 um | channel MISSED |
| floorplan_figures.tcl | floorplan_channels_ok.def, wce_slice_block.lef | eight slices, all channels 12.0 um | PASS |
| floorplan_figures.tcl | (good) | the slice's floorplan database | PASS |
| clock_figures.tcl | clock_figures_no_sinks.def, clock_case.sdc | a clock that reaches no register | the setup skew of core_clk could not be read (a clock block of the timer's report without its skew line) |
| clock_figures.tcl | clock_layers_clean.def, clock_case.sdc, limit 50 ps | insertion delay about 74 ps at SS | 1 clocks over their limits |
| clock_figures.tcl | clock_layers_clean.def, clock_case.sdc | the clean tree | PASS |
| clock_slew.tcl | clock_layers_clean.def, clock_case.sdc | leaf pins at about 59 ps at SS, limit 45 ps | N of 6 clock pins over 45.0 ps |
| clock_slew.tcl | clock_layers_clean.def, no_clock.sdc | no clock defined | no pin on a clock network |
| clock_slew.tcl | clock_layers_clean.def, clock_case.sdc, limit 60 ps | the clean tree | PASS |
| slvt_share.tcl | slvt_over.def | two of four cells SLVT (50%) | SLVT 50.0% of 4 cells, over 25% |
| slvt_share.tcl | slvt_at_limit.def | one of four cells SLVT (25%) | PASS |
| sram_power.py | sram_power_over.tsv | one SRAM at 2.202 mW | 1 of 2 SRAMs over 2.0 mW |
| sram_power.py | sram_power_no_total.tsv | no total_w column | has no column total_w |
| sram_power.py | sram_power_ok.tsv with --expect 10 | 2 SRAM rows where 10 are expected | 2 SRAM rows, 10 expected |
| sram_power.py | sram_power_ok.tsv | both SRAMs within 2 mW | PASS |
| ir_drop.py | ir_drop_over.json | VDD at 0.93% | 1 rails over 0.8% |
| ir_drop.py | ir_drop_unmeasured.json | VDD not measured | the drop of VDD reads |
| ir_drop.py | ir_drop_vss_missing.json | VDD only | no drop of VSS |
| ir_drop.py | ir_drop_ok.json | both rails within 0.8% | PASS |
| flat_timing.tcl | (no file) | the top's SPEF missing | FLAT_TOP_SPEF ... is missing |
| flat_timing.tcl | flat_timing_no_slice7.sed | top netlist without u_slice7 | 7 slice instances, not 8 |
| flat_timing.tcl | flat_timing_spef_cut.awk | slice SPEF cut after 1,000 nets | loaded nets without parasitics |
| flat_timing.tcl | flat_timing_spef_heavy.awk | slice SPEF with every capacitance 1,000 times larger, shift at SS | path groups with negative slack in shift at SS |
| flat_timing.tcl | (good) | placed views, shift mode at SS and at FF | PASS |

The netlist and SPEF edits apply to the views that `make check-cases` writes from the latest
databases under build/. The good runs of the top's scan flush and of flat timing on the final
views are `make check-scan-top` and `make check-flat-timing`.
