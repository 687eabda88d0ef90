#!/usr/bin/env python3
"""Vt mix, top floorplan and boundary clock skew, which sign-off does not measure."""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

TURNED = {"E", "W", "FE", "FW"}
LEFT_OUT = {"WELLTAP", "SPACER", "ENDCAP"}


def read_lef(paths):
    """Size and class of every macro, the class with its subclass (CORE WELLTAP)."""
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, classes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    design["name"] = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S).group(1)
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    design["die"] = points
    design["rows"] = [tuple(int(v) for v in row) for row in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]

    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = []
    for entry in (body.group(1) if body else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components.append({
            "name": name.replace("\\", ""), "master": master,
            "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        })
    design["components"] = components

    body = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    pins = []
    for entry in (body.group(1) if body else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        if re.search(r"\+ USE (POWER|GROUND)", rest):
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        pins.append({"name": name, "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None})
    design["pins"] = pins
    return design


def default_lefs(extra):
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    return sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) + extra


def polygon_area(points):
    twice = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        twice += x0 * y1 - x1 * y0
    return abs(twice) / 2


def edges(points):
    """Edges of a rectilinear outline, each named by the side it faces; an
    edge that faces a side from inside the bounding box is a notch's edge
    (notch_west is the notch's west edge, which faces east)."""
    if polygon_area(points) and sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) < 0:
        points = list(reversed(points))
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    found = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1:
            faces = "east" if y1 > y0 else "west"
            extreme = x0 == (max(xs) if faces == "east" else min(xs))
            name = faces if extreme else "notch_" + ("west" if faces == "east" else "east")
        else:
            faces = "south" if x1 > x0 else "north"
            extreme = y0 == (max(ys) if faces == "north" else min(ys))
            name = faces if extreme else "notch_" + ("south" if faces == "north" else "north")
        found.append((name, (x0, y0), (x1, y1)))
    return found


def distance(point, start, end):
    (x, y), (x0, y0), (x1, y1) = point, start, end
    nearest_x = min(max(x, min(x0, x1)), max(x0, x1))
    nearest_y = min(max(y, min(y0, y1)), max(y0, y1))
    return abs(x - nearest_x) + abs(y - nearest_y)


def cell_counts(design, classes):
    """Standard cells (taps, fill and decap left out), SLVT cells and the
    count of each other master's instances (memories and partitions)."""
    cells = slvt = 0
    others = defaultdict(int)
    for component in design["components"]:
        words = classes.get(component["master"], "BLOCK").split()
        if words[0] == "CORE":
            if not LEFT_OUT & set(words[1:]):
                cells += 1
                slvt += component["master"].endswith("_SL")
        else:
            others[component["master"]] += 1
    return cells, slvt, others


def vt_mix(args):
    sizes, classes = read_lef(default_lefs(args.lef))
    faults = []
    designs = {}
    for path in args.defs:
        design = read_def(path)
        designs[design["name"]] = design
    counts = {}
    for name, design in designs.items():
        cells, slvt, others = cell_counts(design, classes)
        counts[name] = (cells, slvt, others)
        share = 100.0 * slvt / cells if cells else 0.0
        print("%-12s %7d cells, %6d SLVT (%.1f%%)" % (name, cells, slvt, share))
        if not cells:
            faults.append("%s: no standard cells" % name)
        elif share > args.limit and len(designs) == 1:
            faults.append("%s: SLVT %.1f%% of cells, above %.1f%%" % (name, share, args.limit))
        for master in sorted(others):
            if fnmatch.fnmatchcase(master, args.partitions) and master not in designs:
                faults.append("%s: no DEF of partition %s" % (name, master))
            elif master not in classes and master not in designs:
                faults.append("%s: no LEF for %s" % (name, master))

    # the whole design: each level's cells once for every copy of it
    instantiated = {master for _, _, others in counts.values() for master in others if master in designs}
    tops = [name for name in designs if name not in instantiated]
    if len(designs) > 1 and len(tops) != 1:
        faults.append("no single top among %s" % ", ".join(sorted(designs)))
    elif len(designs) > 1:
        def total(name):
            cells, slvt, others = counts[name]
            for master, copies in others.items():
                if master in designs:
                    inner_cells, inner_slvt = total(master)
                    cells, slvt = cells + copies * inner_cells, slvt + copies * inner_slvt
            return cells, slvt
        cells, slvt = total(tops[0])
        share = 100.0 * slvt / cells
        print("%-12s %7d cells, %6d SLVT (%.1f%%), every copy of a partition counted" % ("design", cells, slvt, share))
        if share > args.limit:
            faults.append("design: SLVT %.1f%% of cells, above %.1f%%" % (share, args.limit))
    return faults


def top_floorplan(args):
    lefs = default_lefs(args.lef)
    sizes, classes = read_lef(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    faults = []

    # utilization: cells, taps, macros and blocks over the core, which is the
    # outline less the free rows along its horizontal edges
    rows = design["rows"]
    if not rows:
        return ["no placement rows"]
    row_height = min(row[1] for row in rows) - min(point[1] for point in design["die"])
    horizontal = sum(abs(x1 - x0) for _, (x0, y0), (x1, y1) in edges(design["die"]) if y0 == y1)
    core_area = (polygon_area(design["die"]) - row_height * horizontal) / units ** 2
    used = 0.0
    for component in design["components"]:
        if component["master"] not in sizes:
            faults.append("no LEF for %s (%s)" % (component["master"], component["name"]))
            continue
        if "SPACER" in classes.get(component["master"], ""):
            continue
        width, height = sizes[component["master"]]
        used += width * height
    utilization = 100.0 * used / core_area
    print("utilization %.1f%% (%.1f um2 of cells, taps, macros and blocks in a core of %.1f um2)" % (utilization, used, core_area))
    if utilization > 100:
        faults.append("utilization %.1f%%, over the core" % utilization)

    # macros and blocks turn by a flip at most
    boxes = {}
    for component in design["components"]:
        if not classes.get(component["master"], "").startswith("BLOCK"):
            continue
        if component["orient"] in TURNED or component["orient"] is None:
            faults.append("%s (%s) placed %s" % (component["name"], component["master"], component["orient"]))
        width, height = sizes.get(component["master"], (0, 0))
        if component["orient"] in TURNED:
            width, height = height, width
        if fnmatch.fnmatchcase(component["master"], args.partitions):
            x, y = component["x"] / units, component["y"] / units
            boxes[component["name"]] = (x, y, x + width, y + height)
        print("%-28s %-20s %s" % (component["name"], component["master"], component["orient"]))

    # channels: the gap between two partitions that face each other with
    # nothing between them
    names = sorted(boxes)
    channels = 0
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            for axis in (0, 1):
                other = 1 - axis
                overlap = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
                if overlap <= 0:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                gap = high[axis] - low[axis + 2]
                if gap < 0:
                    faults.append("%s and %s overlap" % (first, second))
                    continue
                between = [name for name, box in boxes.items() if name not in (first, second)
                           and box[axis] < high[axis] and box[axis + 2] > low[axis + 2]
                           and min(box[other + 2], a[other + 2], b[other + 2]) > max(box[other], a[other], b[other])]
                if between:
                    continue
                channels += 1
                print("channel %s to %s: %.3f um" % (first, second, gap))
                if gap > args.channel:
                    faults.append("channel %s to %s %.3f um wide, above %.1f um" % (first, second, gap, args.channel))
    if len(boxes) > 1 and not channels:
        faults.append("no channel found between %d partitions" % len(boxes))

    # pin edges
    plan = {}
    with open(args.plan) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            if "=" not in line:
                faults.append("%s:%d: cannot read '%s'" % (args.plan, number, line))
                continue
            edge, patterns = (part.strip() for part in line.split("=", 1))
            plan[edge] = [pattern.strip() for pattern in patterns.split(",") if pattern.strip()]
    widths = defaultdict(int)
    for pin in design["pins"]:
        match = re.match(r"^(.*)\[\d+\]$", pin["name"])
        if match:
            widths[match.group(1)] += 1
    outline = edges(design["die"])
    unknown_edges = set(plan) - {name for name, _, _ in outline}
    for edge in sorted(unknown_edges):
        faults.append("the plan names edge %s, which the outline lacks" % edge)
    placed = defaultdict(int)
    wrong = []
    for pin in design["pins"]:
        if pin["x"] is None:
            faults.append("pin %s is not placed" % pin["name"])
            continue
        wanted = [edge for edge, patterns in plan.items() if any(matches(pin["name"], p, widths) for p in patterns)]
        side = min(outline, key=lambda edge: distance((pin["x"], pin["y"]), edge[1], edge[2]))[0]
        placed[side] += 1
        if not wanted:
            wrong.append("pin %s has no edge in the plan" % pin["name"])
        elif len(wanted) > 1:
            wrong.append("pin %s fits the plan's %s" % (pin["name"], " and ".join(wanted)))
        elif wanted[0] != side:
            wrong.append("pin %s on the %s edge, planned on %s" % (pin["name"], side, wanted[0]))
    faults += wrong[:10]
    if len(wrong) > 10:
        faults.append("%d pins off their planned edge in all" % len(wrong))
    print("pins by edge: %s" % ", ".join("%s %d" % item for item in sorted(placed.items())))
    return faults


def matches(port, pattern, widths):
    """A glob, or name[k/n] for the k-th of n equal parts of a bus."""
    match = re.match(r"^(.*)\[(\d+)/(\d+)\]$", pattern)
    if not match:
        return fnmatch.fnmatchcase(port, pattern)
    name, part, parts = match.group(1), int(match.group(2)), int(match.group(3))
    bit = re.match(r"^(.*)\[(\d+)\]$", port)
    if not bit or bit.group(1) != name:
        return False
    share = widths[name] // parts
    return part * share <= int(bit.group(2)) < (part + 1) * share


def branch_skew(args, lines):
    """Clock arrival at each branch of the top's tree (a partition, the top's
    own registers or a clock gate), at each corner, from the tree's balance
    report; the skew of every pair of branches that exchange data."""
    faults = []
    latency = defaultdict(dict)
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) % 2 != 1:
            faults.append("cannot read '%s'" % line.strip())
            continue
        for corner, value in zip(words[1::2], words[2::2]):
            try:
                latency[corner][words[0]] = float(value)
            except ValueError:
                faults.append("cannot read '%s'" % line.strip())
    if not latency:
        faults.append("no branch in %s" % args.report)
    limit = args.period * args.share / 100.0
    for corner, branches in sorted(latency.items()):
        for name, value in sorted(branches.items()):
            print("%s, insertion delay at %s: %.1f ps" % (corner, name, value))
        for pair in args.pairs.split(","):
            first, second = pair.split(":")
            found = [(a, b) for a in sorted(branches) for b in sorted(branches)
                     if fnmatch.fnmatchcase(a, first) and fnmatch.fnmatchcase(b, second) and a != b]
            if not found:
                faults.append("%s: no branches %s and %s" % (corner, first, second))
            for a, b in found:
                skew = branches[b] - branches[a]
                print("%s, %s to %s: skew %+.1f ps" % (corner, a, b, skew))
                if abs(skew) > limit:
                    faults.append("%s, %s to %s: skew %+.1f ps, beyond %.1f ps" % (corner, a, b, skew, limit))
    return faults


def boundary_skew(args):
    """Clock arrivals at both ends of the worst path across each pair of
    partitions, from the flat timing report, or each branch's arrival from
    the balance report of the top's clock tree."""
    if not os.path.exists(args.report):
        return ["no timing report %s" % args.report]
    with open(args.report) as handle:
        lines = handle.read().splitlines()
    if lines and lines[0].startswith("branch latency"):
        return branch_skew(args, lines)
    faults = []
    session = None
    heading = None
    arrivals = []
    results = []
    ideal = set()

    ends = []

    def close_path():
        if heading and arrivals:
            if len(arrivals) != 2 or len(ends) != 2:
                faults.append("%s, %s: %d clock arrivals and %d ends in one path" % (session, heading, len(arrivals), len(ends)))
            else:
                results.append((session, heading, ends[0], ends[1], arrivals[0], arrivals[1]))

    for line in lines:
        if line.startswith("== "):
            close_path()
            session, heading, arrivals = line[3:].strip(), None, []
            continue
        if line.startswith("-- "):
            close_path()
            match = re.match(r"^-- (max|min) paths from (\S+) to (\S+)$", line)
            heading = "%s %s to %s" % match.groups() if match else None
            arrivals = []
            continue
        if heading and line.strip().startswith(("Startpoint:", "Endpoint:")):
            if line.strip().startswith("Startpoint:"):
                close_path()
                arrivals, ends = [], []
            ends.append(line.split(":", 1)[1].strip().split("/")[0])
        if heading and "clock network delay" in line:
            if "(ideal)" in line:
                ideal.add(session)
                continue
            numbers = line.split("clock network delay")[0].split()
            try:
                arrivals.append(float(numbers[-2]))
            except (IndexError, ValueError):
                faults.append("%s, %s: cannot read '%s'" % (session, heading, line.strip()))
    close_path()

    if ideal:
        faults.append("the flat timing report times ideal clocks (%s): no clock tree yet" % "; ".join(sorted(ideal)))
        return faults
    if not results:
        faults.append("no path between two partitions in %s" % args.report)
    limit = args.period * args.share / 100.0
    insertion = defaultdict(list)
    for session, heading, source, target, launch, capture in results:
        skew = capture - launch
        print("%s, %s: launch in %s %.1f ps, capture in %s %.1f ps, skew %+.1f ps"
              % (session, heading, source, launch, target, capture, skew))
        if abs(skew) > limit:
            faults.append("%s, %s: skew %+.1f ps, beyond %.1f ps" % (session, heading, skew, limit))
        insertion[(session, source)].append(launch)
        insertion[(session, target)].append(capture)
    for (session, partition), values in sorted(insertion.items()):
        print("%s, insertion delay at %s's boundary registers: %.1f to %.1f ps" % (session, partition, min(values), max(values)))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    vt = commands.add_parser("vt", help="SLVT share of each level's cells and of the whole design, which is held to the limit")
    vt.add_argument("defs", nargs="+", help="a DEF of each level, the top's too for the whole design")
    vt.add_argument("--lef", action="append", default=[], help="LEF views beyond the platform's")
    vt.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
    vt.add_argument("--partitions", default="sch_*", help="masters of the partitions")

    top = commands.add_parser("top", help="the top's utilization, channels, pin edges and macro orientation")
    top.add_argument("def_file")
    top.add_argument("plan", help="planned edge of each port")
    top.add_argument("--lef", action="append", default=[], help="LEF views beyond the platform's")
    top.add_argument("--partitions", default="sch_*", help="masters of the partitions")
    top.add_argument("--channel", type=float, default=12.0, help="widest channel between partitions, um")

    skew = commands.add_parser("skew", help="clock skew across the partitions' boundaries")
    skew.add_argument("report", help="flat timing report, or the balance report of the top's clock tree")
    skew.add_argument("--pairs", default="u_arb:u_tile*,top:u_tile*,top:u_arb,u_arb:*gate_capture*",
                      help="branches of the balance report that exchange data, as FIRST:SECOND globs")
    skew.add_argument("--period", type=float, default=1176.0, help="core clock period, ps")
    skew.add_argument("--share", type=float, default=5.0, help="largest skew, percent of the period")

    args = parser.parse_args()
    faults = {"vt": vt_mix, "top": top_floorplan, "skew": boundary_skew}[args.command](args)
    for fault in faults:
        print("FAIL", fault)
    print("%s: %d faults" % (args.command, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
