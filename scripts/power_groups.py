#!/usr/bin/env python3
"""Sign-off power of a level by group, from the sign-off command's run folder."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

MEMORY_PREFIX = ("fakeram", "fakeregfile")


WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)")
COUNTED_NOTE = re.compile(r"each (\S+) counts with the ([\d.]+) mW of its own run")


def figures(report):
    found = {}
    for check in report["checks"].values():
        for name, value in check.get("figures", {}).items():
            found[name] = value["value"] if isinstance(value, dict) else value
    return found


def power_notes(run):
    if not (run / "report.json").exists():
        raise SystemExit("FAIL %s: no sign-off report" % run)
    report = json.loads((run / "report.json").read_text())
    return report["checks"].get("power", {}).get("notes", [])


def window(run):
    """Start, end and length of the run in ns where the power run counted its
    activity over a window, else None."""
    for note in power_notes(run):
        match = WINDOW_NOTE.search(note)
        if match:
            return tuple(float(value) for value in match.groups())
    return None


def counted(run):
    """Power in mW that a top's run counted for each copy of a hardened level."""
    found = {}
    for note in power_notes(run):
        match = COUNTED_NOTE.search(note)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def common_window(runs):
    windows = {level: window(path) for level, path in runs}
    missing = [level for level, found in windows.items() if found is None]
    if missing:
        raise SystemExit("FAIL %s: no power window in the sign-off run" % ", ".join(missing))
    if len(set(windows.values())) > 1:
        raise SystemExit("FAIL windows differ: " + ", ".join(
            "%s %.1f to %.1f ns" % (level, found[0], found[1]) for level, found in windows.items()))
    start, end, length = next(iter(windows.values()))
    print("window %.1f to %.1f ns of the run's %.1f ns (%.1f%%)" % (start, end, length, 100.0 * (end - start) / length))


def groups(run):
    if not (run / "report.json").exists():
        raise SystemExit("FAIL %s: no sign-off report" % run)
    report = json.loads((run / "report.json").read_text())
    total = figures(report).get("power_mw")
    clock = figures(report).get("clock_power_mw")
    table = run / "power" / "instances.tsv"
    if total is None or clock is None or not table.exists():
        raise SystemExit("FAIL %s: no power figures or instance table" % run)

    memory_internal = 0.0
    memory_leakage = 0.0
    memories = 0
    cells = 0.0
    with table.open() as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            values = [float(row[key] or 0) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
            if row["cell"].startswith(MEMORY_PREFIX):
                memory_internal += values[0]
                memory_leakage += values[2]
                memories += 1
            elif not row["cell"].startswith("sch_"):
                cells += values[3]

    # the stated power of each memory, and at the top each hardened level's
    # own run, come on top of the instance table: what the table leaves out
    # of the total
    stated = total - memory_internal - memory_leakage - cells
    return {
        "memories": memories,
        "memory clock pins": memory_internal,
        "memory leakage": memory_leakage,
        "clock tree": clock,
        "registers and logic": cells - clock,
        "stated memory power": stated,
        "total": total,
    }


def clocked_edges(run):
    """Clock edges per cell time of 16 cycles at each memory clock pin, from
    the activity of the power run: the pin's transitions against the clock
    port's."""
    activity = run / "activity" / "activity.tcl"
    if not activity.exists():
        raise SystemExit("FAIL %s: no activity of the power run" % run)
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    clock = None
    pins = {}
    for line in activity.read_text().splitlines():
        match = pattern.match(line)
        if not match:
            continue
        name, rate = match.group(1).replace("\\", ""), float(match.group(2))
        if name == "clk":
            clock = rate
        elif re.search(r"u_ram\.(clk|rclk|wclk)$", name):
            pins[name] = rate
    if not clock or not pins:
        raise SystemExit("FAIL %s: no clock or memory clock pin in the activity" % run)
    return {name: 16.0 * rate / clock for name, rate in pins.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LEVEL=sign-off run folder (build/signoff/LEVEL)")
    parser.add_argument("--top", help="the level whose run counts the others' power as its own")
    parser.add_argument("--copies", action="append", default=[], help="LEVEL=N, copies of a level in the top")
    parser.add_argument("--edges", action="store_true", help="clock edges per cell time at each memory's clock pin instead")
    parser.add_argument("--window", action="store_true", help="every run's power over one and the same window")
    args = parser.parse_args()
    runs = [(level, Path(path)) for level, _, path in (item.partition("=") for item in args.runs)]
    if args.window:
        common_window(runs)
    if args.edges:
        for level, path in runs:
            edges = clocked_edges(path)
            for name, count in sorted(edges.items()):
                print("%-12s %-60s %5.2f" % (level, name, count))
            print("%-12s %-60s %5.2f of 16 (%.1f%%)" % (level, "mean over %d pins" % len(edges),
                  sum(edges.values()) / len(edges), 100.0 * sum(edges.values()) / len(edges) / 16))
        return 0
    rows = [(level, groups(path)) for level, path in runs]
    names = [name for name in rows[0][1] if name != "memories"]

    # the whole design: every copy of a level, and the top's own share
    if args.top:
        copies = {level: int(count) for level, _, count in (item.partition("=") for item in args.copies)}
        levels = dict(rows)
        if args.top not in levels:
            raise SystemExit("FAIL: no run of the top %s" % args.top)
        design = {name: 0.0 for name in names}
        for level, values in rows:
            if level == args.top:
                continue
            for name in names:
                design[name] += copies.get(level, 1) * values[name]

        # The top's run counts each level at that level's run in its own
        # folder, which can be a whole run where this table takes a window.
        top_counted = counted(dict(runs)[args.top])
        held = 0.0
        for level, values in rows:
            if level == args.top:
                continue
            each = top_counted.get(level, values["total"])
            held += copies.get(level, 1) * each
            if abs(each - values["total"]) >= 0.005:
                print("%s counts %s at %.2f mW, this table at %.2f mW" % (args.top, level, each, values["total"]))
        own = dict(levels[args.top])
        own["stated memory power"] -= held
        own["total"] -= held
        for name in names:
            design[name] += own[name] if name != "total" else 0.0
        design["total"] += own["total"]
        rows = [(level, own if level == args.top else values) for level, values in rows]
        rows.append(("design", design))
    print("%-32s" % "mW" + "".join("%14s" % level for level, _ in rows))
    for name in names:
        print("%-32s" % name + "".join("%14.2f" % values[name] for _, values in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
