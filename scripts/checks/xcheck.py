#!/usr/bin/env python3
"""Four-state reset check: a short Icarus simulation of wce_slice or wce_top from reset.

Every input sits at a legal idle value while reset is held, and for a number of cycles after
it. Every control and status output must then be 0 or 1 at each core clock cycle. The SRAM
model is the kit's fakeram_256x64 with its writes corrected, and the clock gate is the kit's cell.
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

from cell_models import ModelError, corrected_sram

LEVELS = {
    "wce_slice": "designs/wce_slice.json",
    "wce_top": "design.json",
}

# core clock and the divided AXI4-Lite clock, in ps
CORE_HALF_PERIOD = 588
AXIL_HALF_PERIOD = 1176

# Register reset values, which the top's register file drives into each slice.
SLICE_CONFIG = {
    "cfg_enable": 1,
    "cfg_watermark": 24,
    "cfg_fill_timeout": 4096,
}

SIMULATION_SECONDS = 300


def fail(message):
    print(f"xcheck: FAIL, {message}")
    sys.exit(1)


def parse_ports(rtl_file, module):
    """The ANSI port list of MODULE as (direction, width, name) tuples."""
    text = Path(rtl_file).read_text()
    header = re.search(rf"module\s+{module}\b.*?\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no port list of {module} in {rtl_file}")
    ports = []
    pattern = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(?://.*)?$")
    for line in header.group(1).splitlines():
        match = pattern.match(line)
        if match is None:
            # A port that the pattern cannot read would be left floating, so it stops the check.
            if re.match(r"^\s*(input|output)\b", line):
                fail(f"cannot read the port line {line.strip()!r} of {rtl_file}")
            continue
        direction, msb, lsb, name = match.groups()
        width = int(msb) - int(lsb) + 1 if msb is not None else 1
        ports.append((direction, width, name))
    if not ports:
        fail(f"no ports read from {rtl_file}")
    return ports


def is_control(name, width):
    """Control and status outputs: every one-bit output, every status field and response code.
    Data and tags are payload, defined only under their valid. scan_out carries chain data."""
    if name.startswith("scan_out"):
        return False
    if width == 1:
        return True
    return name.startswith("sts_") or name.endswith("_resp")


def idle_value(name):
    """A legal value for an input while nothing is offered."""
    if name in SLICE_CONFIG:
        return SLICE_CONFIG[name]
    if name.endswith("ready"):
        return 1
    return 0


def control_outputs(ports):
    """The names of the outputs that the check watches."""
    return [name for direction, width, name in ports if direction == "output" and is_control(name, width)]


def declarations(ports):
    lines = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    for name in control_outputs(ports):
        lines.append(f"  bit reported_{name} = 0;")
    lines += ["  int unknown_cycles = 0;", "  int checked = 0;"]
    return lines


def clocks(ports):
    """clk, and axil_clk rising on every second rising edge of clk."""
    lines = [
        "  initial begin",
        "    clk = 1'b0;",
        f"    forever #{CORE_HALF_PERIOD} clk = ~clk;",
        "  end",
    ]
    if any(name == "axil_clk" for _, _, name in ports):
        lines += [
            "  initial begin",
            "    axil_clk = 1'b0;",
            f"    #{CORE_HALF_PERIOD};",
            f"    forever #{AXIL_HALF_PERIOD} axil_clk = ~axil_clk;",
            "  end",
        ]
    return lines


def idle_inputs(ports):
    lines = ["  initial begin"]
    for direction, width, name in ports:
        if direction == "input" and name not in ("clk", "axil_clk", "rst_n"):
            lines.append(f"    {name} = {width}'d{idle_value(name)};")
    lines.append("  end")
    return lines


def instance(level, ports):
    connections = [f"    .{name} ({name})" for _, _, name in ports]
    return [f"  {level} dut ("] + [",\n".join(connections)] + ["  );"]


def checker(level, ports):
    """A task that prints the first unknown cycle of each output and counts unknown cycles."""
    lines = ["  task automatic check_outputs();", "    bit any_unknown;", "    any_unknown = 0;"]
    for name in control_outputs(ports):
        lines += [
            f"    if ((^{name}) === 1'bx) begin",
            "      any_unknown = 1;",
            f"      if (!reported_{name})",
            f"        $display(\"xcheck {level}: {name} is %b in cycle %0d after reset\", {name}, checked);",
            f"      reported_{name} = 1;",
            "    end",
        ]
    lines += ["    if (any_unknown)", "      unknown_cycles++;", "  endtask"]
    return lines


def sequence(level, ports, reset_cycles, check_cycles):
    """Reset held low for RESET_CYCLES core cycles (never, for 0), then the checked cycles."""
    watched = len(control_outputs(ports))
    return [
        "  initial begin",
        "    rst_n = 1'b1;",
        f"    if ({reset_cycles} > 0) begin",
        "      rst_n = 1'b0;",
        f"      repeat ({reset_cycles}) @(posedge clk);",
        "      #1 rst_n = 1'b1;",
        "    end",
        f"    repeat ({check_cycles}) begin",
        "      @(negedge clk);",
        "      check_outputs();",
        "      checked++;",
        "    end",
        f"    $display(\"xcheck {level}: counts %0d %0d {watched}\", unknown_cycles, checked);",
        "    if (unknown_cycles == 0)",
        f"      $display(\"xcheck {level}: PASS, {watched} control outputs known in %0d cycles after reset\", checked);",
        "    else",
        f"      $display(\"xcheck {level}: FAIL, unknown control outputs in %0d of %0d cycles after reset\", unknown_cycles, checked);",
        "    $finish;",
        "  end",
    ]


def bench_text(level, ports, reset_cycles, check_cycles):
    """The bench, stage by stage."""
    parts = [
        ["`timescale 1ps/1ps", f"module xcheck_{level};"],
        declarations(ports),
        clocks(ports),
        idle_inputs(ports),
        instance(level, ports),
        checker(level, ports),
        sequence(level, ports, reset_cycles, check_cycles),
        ["endmodule"],
    ]
    return "\n\n".join("\n".join(part) for part in parts) + "\n"


def run(command, log, timeout):
    """Run COMMAND into LOG; a missing tool or a time-out fails the check."""
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode


# Icarus 13 has no packed array parameters ("sorry: packed array parameters are not supported
# yet"). The one such parameter, wce_wbus's CHANNEL_SLICES, is flattened in a copy for the
# simulation, with the same bits: element [c] is bits [c*SLICES +: SLICES]. Any other packed array
# parameter stops the check.
PACKED_PARAMETER = re.compile(r"parameter\s+logic\s*\[[^\]]*\]\s*\[")
FLATTENED = {
    "rtl/wce_wbus.sv": [
        ("parameter logic [CHANNELS-1:0][SLICES-1:0]  CHANNEL_SLICES",
         "parameter logic [CHANNELS*SLICES-1:0]       CHANNEL_SLICES"),
        ("CHANNEL_SLICES[channel][slice]", "CHANNEL_SLICES[channel*SLICES + slice]"),
        ("CHANNEL_SLICES[channel]", "CHANNEL_SLICES[channel*SLICES +: SLICES]"),
    ],
}


def icarus_sources(files, out_dir):
    """The design files as Icarus reads them: flattened copies where a file has packed array parameters."""
    sources = []
    for name in files:
        text = Path(name).read_text()
        if not PACKED_PARAMETER.search(text):
            sources.append(name)
            continue
        if name not in FLATTENED:
            fail(f"{name} has a packed array parameter, which Icarus cannot read and no flattening names")
        for old, new in FLATTENED[name]:
            if old not in text:
                fail(f"{name}: '{old}' not found for flattening")
            text = text.replace(old, new)
        if PACKED_PARAMETER.search(text) or re.search(r"CHANNEL_SLICES\[[^\]]*\]\[", text):
            fail(f"{name}: a packed array parameter is left after flattening")
        copy = out_dir / f"icarus_{Path(name).name}"
        copy.write_text(text)
        sources.append(str(copy))
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0], fromfile_prefix_chars="@")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--out", required=True, help="folder for the bench, model copy and logs")
    parser.add_argument("--reset-cycles", type=int, default=16, help="core cycles with rst_n low; 0 holds reset off")
    parser.add_argument("--check-cycles", type=int, default=200, help="core cycles checked after reset")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    kit = Path(flow_home) / "platforms/asap7/verilog"

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    # design files and ports
    design = json.loads(Path(LEVELS[args.level]).read_text())
    top_file = next((f for f in design["files"] if Path(f).stem == args.level), None)
    if top_file is None:
        fail(f"{LEVELS[args.level]} lists no file of {args.level}")
    ports = parse_ports(top_file, args.level)

    # bench and models
    bench = out_dir / f"xcheck_{args.level}.sv"
    bench.write_text(bench_text(args.level, ports, args.reset_cycles, args.check_cycles))
    try:
        sram = corrected_sram(kit / "fakeram_256x64.v", out_dir)
    except ModelError as error:
        fail(str(error))
    cells = kit / "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

    # compile and run
    image = out_dir / f"xcheck_{args.level}.vvp"
    compile_log = out_dir / f"compile_{args.level}.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", f"xcheck_{args.level}",
               *icarus_sources(design["files"], out_dir), str(sram), str(cells), str(bench)]
    if run(command, compile_log, SIMULATION_SECONDS) != 0:
        fail(f"iverilog stopped, see {compile_log}")

    simulation_log = out_dir / f"simulation_{args.level}.log"
    status = run(["vvp", "-n", str(image)], simulation_log, SIMULATION_SECONDS)
    lines = [line for line in simulation_log.read_text().splitlines() if line.startswith("xcheck")]
    counts = [line for line in lines if line.startswith(f"xcheck {args.level}: counts ")]
    print("\n".join(line for line in lines if line not in counts))
    if status != 0 or len(counts) != 1:
        fail(f"the simulation gave no counts, see {simulation_log}")
    unknown, checked, watched = (int(field) for field in counts[0].split()[3:6])
    condition = (f"{checked} core cycles checked after {args.reset_cycles} reset cycles, {watched} control outputs, "
                 f"four-state RTL simulation in Icarus")
    print(f"FIGURE {args.level}_reset_unknown_control_cycles {unknown} cycles {condition}")
    verdicts = [line for line in lines if line.startswith(f"xcheck {args.level}: PASS")]
    if len(verdicts) != 1 or unknown != 0:
        sys.exit(1)


if __name__ == "__main__":
    main()
