include = "signoff/wce_slice.limits.toml"
design = "designs/wce_slice.json"

[files]
synth = "build/wce_slice/synth.v"
odb = "build/wce_slice/final.odb"
gds = "build/wce_slice/final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/wce_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wce_slice.sdc"]
vars = { MODE = "shift" }

# Port budgets, derived from the top in the slice SDC: every slice port is registered on both
# sides. The reset register stands beside the slice, so the reset keeps the top flop's needs alone;
# every interface port also keeps the top's longest route to a slice (600 ps in, 700 ps out).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.16]
output_ns = [0.0, 0.83]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.7

[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "rq_*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "rr_ready"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "prog_ready"
input_ns = [0.0, 0.76]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan stage swaps flops to scan flops, stitches the chains and joins the clock gates' test enable to scan_en after synthesis"

# Each fault patch undoes one review fix; the named bench run must fail on it.
[[fault]]
patch = "tests/bench_faults/r1_level_trigger.patch"
fails = "bench:run/test=r1"

[[fault]]
patch = "tests/bench_faults/r2_join_merging.patch"
fails = "bench:run/test=r2"

[[fault]]
patch = "tests/bench_faults/r2_unlinked_tail.patch"
fails = "bench:run/test=r2"

[[fault]]
patch = "tests/bench_faults/r2_no_append_wait.patch"
fails = "bench:run/test=r2"

[[fault]]
patch = "tests/bench_faults/r3_no_pin.patch"
fails = "bench:run/test=r3"

[[fault]]
patch = "tests/bench_faults/r3_no_recheck.patch"
fails = "bench:run/test=r3"

[[fault]]
patch = "tests/bench_faults/r4_header_after_link.patch"
fails = "bench:run/test=stall"

[[fault]]
patch = "tests/bench_faults/r5_no_err.patch"
fails = "bench:run/test=r5"

[[fault]]
patch = "tests/bench_faults/r5_no_framing.patch"
fails = "bench:run/test=r5"

[[fault]]
patch = "tests/bench_faults/r5_no_timeout.patch"
fails = "bench:run/test=r5"

[[fault]]
patch = "tests/bench_faults/r5_no_hold.patch"
fails = "bench:run/test=r5"

[[fault]]
patch = "tests/bench_faults/tag_not_checked.patch"
fails = "bench:run/test=stale"

[[fault]]
patch = "tests/bench_faults/skip_mask_zero.patch"
fails = "bench:run/test=r5"

[[fault]]
patch = "tests/bench_faults/younger_unmark_on_fail.patch"
fails = "bench:run/test=younger"

[[fault]]
patch = "tests/bench_faults/s9_one_beat_promised.patch"
fails = "bench:run/test=r1"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchroniser or other test logic: its reset comes registered from the top, whose synchronisers read test_mode, and the port keeps the slice's scan interface as the interface specification lists it"

[[fault]]
patch = "tests/bench_faults/s12_stray_pulse_lost.patch"
fails = "bench:run/test=stale"

[[fault]]
patch = "tests/bench_faults/asm_own_handshake.patch"
fails = "bench:run/test=stage,seed=7"
