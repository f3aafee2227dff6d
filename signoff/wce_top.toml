# huai-wce top: sign-off configuration of wce_top with its eight hardened slices.
include = "signoff/wce_top.limits.toml"
design = "design.json"

# The top holds eight slices flat in its GDS and parasitics, so every tool gets three times its time-out.
patience = 3

# axil_clk is a divide-by-two of the chip clock with coinciding rising edges
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/wce_top/synth.v"
odb = "build/wce_top/final.odb"
gds = "build/wce_top/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "wce_slice"
lef = "build/wce_slice/abstract/wce_slice.lef"
gds = "build/wce_slice/final.gds"
lib = { slow = "build/wce_slice/abstract/wce_slice_SS.lib", typical = "build/wce_slice/abstract/wce_slice_TT.lib", fast = "build/wce_slice/abstract/wce_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/wce_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/wce_top.sdc"]
vars = { MODE = "shift" }

# Shift mode: the outside logic keeps its functional budgets, against the scan clock.
[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "prog*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fill*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The tester drives and samples each chain end with 4 ns of the 10 ns shift cycle.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 10

# In func mode the chain ends carry nothing: the tester drives and samples them only in shift.
# The SDC gives them a nominal 0.1 ns outside, so they stay timed within one core_clk cycle.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
load_ff = 10

# Clocks, reset and test controls: the same port driver.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"

# Scan at the top: the top's flops become scan flops on scan_en, and chain k runs from scan_in[k]
# through slice k's four chains, as the RTL wires them, then through the top's flops nearest that
# slice to scan_out[k]. Only the scan_out ports change driver.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan stage swaps the top's flops to scan flops, joins scan_en to them and to the clock gates, and stitches them between each slice's last chain and its scan_out port after synthesis"

# AXI4-Lite: responses are always OKAY, and read-data bits 31:16 come only from the ID register, so
# its zero bits there are constant. Writes take data bits 15:0 and byte strobes 1:0, and both
# address channels ignore the byte offset (bits 1:0).
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp", "s_axil_rdata[16]", "s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[27]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "responses are always OKAY; read-data bits 31:16 hold only the ID register, whose bits 16, 20, 21, 27, 29 and 31 are zero"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are 16 bits wide and word-aligned, so write-data bits 31:16, their strobes and the byte offset of both addresses map to nothing"

# The chip reset is asynchronous and enters a two-stage synchroniser in each clock domain; test modes
# hold the synchronised resets inactive.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rstsync.u_axil_sync.meta", "u_rstsync.u_core_sync.meta"]
modes = ["func"]
reason = "asynchronous chip reset into the core_clk and axil_clk reset synchronisers"

# Each fault patch undoes one review fix; the named bench run must fail on it.
[[fault]]
patch = "tests/bench_faults/r2_no_append_wait.patch"
fails = "bench:run/test=merge"

[[fault]]
patch = "tests/bench_faults/skip_mask_zero.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/bench_faults/raw_no_hold.patch"
fails = "bench:run/test=raw"

[[fault]]
patch = "tests/bench_faults/latency_extra_stage.patch"
fails = "bench:run/test=latency"

# The same late lookup must also fail the merge run's reads timed around the last PROGRAM beat:
# a miss two cycles early lies outside the window that Interface, section Ordering rules,
# leaves free.
[[fault]]
name = "latency_extra_stage_merge_window"
patch = "tests/bench_faults/latency_extra_stage.patch"
fails = "bench:run/test=merge"

[[fault]]
patch = "tests/bench_faults/r8_no_lone_beat.patch"
fails = "bench:run/test=r8"

[[fault]]
patch = "tests/bench_faults/s9_bus_ignores_ready.patch"
fails = "bench:run/test=steer"

[[fault]]
patch = "tests/bench_faults/s12_counts_edges.patch"
fails = "bench:run/test=merge"

[[fault]]
patch = "tests/bench_faults/asm_own_handshake.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/bench_faults/pstage_slice_handshake.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/bench_faults/axil_core_alive_only.patch"
fails = "bench:run/test=reset"
