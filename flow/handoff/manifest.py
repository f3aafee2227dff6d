#!/usr/bin/env python3
"""Manifest of one level's hand-off set: every file with its size, sha256 and origin."""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys


def fail(message):
    print(f"manifest: FAIL, {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def final_run(build):
    """The last line of the level's run record that names stage final."""
    record = os.path.join(build, "runs.txt")
    if not os.path.exists(record):
        fail(f"{record} is missing")
    lines = [line.split() for line in open(record) if line.startswith("final ")]
    if not lines:
        fail(f"{record} has no final stage")
    return f"{lines[-1][1]} {lines[-1][2]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--out", required=True, help="the hand-off folder")
    parser.add_argument("entries", nargs="+", help="FILE=ORIGIN, one a file of the set")
    args = parser.parse_args()

    database = os.path.join(args.build, "final.odb")
    if not os.path.exists(database):
        fail(f"{database} is missing")
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True).stdout.strip()

    rows = []
    for entry in args.entries:
        name, _, origin = entry.partition("=")
        path = os.path.join(args.out, name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        rows.append((name, os.path.getsize(path), sha256(path), origin))

    lines = [
        f"# Hand-off set of {args.level}, written {utc(datetime.datetime.now().timestamp())}",
        f"# from {database} of {utc(os.path.getmtime(database))} (stage final of {final_run(args.build)} in runs.txt)",
        f"# by the flow at commit {commit}{' with local changes' if dirty else ''}",
        "# file  bytes  sha256  made by",
    ]
    width = max(len(row[0]) for row in rows)
    for name, size, digest, origin in rows:
        lines.append(f"{name:<{width}}  {size:>10}  {digest}  {origin}")
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
