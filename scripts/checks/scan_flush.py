#!/usr/bin/env python3
"""Scan flush: a shift-mode simulation of a scan-inserted netlist through every chain.

The netlists are read and flattened from the top module, so that a chain of the top runs through
its slices' ports: scan_in[k], each chain of slice k in the order that the RTL wires them, then
the top's flops, to scan_out[k]. Each chain is traced for its length and its inversions (every
SDFH stage inverts, since the cell has only QN). A chain through a block must enter it at the
block's first chain input and pass its chain inputs in order before any flop of the top: the
top's flops stand behind the block's last chain, so the block's scan inputs keep the RTL's
drivers. A random pattern is then shifted into every chain at once with test_mode = 1 and
scan_en = 1, and each scan_out[k] must repeat scan_in[k] exactly that many cycles later, inverted
when the inversions are odd.

    scan_flush.py --netlist SLICE.v --top wce_slice --chains 4 --out DIR
    scan_flush.py --top wce_top --chains 8 --netlist TOP.v --netlist SLICE.v --out DIR
"""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from cell_models import ModelError, corrected_sram, write_cell_models
from structural_netlist import FlatDesign, NetlistError, read_modules

SHIFT_HALF_PERIOD_PS = 5000
EXTRA_CYCLES = 200
MINIMUM_COMPARED = 100
TIME_LIMIT_S = 1800

SCAN_CELL = re.compile(r"^SDF")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SRAM_CELL = "fakeram_256x64"
SRAM_OUTPUT = re.compile(r"^rd_out\[")


def fail(message):
    print(f"scan_flush: FAIL, {message}")
    sys.exit(1)


# netlist
def write_netlist(odb, netlist, out_dir, cpus, time_limit):
    """The netlist of a database, written by OpenROAD."""
    script = Path(__file__).with_name("write_netlist.tcl")
    log = out_dir / "write_netlist.log"
    environment = dict(os.environ, NETLIST_ODB=str(odb), NETLIST_FILE=str(netlist))
    command = ["taskset", "-c", cpus, "openroad", "-no_init", "-no_splash", "-exit", str(script)]
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment,
                                    timeout=time_limit).returncode
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not write the netlist: {error}")
    if status != 0 or not netlist.exists():
        fail(f"openroad could not write the netlist, see {log}")


def netlist_files(args, out_dir):
    """The netlist files of the check: the database's netlist first, where one is given."""
    files = [Path(name) for name in args.netlist]
    if args.odb:
        if not Path(args.odb).exists():
            fail(f"{args.odb} is missing")
        written = out_dir / f"{args.top}_scan.v"
        write_netlist(args.odb, written, out_dir, args.cpus, args.time_limit)
        files.insert(0, written)
    if not files:
        fail("no netlist: give --netlist or --odb")
    for path in files:
        if not path.exists():
            fail(f"{path} is missing")
    return files


# cells
def leaf_models(design, platform, out_dir):
    """Models of the kit's cells and the SRAM; the output pins of each leaf cell."""
    kit_cells = []
    for cell in design.cells():
        if cell == SRAM_CELL:
            continue
        if not cell.endswith(("_L", "_R", "_SL")):
            fail(f"the netlists define no module {cell}, and it is no cell of the kit")
        kit_cells.append(cell)
    models = out_dir / "cells.v"
    output_pins = write_cell_models(kit_cells, platform / "lib/NLDM", models)
    sram = corrected_sram(platform / "verilog/fakeram_256x64.v", out_dir)
    return models, sram, output_pins


def is_output(cell, pin, output_pins):
    if cell == SRAM_CELL:
        return bool(SRAM_OUTPUT.match(pin))
    return pin in output_pins.get(cell, ())


def drivers(design, net, output_pins):
    """Everything that drives NET: leaf outputs, and a constant that it is tied to."""
    found = [f"{cell} {path}" for (cell, path, _), pin in design.loads.get(net, []) if is_output(cell, pin, output_pins)]
    if net.startswith("1'b"):
        found.append(f"constant {net}")
    return found


# chains
def block_inputs(design):
    """{canonical net: block input port}, where a chain may enter a slice."""
    entries = {}
    for path, module_name in design.blocks.items():
        module = design.modules[module_name]
        for direction, name, _, _ in module.ports:
            if direction != "input":
                continue
            for bit in module.port_bits(name):
                entries.setdefault(design.find(f"{path}/{bit}"), f"{path}/{bit}")
    return entries


def next_hops(design, net):
    """Scan inputs and nets that NET reaches through buffers and inverters: a list of
    (kind, what, inversions, nets on the way), kind 'flop' or 'net'."""
    hops = []
    pending = [(net, 0, (net,))]
    seen = set()
    while pending:
        current, inversions, way = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        hops.append(("net", current, inversions, way))
        for (cell, path, pins), pin in design.loads.get(current, []):
            if SCAN_CELL.match(cell) and pin == "SI":
                hops.append(("flop", (path, pins), inversions, way))
            elif BUFFER_CELL.match(cell) and pin == "A":
                pending.append((pins.get("Y"), inversions, way + (pins.get("Y"),)))
            elif INVERTER_CELL.match(cell) and pin == "A":
                pending.append((pins.get("Y"), inversions + 1, way + (pins.get("Y"),)))
    return hops


def flop_output(pins):
    """The scan flop's output net and its inversion: QN where the cell has it."""
    if "QN" in pins:
        return pins["QN"], 1
    if "Q" in pins:
        return pins["Q"], 0
    return None, 0


class Chain:
    """A traced chain: length, inversions and its segments, each [label, owner, flops]. A segment
    starts where the chain enters a block's input or its flops change owner."""

    def __init__(self):
        self.length = 0
        self.inversions = 0
        self.segments = []

    def add_flop(self, entry, owner):
        if entry is not None or not self.segments or self.segments[-1][1] != owner:
            self.segments.append([entry or owner or "top level", owner, 0])
        self.segments[-1][2] += 1
        self.length += 1


def owner_of(design, path):
    """The deepest block instance that holds the leaf PATH; '' at the top."""
    parts = path.split("/")
    for end in range(len(parts) - 1, 0, -1):
        prefix = "/".join(parts[:end])
        if prefix in design.blocks:
            return prefix
    return ""


def trace_chain(design, chain_index, output_pins, entries):
    """Chain CHAIN_INDEX, from scan_in[CHAIN_INDEX] to scan_out[CHAIN_INDEX]."""
    end = design.port_net(f"scan_out[{chain_index}]")
    found = drivers(design, end, output_pins)
    if len(found) != 1:
        raise ModelError(f"scan_out[{chain_index}] has {len(found)} drivers: {'; '.join(found)}")
    chain = Chain()
    net = design.port_net(f"scan_in[{chain_index}]")
    visited = set()
    while True:
        hops = next_hops(design, net)
        flops = [hop for hop in hops if hop[0] == "flop"]
        ends = [hop for hop in hops if hop[0] == "net" and hop[1] == end]
        if len(flops) > 1:
            raise ModelError(f"chain {chain_index} forks after {chain.length} flops")
        if not flops:
            if not ends:
                raise ModelError(f"chain {chain_index} stops after {chain.length} flops without reaching scan_out[{chain_index}]")
            chain.inversions += ends[0][2]
            return chain
        _, (path, pins), path_inversions, way = flops[0]
        if path in visited:
            raise ModelError(f"chain {chain_index} meets {path} twice")
        visited.add(path)
        crossed = [entries[step] for step in way if step in entries]
        chain.add_flop(crossed[-1] if crossed else None, owner_of(design, path))
        net, inversion = flop_output(pins)
        if net is None:
            raise ModelError(f"scan flop {path} has no output connected")
        chain.inversions += path_inversions + inversion


CHAIN_INPUT = re.compile(r"^(?P<block>.+)/scan_in\[(?P<index>\d+)\]$")


def order_fault(chain, index):
    """Why chain INDEX breaks the order of a chain through a block, or None. A chain that crosses
    no block (a block's own netlist) has no order to keep."""
    owners = [owner for _, owner, _ in chain.segments]
    if all(owner == "" for owner in owners):
        return None
    top_segments = [number for number, owner in enumerate(owners) if owner == ""]
    if top_segments and top_segments != [len(owners) - 1]:
        return f"chain {index} has top-level flops ahead of a block's chain ({segment_text(chain)})"
    block_labels = [label for label, owner, _ in chain.segments if owner != ""]
    entries = [CHAIN_INPUT.match(label) for label in block_labels]
    if not all(entries):
        return f"chain {index} enters a block other than at its scan inputs ({segment_text(chain)})"
    blocks = {entry.group("block") for entry in entries}
    indices = [int(entry.group("index")) for entry in entries]
    if len(blocks) != 1 or indices != list(range(len(indices))):
        return f"chain {index} does not pass one block's scan inputs in order from scan_in[0] ({segment_text(chain)})"
    return None


# simulation
def input_value(name):
    """Shift mode: test controls high, reset inactive, everything else low."""
    if name in ("test_mode", "scan_en", "rst_n"):
        return 1
    return 0


def port_width(msb, lsb):
    return 1 if msb is None else abs(msb - lsb) + 1


def bench_text(top, ports, chains, cycles, pattern_file, trace_file):
    """One scan clock on every clock port; each cycle the outputs are sampled, then the next
    pattern bits are applied, at the falling edge."""
    lines = ["`timescale 1ps/1ps", "module scan_flush_tb;"]
    for direction, name, msb, lsb in ports:
        width = port_width(msb, lsb)
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
    lines.append(f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer trace;")
    lines.append("  integer cycle;")
    lines.append("")

    # clocks and idle inputs
    clocks = [name for _, name, _, _ in ports if name in ("clk", "axil_clk")]
    lines.append("  initial begin")
    for direction, name, msb, lsb in ports:
        if direction == "input" and name not in clocks and name != "scan_in":
            lines.append(f"    {name} = {port_width(msb, lsb)}'d{input_value(name)};")
    for name in clocks:
        lines.append(f"    {name} = 1'b0;")
    lines.append(f"    forever #{SHIFT_HALF_PERIOD_PS} begin")
    for name in clocks:
        lines.append(f"      {name} = ~{name};")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # dut
    connections = ",\n".join(f"    .{name} ({name})" for _, name, _, _ in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    # shift
    lines += [
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    trace = $fopen(\"{trace_file}\", \"w\");",
        "    scan_in = '0;",
        f"    for (cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clk);",
        "      $fwrite(trace, \"%b\\n\", scan_out);",
        "      scan_in = pattern[cycle];",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def run(command, log, time_limit):
    try:
        with open(log, "w") as output:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=time_limit).returncode
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {time_limit} s, see {log}")


def simulate(args, files, models, sram, bench, trace_file, out_dir):
    """Compile and run the bench; the trace file holds scan_out at every cycle."""
    image = out_dir / "scan_flush.vvp"
    compile_command = ["taskset", "-c", args.cpus, "iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb",
                       *map(str, files), str(models), str(sram), str(bench)]
    if run(compile_command, out_dir / "compile.log", args.time_limit) != 0:
        fail(f"iverilog stopped, see {out_dir / 'compile.log'}")
    if trace_file.exists():
        trace_file.unlink()
    simulation_command = ["taskset", "-c", args.cpus, "vvp", "-n", str(image)]
    if run(simulation_command, out_dir / "simulation.log", args.time_limit) != 0 or not trace_file.exists():
        fail(f"the simulation stopped, see {out_dir / 'simulation.log'}")


def compare_chain(inputs, outputs, chain, length, inversions):
    """Compared bits and mismatches of chain CHAIN when its output repeats its input LENGTH cycles later."""
    compared = 0
    mismatches = 0
    for cycle in range(length, len(outputs)):
        sent = inputs[cycle - length][chain]
        expected = sent ^ (inversions % 2)
        seen = outputs[cycle][chain]
        compared += 1
        if seen != str(expected):
            mismatches += 1
    return compared, mismatches


def segment_text(chain):
    return " > ".join(f"{label} {flops}" for label, _, flops in chain.segments)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0], fromfile_prefix_chars="@")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist file; repeat for each level")
    parser.add_argument("--odb", help="a scan-inserted database, whose netlist OpenROAD writes as the first file")
    parser.add_argument("--top", default="wce_slice")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cpus", default="6", help="cores for openroad, iverilog and vvp")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT_S, help="seconds for each tool run")
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms/asap7"

    # netlists, flattened from the top
    files = netlist_files(args, out_dir)
    try:
        design = FlatDesign(read_modules(files), args.top)
    except NetlistError as error:
        fail(str(error))
    flops = sum(1 for cell, _, _ in design.leaves if SCAN_CELL.match(cell))
    if flops == 0:
        fail(f"{args.top} has no scan flops")

    # models, then the chains in the netlist
    try:
        models, sram, output_pins = leaf_models(design, platform, out_dir)
        entries = block_inputs(design)
        traced = [trace_chain(design, chain, output_pins, entries) for chain in range(args.chains)]
    except ModelError as error:
        fail(str(error))
    held = sum(chain.length for chain in traced)
    if held != flops:
        fail(f"the chains hold {held} of {flops} scan flops")
    faults = [order_fault(chain, index) for index, chain in enumerate(traced)]
    faults = [fault for fault in faults if fault]
    if faults:
        for fault in faults:
            print(f"scan_flush: {fault}")
        fail(f"{len(faults)} of {args.chains} chains break the order of the RTL's chains")

    # pattern and bench
    cycles = max(chain.length for chain in traced) + EXTRA_CYCLES
    generator = random.Random(args.seed)
    inputs = [[generator.randint(0, 1) for _ in range(args.chains)] for _ in range(cycles)]
    pattern_file = out_dir / "pattern.txt"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in inputs))
    trace_file = out_dir / "trace.txt"
    bench = out_dir / "scan_flush_tb.sv"
    bench.write_text(bench_text(args.top, design.modules[args.top].ports, args.chains, cycles, pattern_file, trace_file))

    simulate(args, files, models, sram, bench, trace_file, out_dir)

    # compare, scan_out[k] being character k from the right
    outputs = [line.strip()[::-1] for line in trace_file.read_text().splitlines()]
    if len(outputs) != cycles:
        fail(f"the trace holds {len(outputs)} of {cycles} cycles")
    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'compared':>9} {'mismatches':>10}  segments")
    failed = 0
    for index, chain in enumerate(traced):
        compared, mismatches = compare_chain(inputs, outputs, index, chain.length, chain.inversions)
        print(f"{index:>5} {chain.length:>6} {chain.inversions:>10} {compared:>9} {mismatches:>10}  {segment_text(chain)}")
        if compared < MINIMUM_COMPARED or mismatches:
            failed += 1

    condition = f"shift mode at 100 MHz in Icarus, {' '.join(str(path) for path in files)}"
    lengths = [chain.length for chain in traced]
    print(f"FIGURE {args.top}_scan_chains {args.chains} chains {condition}")
    print(f"FIGURE {args.top}_scan_flops {flops} flops {condition}")
    print(f"FIGURE {args.top}_scan_chain_length_min {min(lengths)} flops {condition}")
    print(f"FIGURE {args.top}_scan_chain_length_max {max(lengths)} flops {condition}")
    print(f"FIGURE {args.top}_scan_chains_failed {failed} chains {condition}")
    if failed:
        fail(f"{failed} of {args.chains} chains do not shift their pattern through")
    print(f"scan_flush: PASS, {args.chains} chains, {flops} scan flops, each pattern out after its chain's length")


if __name__ == "__main__":
    main()
