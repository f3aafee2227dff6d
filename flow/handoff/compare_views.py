#!/usr/bin/env python3
"""Slack through each slice pin, flat against the top on the slice's views, before and after."""

import argparse
import math
import re
import sys


def fail(message):
    print(f"compare_views: FAIL, {message}")
    sys.exit(1)


def read_slacks(path):
    """{pin: (direction, setup, hold)} from a FLAT_PIN_SLACKS file, None where no path passes."""
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            fail(f"{path}:{number}: unparsed line: {line!r}")
        values = [None if value == "-" else float(value) for value in fields[2:]]
        slacks[fields[0]] = (fields[1], *values)
    if not slacks:
        fail(f"{path} lists no pin")
    return slacks


def cell(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--views", nargs=2, action="append", required=True, metavar=("SS", "FF"),
                        help="one pair a set of views, in the order of the table's columns")
    parser.add_argument("--names", nargs="+", required=True, help="a name for each set of views")
    parser.add_argument("--paths", type=int, default=10, help="pins of each direction in the table")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps a view may read better than flat")
    parser.add_argument("--port-pins", default=r"^u_slice\d/(fill_|scan_in\[0\])|^u_slice[0-5]/prog_",
                        help="slice pins whose paths start or end at a top port")
    parser.add_argument("--reference-shift", nargs=3, type=float, default=(0.0, 0.0, 0.0),
                        metavar=("SETUP_SS", "HOLD_SS", "HOLD_FF"),
                        help="ps by which the flat session's port reference lies later than the views'; "
                             "nan leaves the port pins out of that check")
    args = parser.parse_args()
    if len(args.names) != len(args.views):
        fail("give one name for each set of views")

    flat = [read_slacks(path) for path in args.flat]
    views = [[read_slacks(path) for path in pair] for pair in args.views]

    # A port path's budget counts from the session's reference pin. Flat, that lies later by the
    # shift: an input launches later and an output is captured later, so the flat slack is moved
    # back by the shift before it is compared.
    port_pins = re.compile(args.port_pins)
    shifts = {(0, 1): args.reference_shift[0], (0, 2): args.reference_shift[1], (1, 2): args.reference_shift[2]}
    left_out = {}
    for (corner, field), shift in shifts.items():
        for pin, values in flat[corner].items():
            if not port_pins.search(pin) or values[field] is None:
                continue
            moved = list(values)
            if math.isnan(shift):
                moved[field] = None
                left_out[(corner, field)] = left_out.get((corner, field), 0) + 1
            else:
                sign = 1 if values[0] == "input" else -1
                moved[field] = values[field] + (sign if field == 1 else -sign) * shift
            flat[corner][pin] = tuple(moved)

    # checks: (name, corner index, field index)
    checks = [("setup SS", 0, 1), ("hold SS", 0, 2), ("hold FF", 1, 2)]

    # the interface paths: the pins of each direction with the worst flat setup at SS
    chosen = []
    for direction in ("input", "output"):
        pins = [pin for pin, (kind, setup, _) in flat[0].items() if kind == direction and setup is not None]
        pins.sort(key=lambda pin: flat[0][pin][1])
        chosen += pins[:args.paths]

    if any(args.reference_shift):
        print(f"flat slacks of pins matching {args.port_pins} moved by the reference shift of "
              f"{args.reference_shift[0]:.1f} ps (setup SS), {args.reference_shift[1]:.1f} ps (hold SS) "
              f"and {args.reference_shift[2]:.1f} ps (hold FF)")
    header = f"{'slice pin':<28} {'dir':<4}"
    for name, _, _ in checks:
        header += f" | {name + ': flat':>14} " + " ".join(f"{view:>8}" for view in args.names)
    print(header)
    print("-" * len(header))
    for pin in chosen:
        row = f"{pin:<28} {'in' if flat[0][pin][0] == 'input' else 'out':<4}"
        for _, corner, field in checks:
            row += f" | {cell(flat[corner][pin][field]):>14} "
            row += " ".join(f"{cell(view[corner].get(pin, (None, None, None))[field]):>8}" for view in views)
        print(row)

    # every pin: how much better a view reads than flat
    print()
    print(f"{'check':<10} {'dir':<4} {'pins':>6} " + " ".join(f"{name + ' optimistic':>22} {'worst ps':>9}" for name in args.names))
    failures = []
    for name, corner, field in checks:
        for direction in ("input", "output"):
            pins = [pin for pin, values in flat[corner].items() if values[0] == direction and values[field] is not None]
            if not pins:
                fail(f"no {direction} pin has a {name} slack flat")
            row = f"{name:<10} {'in' if direction == 'input' else 'out':<4} {len(pins):>6} "
            for view_name, view in zip(args.names, views):
                excess = []
                for pin in pins:
                    value = view[corner].get(pin, (None, None, None))[field]
                    if value is None:
                        fail(f"{pin} has a {name} path flat and none on the views {view_name}")
                    excess.append((value - flat[corner][pin][field], pin))
                optimistic = [item for item in excess if item[0] > args.tolerance]
                worst = max(excess)
                row += f" {len(optimistic):>22} {worst[0]:>9.1f}"
                if view_name == args.names[-1] and optimistic:
                    failures.append(f"{name} {direction}: {len(optimistic)} pins, worst {worst[1]} by {worst[0]:.1f} ps")
            print(row)
    for (corner, field), count in sorted(left_out.items()):
        name = [check[0] for check in checks if check[1:] == (corner, field)][0]
        print(f"{name}: {count} port pins left out, their shift unknown")
    print()
    if failures:
        fail(f"the views {args.names[-1]} read better than flat: " + "; ".join(failures))
    print(f"compare_views: PASS, the views {args.names[-1]} read no slice pin more than {args.tolerance} ps better than flat")


if __name__ == "__main__":
    main()
