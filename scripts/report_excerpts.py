"""Short report excerpts of one level's build and sign-off run, for reports/LEVEL/.

Run as: python3 scripts/report_excerpts.py LEVEL   (LEVEL is wce_slice or wce_top)

Reads build/LEVEL (runs.txt, logs, reports), build/signoff/LEVEL/report.json and the project checks'
logs in build/checks/check_logs, and writes reports/LEVEL/*.txt. Each file names its source on its
first line. A missing source or section stops the script with an error.
"""

import datetime
import json
import os
import re
import sys

LEVEL_SHORT = {"wce_slice": "slice", "wce_top": "top"}


def read(path):
    if not os.path.exists(path):
        sys.exit(f"report_excerpts: {path} is missing")
    with open(path) as handle:
        return handle.read()


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def first_path(text, source):
    """The first full path of an OpenSTA report, up to its slack line."""
    match = re.search(r"^Startpoint:.*?^\s+-?[\d.]+\s+slack \((?:MET|VIOLATED)\)\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"report_excerpts: no path in {source}")
    return match.group(0)


def violated_paths(text, source, count):
    """The violated paths of an OpenSTA report, worst first by slack, at most COUNT."""
    blocks = re.findall(r"^Startpoint:.*?^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)\s*$", text, re.S | re.M)
    paths = re.findall(r"^Startpoint:.*?^\s+-?[\d.]+\s+slack \((?:MET|VIOLATED)\)\s*$", text, re.S | re.M)
    if not paths:
        sys.exit(f"report_excerpts: no path in {source}")
    ranked = sorted(zip((float(slack) for slack in blocks), paths), key=lambda pair: pair[0])
    return [path for slack, path in ranked[:count]]


def write(level, name, header, body):
    folder = os.path.join("reports", level)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(header.rstrip() + "\n\n" + body.rstrip() + "\n")


def timing_excerpts(level, build):
    for name, report, title in (("setup_ss.txt", "final_setup.rpt", "worst setup path, flow mode, SS"),
                                ("hold_ff.txt", "final_hold.rpt", "worst hold path over SS and FF, flow mode")):
        path = os.path.join(build, "reports", report)
        text = read(path)
        header = (f"Made by: make {LEVEL_SHORT[level]}-final, stage final, extracted SPEF ({stamp(path)}); "
                  f"{title}; excerpt of {path}")
        write(level, name, header, violated_paths(text, path, 1)[0])


def signoff_timing(level, signoff):
    for corner, check, name in (("SS", "setup.rpt", "signoff_setup_ss.txt"), ("FF", "hold.rpt", "signoff_hold_ff.txt")):
        path = os.path.join(signoff, "timing", "func", corner, check)
        text = read(path)
        header = (f"Made by: signoff run signoff/{level}.toml ({stamp(path)}); worst {check[:-4]} path, func mode, "
                  f"{corner}, extracted parasitics; excerpt of {path}")
        write(level, name, header, violated_paths(text, path, 1)[0])


def congestion(level, build):
    path = os.path.join(build, "logs", "grt.log")
    text = read(path)
    match = re.search(r"\[INFO GRT-0096\] Final congestion report:.*?^Total.*?$", text, re.S | re.M)
    if not match:
        sys.exit(f"report_excerpts: no congestion table in {path}")
    own = "\n".join(line for line in text.splitlines() if line.startswith("grt"))
    header = f"Made by: make {LEVEL_SHORT[level]}-grt ({stamp(path)}); excerpt of {path}"
    write(level, "congestion.txt", header, match.group(0) + "\n\n" + own)


def utilization(level, build):
    path = os.path.join(build, "runs.txt")
    lines = read(path).splitlines()
    floorplans = [index for index, line in enumerate(lines) if line.startswith("floorplan")]
    if not floorplans:
        sys.exit(f"report_excerpts: no floorplan line in {path}")
    start = floorplans[-1]
    if start > 0 and lines[start - 1].startswith("synth"):
        start -= 1
    last_run = lines[start:]
    header = (f"Made by: make {LEVEL_SHORT[level]} and its stages, the last line of each stage ({stamp(path)}); "
              f"excerpt of {path}\ndrt and fill are timed without parasitics; their WNS is not a figure.")
    write(level, "utilization.txt", header, "\n".join(last_run))


def power(level, signoff):
    path = os.path.join(signoff, "report.json")
    report = json.loads(read(path))
    figures = report["figures"]
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "macro_power_mw", "ir_drop_pct", "ir_drop_mv", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
            "clock_slew_ps", "utilisation_pct", "placed_cells", "wire_length_um"]
    rows = []
    for key in keys:
        if key not in figures:
            sys.exit(f"report_excerpts: figure {key} missing from {path}")
        rows.append(f"{key:24s} {figures[key]:.4g}")
    for check in ("ir", "power"):
        for item in report["checks"][check].get("items", []):
            rows.append(f"{check}/{item['name']}: {item['status']}, {item['text']}")
    header = (f"Made by: signoff run signoff/{level}.toml ({stamp(path)}); figures of {path}\n"
              "Power at TT on the bench workload at 1.176 ns (sign-off's power check), static IR drop at that power.")
    write(level, "power.txt", header, "\n".join(rows))


def check_log(level, name, log):
    path = os.path.join("build", "checks", "check_logs", log)
    text = read(path)
    kept = "\n".join(line for line in text.splitlines() if not line.startswith(("[INFO", "[WARNING")))
    header = f"Made by: the project check logged in {path} ({stamp(path)})"
    write(level, name, header, kept)


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in LEVEL_SHORT:
        sys.exit("usage: report_excerpts.py wce_slice|wce_top")
    level = sys.argv[1]
    build = os.path.join("build", level)
    signoff = os.path.join("build", "signoff", level)
    timing_excerpts(level, build)
    signoff_timing(level, signoff)
    congestion(level, build)
    utilization(level, build)
    power(level, signoff)
    short = LEVEL_SHORT[level]
    check_log(level, "clock_layers.txt", f"clock_layers_{short}.log")
    check_log(level, "scan_flush.txt", f"scan_{short}.log")
    check_log(level, "clock_slew.txt", f"clock_slew_{short}.log")
    print(f"report_excerpts: reports/{level} written")


if __name__ == "__main__":
    main()
