#!/usr/bin/env python3
"""Check that a block's abstract LEF covers every routed shape of the block.

The top routes over and beside a block by its abstract alone. A wire or via of the block that lies
neither under an obstruction of its layer nor inside a pin of its own net on that layer is space
that the top takes for free, and a short or spacing error that only the merged GDS shows. The slice's
abstract leaves its pin access bands open (flow/slice/abstract.tcl); this check reads the block's
DEF and proves that only pins lie there.

Every point of every routed segment and via, of signal and supply nets, is checked on each metal
layer that it touches (a via on its two metal layers). Points on the die's outline count as inside.

Exit status 0: PASS, every point is covered. 1: FAIL, with the uncovered points listed.
2: the check could not run (a file, a section or a line that it cannot read).
"""

import argparse
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    """The check cannot run: an input is missing or unreadable."""


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


def lef_via_layers(text):
    """Metal layers of each VIA defined in a LEF: {name: [layer, ...]}."""
    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1\b", text, re.M | re.S):
        layers = re.findall(r"^\s*LAYER\s+(M\d+|Pad)\s*;", match.group(0), re.M)
        vias[match.group(1)] = layers
    return vias


def lef_macro_geometry(text, macro):
    """Obstructions {layer: [box]} and pins {(net, layer): [box]} of one MACRO, in um."""
    block = re.search(rf"^MACRO\s+{re.escape(macro)}\b(.*?)^END\s+{re.escape(macro)}\b", text, re.M | re.S)
    if not block:
        raise CheckError(f"the LEF has no MACRO {macro}")
    body = block.group(1)
    obstructions = defaultdict(list)
    pins = defaultdict(list)
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        for layer, boxes in layer_sections(pin.group(2)):
            pins[(pin.group(1), layer)].extend(boxes)
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if not obs:
        raise CheckError(f"MACRO {macro} has no OBS section")
    for layer, boxes in layer_sections(obs.group(1)):
        obstructions[layer].extend(boxes)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"MACRO {macro} has no SIZE")
    return obstructions, pins, (float(size.group(1)), float(size.group(2)))


def layer_sections(text):
    """(layer, [box]) for each LAYER statement and the RECTs after it."""
    sections = []
    layer = None
    for line in text.splitlines():
        line = line.strip()
        if not line or line in ("PORT", "END") or line.startswith(("DIRECTION", "USE", "SHAPE", "CLASS")):
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            sections.append((layer, []))
            continue
        match = re.match(r"RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer is not None:
            sections[-1][1].append(tuple(float(value) for value in match.groups()))
            continue
        raise CheckError(f"LEF line not understood: {line}")
    return sections


def def_via_layers(text):
    """Metal layers of each via in the DEF's VIAS section."""
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
        if layers:
            vias[match.group(1)] = [layers.group(1), layers.group(2)]
        else:
            vias[match.group(1)] = sorted(set(re.findall(r"\+\s*RECT\s+(M\d+)", entry)))
    return vias


def def_units(text):
    match = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise CheckError("the DEF has no UNITS DISTANCE MICRONS")
    return int(match.group(1))


def routed_points(text, section, vias, dbu):
    """(pins, layer, x, y) for every point of every routed segment and via in SECTION (NETS or SPECIALNETS)."""
    body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not body:
        raise CheckError(f"the DEF has no {section} section")
    for entry in body.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            if entry.strip():
                raise CheckError(f"{section} entry not understood: {entry.strip()[:80]}")
            continue
        net = name.group(1).replace("\\", "")
        ports = [port.replace("\\", "") for port in re.findall(r"\(\s*PIN\s+(\S+)\s*\)", entry)]
        if section == "SPECIALNETS":
            ports.append(net)
        for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER)\s+|\bNEW\s+", entry)[1:]:
            yield from statement_points(ports, statement, vias, dbu)


def statement_points(ports, statement, vias, dbu):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    last = [None, None]
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            point = [last[0] if values[0] == "*" else int(values[0]),
                     last[1] if values[1] == "*" else int(values[1])]
            last = point
            yield ports, layer, point[0] / dbu, point[1] / dbu
            index = close + 1
        elif token in vias:
            for via_layer in vias[token]:
                if via_layer != layer:
                    yield ports, via_layer, last[0] / dbu, last[1] / dbu
            index += 1
        elif token == "RECT":
            # a patch given relative to the last point, which was checked already
            close = tokens.index(")", index)
            index = close + 1
        else:
            # widths, SHAPE, STYLE, MASK, TAPER and rule names carry no position
            index += 1


def inside(box, x, y, tolerance):
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the block's routed DEF")
    parser.add_argument("--lef", required=True, help="the block's abstract LEF")
    parser.add_argument("--tech-lef", required=True, help="the technology LEF, for its vias")
    parser.add_argument("--macro", required=True, help="the block's MACRO name")
    arguments = parser.parse_args()
    try:
        lef = read_text(arguments.lef)
        design = read_text(arguments.def_file)
        obstructions, pins, size = lef_macro_geometry(lef, arguments.macro)
        vias = lef_via_layers(read_text(arguments.tech_lef))
        vias.update(def_via_layers(design))
        dbu = def_units(design)
        checked = 0
        uncovered = []
        for section in ("NETS", "SPECIALNETS"):
            for ports, layer, x, y in routed_points(design, section, vias, dbu):
                if layer not in obstructions and not any(key[1] == layer for key in pins):
                    continue
                checked += 1
                if any(inside(box, x, y, 0.0005) for box in obstructions.get(layer, [])):
                    continue
                if any(inside(box, x, y, 0.0005) for port in ports for box in pins.get((port, layer), [])):
                    continue
                uncovered.append((" ".join(ports) or "(no pin)", layer, x, y))
    except CheckError as error:
        print(f"abstract_cover: ERROR: {error}")
        return 2
    if checked == 0:
        print("abstract_cover: ERROR: no routed point lies on a layer that the abstract names")
        return 2
    if uncovered:
        print(f"abstract_cover: FAIL, {len(uncovered)} of {checked} routed points lie outside the abstract's "
              f"obstructions and their nets' pins")
        for net, layer, x, y in uncovered[:40]:
            print(f"  {net} on {layer} at ({x:.3f}, {y:.3f}) um")
        return 1
    print(f"abstract_cover: PASS, {checked} routed points of {arguments.macro} lie under the abstract's "
          f"obstructions or in their nets' pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
