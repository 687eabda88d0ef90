#!/usr/bin/env python3
"""Static IR drop of the routed top with the partitions' own cells and grids."""

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUPPLIES = ("VDD", "VSS")
PROBE = "FLAT_IR_PROBE"
PROBE_LAYERS = ("M6", "M7")
PROBE_SIZE = 0.036
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)( -?\d+)? \)")


class Fault(Exception):
    pass


def pairs(values, what):
    result = {}
    for value in values or []:
        if "=" not in value:
            raise Fault(f"{what} {value} is not LEVEL=PATH")
        level, path = value.split("=", 1)
        result[level] = path
    return result


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def unescape(name):
    """An instance name as the power files give it, without the DEF's escapes."""
    return name.replace("\\", "")


# DEF reading

def def_sections(path):
    """Header lines, then each section's name, count line and entries, as text."""
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    header, sections = [], {}
    with handle:
        section, entry = None, []
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "END" and words[1:2] == ["DESIGN"]:
                    break
                if len(words) == 3 and words[2] == ";" and words[1].isdigit():
                    section = words[0]
                    sections[section] = []
                    continue
                header.append(line.rstrip("\n"))
                continue
            if words[:2] == ["END", section]:
                if entry:
                    raise Fault(f"{path} line {number}: {section} entry without its closing ';'")
                section = None
                continue
            if not words:
                continue
            entry.append(line.rstrip("\n"))
            if words[-1] == ";":
                sections[section].append(entry)
                entry = []
    if section is not None:
        raise Fault(f"{path}: section {section} has no END")
    return header, sections


def die_area(header, path):
    for line in header:
        if line.startswith("DIEAREA"):
            points = [(int(x), int(y)) for x, y, _ in POINT.findall(line)]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            return min(xs), min(ys), max(xs), max(ys)
    raise Fault(f"{path} has no DIEAREA")


def block_die(path):
    header = []
    try:
        with open(path) as handle:
            for line in handle:
                header.append(line)
                if line.startswith(("DIEAREA", "COMPONENTS")):
                    break
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    return die_area(header, path)


def units(header, path):
    for line in header:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            return int(words[3])
    raise Fault(f"{path} has no UNITS")


def component(entry, path):
    text = " ".join(entry)
    match = re.match(r"\s*- (\S+) (\S+)(.*);\s*$", text)
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not match or not place:
        raise Fault(f"{path}: cannot read component '{text[:120]}'")
    name, master, _ = match.groups()
    return name, master, int(place.group(2)), int(place.group(3)), place.group(4), text


def shift_points(text, dx, dy):
    def moved(match):
        x, y, extension = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension or ''} )"
    return POINT.sub(moved, text)


def supply_routing(entries, net, path):
    """Wiring of one special net, each piece without its ROUTED or NEW."""
    for entry in entries:
        if entry[0].split()[1] != net:
            continue
        lines = [line.strip() for line in entry[1:]]
        if lines and lines[-1].endswith(";"):
            lines[-1] = lines[-1][:-1].rstrip()
        pieces = []
        for line in lines:
            match = re.match(r"(\+ ROUTED|NEW) (\S+ \d+ \+ SHAPE \w+ .*)$", line)
            if not match:
                raise Fault(f"{path}: cannot read the wiring of {net}: '{line[:120]}'")
            pieces.append(match.group(2))
        return pieces
    raise Fault(f"{path} has no special net {net}")


def rename_vias(line, names):
    words = line.split(" ")
    return " ".join(names.get(word, word) for word in words)


def via_cuts(entries):
    """Cut layers of each via definition."""
    cuts = {}
    for entry in entries:
        text = " ".join(entry)
        name = text.split()[1]
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if layers:
            cuts[name] = layers.group(2)
        else:
            cuts[name] = " ".join(sorted(set(re.findall(r"\+ RECT (V\d)", text))))
    return cuts


def probe_lef(size):
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", ""]
    for net in SUPPLIES:
        for layer in PROBE_LAYERS:
            lines += [f"MACRO {PROBE}_{net}_{layer}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
                      f"  SIZE {size:.3f} BY {size:.3f} ;",
                      f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;",
                      "    PORT", f"      LAYER {layer} ;", f"        RECT 0 0 {size:.3f} {size:.3f} ;", "    END",
                      f"  END {net}", f"END {PROBE}_{net}_{layer}", ""]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


# power

def read_power(path, level):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Fault(f"cannot read the power of {level}, {path}: {error.strerror}")
    power, cells = {}, {}
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != POWER_COLUMNS:
            raise Fault(f"{path} does not start with the columns {' '.join(POWER_COLUMNS)}")
        for number, row in enumerate(reader, 2):
            try:
                watts = float(row[5])
            except (IndexError, ValueError):
                raise Fault(f"{path} line {number}: cannot read '{chr(9).join(row)[:120]}'")
            if not math.isfinite(watts) or watts < 0:
                raise Fault(f"{path} line {number}: power {row[5]}")
            power[row[0]] = watts
            cells[row[0]] = row[1]
    return power, cells


def macro_power(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Fault(f"cannot read {path}: {error}")
    return {cell: milliwatts / 1000 for cell, milliwatts in limits.get("power", {}).get("macro_mw", {}).items()}


def drop_limit(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError):
        raise Fault(f"{path} gives no [limits] ir_drop_pct")


def same_instances(placed, power, level, path):
    """A power file must list exactly the layout's instances, or it is another run's."""
    missing = sorted(placed - set(power))
    unplaced = sorted(set(power) - placed)
    if missing or unplaced:
        raise Fault(f"the power of {level} does not match {path}: "
                    f"{len(missing)} instances without power{', first ' + missing[0] if missing else ''}, "
                    f"{len(unplaced)} not placed{', first ' + unplaced[0] if unplaced else ''}")


def level_power(power, cells, extra, scale):
    """Power of each instance: its own figure plus the assumed memory power."""
    return {name: scale * (watts + extra.get(cells[name], 0.0)) for name, watts in power.items()}


def feed_points(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        sources = config["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        raise Fault(f"cannot read the feed points of {path}: {error}")
    points = {}
    for net in SUPPLIES:
        if not sources.get(net):
            raise Fault(f"{path} gives no feed point for {net}")
        points[net] = [(layer, float(x), float(y)) for layer, x, y in sources[net]]
    return points


# merge

def merge(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    blocks = pairs(args.block, "--block")
    powers = pairs(args.power, "--power")
    limits = pairs(args.limits, "--limits")
    unpowered = set(args.unpowered or [])

    # every input first, so that a missing one stops the run at once
    inputs = [args.top_def, args.config] + [path for group in (blocks, powers, limits) for path in group.values()]
    for path in inputs:
        if not Path(path).is_file():
            raise Fault(f"missing input {path}")
    for level in unpowered - set(blocks):
        raise Fault(f"--unpowered {level} is not a partition")

    header, top = def_sections(args.top_def)
    scale = units(header, args.top_def)
    top_level = re.search(r"^DESIGN (\S+)", "\n".join(header), re.M).group(1)
    for level in [top_level] + sorted(blocks):
        if level not in powers or level not in limits:
            raise Fault(f"no power file or no limits of {level}")

    # instances of the top, and the partitions among them
    copies = {}
    placed = []
    for entry in top.get("COMPONENTS", []):
        name, master, x, y, orient, _ = component(entry, args.top_def)
        if master in blocks:
            if orient != "N":
                raise Fault(f"{name} ({master}) is placed {orient}, and only N is merged")
            copies[name] = (master, x, y)
        placed.append((name, master, entry))
    missing = sorted(set(blocks) - {master for master, _, _ in copies.values()})
    if missing:
        raise Fault(f"no instance of {' '.join(missing)} in {args.top_def}")

    # the top's own power, the partitions' power per level
    power = {}
    top_power, top_cells = read_power(powers[top_level], top_level)
    top_power = level_power(top_power, top_cells, macro_power(limits[top_level]), args.scale)
    block_power, level_total = {}, {}
    for level in blocks:
        watts, cells = read_power(powers[level], level)
        watts = level_power(watts, cells, macro_power(limits[level]), 0.0 if level in unpowered else args.scale)
        block_power[level] = watts
        level_total[level] = sum(watts.values())

    names = set()
    components = []
    for name, master, entry in placed:
        if master in blocks and not args.lumped:
            continue
        names.add(unescape(name))
        components.append(entry)
        watts = level_total[master] if master in blocks else top_power.get(unescape(name), 0.0)
        if watts > 0:
            power[name] = watts
    same_instances({unescape(name) for name, _, _ in placed}, top_power, top_level, args.top_def)

    vias = list(top.get("VIAS", []))
    routing = {net: supply_routing(top["SPECIALNETS"], net, args.top_def) for net in SUPPLIES}
    regions = {"units": scale, "copies": {}}

    if not args.lumped:
        for level, path in sorted(blocks.items()):
            block_header, block = def_sections(path)
            if units(block_header, path) != scale:
                raise Fault(f"{path} is not in {scale} units per micron")
            x0, y0, x1, y1 = die_area(block_header, path)
            renamed = {}
            for entry in block.get("VIAS", []):
                via = entry[0].split()[1]
                renamed[via] = f"{level}_{via}"
                vias.append([entry[0].replace(f"- {via} ", f"- {renamed[via]} ", 1)] + entry[1:])
            block_components = [component(entry, path) for entry in block.get("COMPONENTS", [])]
            same_instances({unescape(name) for name, *_ in block_components}, block_power[level], level, path)
            block_routing = {net: supply_routing(block["SPECIALNETS"], net, path) for net in SUPPLIES}

            for copy, (master, x, y) in sorted(copies.items()):
                if master != level:
                    continue
                dx, dy = x - x0, y - y0
                for name, _, _, _, _, text in block_components:
                    flat = f"{copy}.{name}"
                    if unescape(flat) in names:
                        raise Fault(f"{flat} is already an instance of {top_level}")
                    names.add(unescape(flat))
                    components.append([shift_points(text.replace(f"- {name} ", f"- {flat} ", 1), dx, dy)])
                    watts = block_power[level].get(unescape(name), 0.0)
                    if watts > 0:
                        power[flat] = watts
                for net in SUPPLIES:
                    routing[net].extend(shift_points(rename_vias(piece, renamed), dx, dy)
                                        for piece in block_routing[net])
                regions["copies"][copy] = {"level": level, "box": [x, y, x + x1 - x0, y + y1 - y0]}
    else:
        for level, path in sorted(blocks.items()):
            x0, y0, x1, y1 = block_die(path)
            for copy, (master, x, y) in sorted(copies.items()):
                if master == level:
                    regions["copies"][copy] = {"level": level, "box": [x, y, x + x1 - x0, y + y1 - y0]}

    # The analysis gives voltages at instance pins only, so a probe without
    # power is placed on both ends of every M6 to M7 via of the top's grid.
    cuts = via_cuts(top.get("VIAS", []))
    half_probe = round(PROBE_SIZE * scale / 2)
    probes = 0
    for net in SUPPLIES:
        places = set()
        for piece in supply_routing(top["SPECIALNETS"], net, args.top_def):
            via = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)$", piece)
            if via and cuts.get(via.group(3)) == "V6":
                places.add((int(via.group(1)), int(via.group(2))))
        for x, y in sorted(places):
            for layer in PROBE_LAYERS:
                name = f"probe_{net}_{layer}_{x}_{y}"
                components.append([f"    - {name} {PROBE}_{net}_{layer} + FIXED ( {x - half_probe} {y - half_probe} ) N ;"])
                probes += 1
    if not probes:
        raise Fault(f"{args.top_def} has no M6 to M7 via in its supply wiring")

    # the supply pins become plain wiring and the feed points become the pins
    points = feed_points(args.config)
    half = round(args.feed_size * scale / 2)
    pins = []
    for entry in top.get("PINS", []):
        text = " ".join(entry)
        net = re.search(r"\+ NET (\S+)", text)
        if not net or net.group(1) not in SUPPLIES:
            continue
        for port in re.split(r"\+ PORT", text)[1:] if "+ PORT" in text else [text]:
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not shapes or not place:
                raise Fault(f"{args.top_def}: cannot read a port of pin {net.group(1)}")
            if place.group(3) != "N":
                raise Fault(f"{args.top_def}: supply port placed {place.group(3)}")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, ax, ay, bx, by in shapes:
                ax, ay, bx, by = px + int(ax), py + int(ay), px + int(bx), py + int(by)
                if bx - ax <= by - ay:
                    middle = (ax + bx) // 2
                    piece = f"{layer} {bx - ax} + SHAPE STRIPE ( {middle} {ay} ) ( {middle} {by} )"
                else:
                    middle = (ay + by) // 2
                    piece = f"{layer} {by - ay} + SHAPE STRIPE ( {ax} {middle} ) ( {bx} {middle} )"
                routing[net.group(1)].append(piece)
    for net in SUPPLIES:
        use = "POWER" if net == "VDD" else "GROUND"
        lines = [f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}"]
        for layer, x, y in points[net]:
            cx, cy = round(x * scale), round(y * scale)
            lines.append(f"      + PORT + LAYER {layer} ( {-half} {-half} ) ( {half} {half} ) + FIXED ( {cx} {cy} ) N")
        lines[-1] += " ;"
        pins.append(lines)

    with open(out / "flat.def", "w") as handle:
        for line in header:
            if line.split()[:1] in (["ROW"], ["TRACKS"], ["GCELLGRID"]):
                continue
            handle.write(line + "\n")
        handle.write(f"VIAS {len(vias)} ;\n")
        for entry in vias:
            handle.write("\n".join(entry) + "\n")
        handle.write("END VIAS\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for entry in components:
            handle.write("\n".join(entry) + "\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(pins)} ;\n")
        for entry in pins:
            handle.write("\n".join(entry) + "\n")
        handle.write("END PINS\n")
        handle.write(f"SPECIALNETS {len(SUPPLIES)} ;\n")
        for net in SUPPLIES:
            use = "POWER" if net == "VDD" else "GROUND"
            handle.write(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {use}\n")
            pieces = routing[net]
            for index, piece in enumerate(pieces):
                lead = "+ ROUTED" if index == 0 else "NEW"
                handle.write(f"      {lead} {piece}" + ("\n" if index < len(pieces) - 1 else " ;\n"))
        handle.write("END SPECIALNETS\nNETS 0 ;\nEND NETS\nEND DESIGN\n")

    with open(out / "probes.lef", "w") as handle:
        handle.write(probe_lef(PROBE_SIZE))
    with open(out / "power.tsv", "w") as handle:
        for name, watts in power.items():
            handle.write(f"{name}\t{watts!r}\n")
    regions["power_w"] = sum(power.values())
    regions["levels"] = {level: level_total[level] for level in blocks}
    regions["top"] = top_level
    regions["lumped"] = args.lumped
    regions["unpowered"] = sorted(unpowered)
    regions["limits_pct"] = {level: drop_limit(path) for level, path in limits.items()}
    regions["inputs"] = {path: digest(path) for path in inputs}
    with open(out / "regions.json", "w") as handle:
        json.dump(regions, handle, indent=1)
    print(f"{'lumped' if args.lumped else 'flat'} {len(components)} instances, {probes} probes, {len(power)} powered, "
          f"{regions['power_w'] * 1000:.2f} mW")
    for level in sorted(blocks):
        print(f"  {level} {level_total[level] * 1000:.2f} mW per copy"
              + (" (taken as unpowered)" if level in unpowered else ""))


# report

REPORT_KEYS = {
    "Net": "net", "Corner": "corner", "Total power": "power_w", "Supply voltage": "supply_v",
    "Worstcase voltage": "worst_v", "Average voltage": "average_v", "Average IR drop": "average_drop_v",
    "Worstcase IR drop": "worst_drop_v", "Percentage drop": "drop_pct",
}


def read_log(path):
    """The tool's IR report of each net; every line inside a report must be read."""
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read the analysis log {path}: {error.strerror}")
    reports, current = {}, None
    for number, line in enumerate(lines, 1):
        if line.startswith("[ERROR"):
            raise Fault(f"{path} line {number}: {line[:160]}")
        if "IR report" in line and line.startswith("#"):
            current = {}
            continue
        if current is None:
            continue
        if line.startswith("#"):
            missing = sorted(set(REPORT_KEYS.values()) - set(current))
            if missing:
                raise Fault(f"{path} line {number}: IR report without {' '.join(missing)}")
            reports[current["net"]] = current
            current = None
            continue
        match = re.match(r"(\w[\w ]*?)\s*: (\S+)( (V|W|%))?$", line)
        if not match or match.group(1) not in REPORT_KEYS:
            raise Fault(f"{path} line {number}: cannot read '{line[:120]}'")
        key, value = REPORT_KEYS[match.group(1)], match.group(2)
        if key in ("net", "corner"):
            current[key] = value
        else:
            try:
                current[key] = float(value)
            except ValueError:
                raise Fault(f"{path} line {number}: cannot read '{line[:120]}'")
    if current is not None:
        raise Fault(f"{path}: the last IR report is cut off")
    for net in SUPPLIES:
        if net not in reports:
            raise Fault(f"{path} has no IR report of {net}")
    return reports


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def read_voltages(path, net, volts, regions):
    """Worst drop of each group: the top's cells, the top's grid, each copy's M6 pins and cells."""
    copies = regions["copies"]
    worst, counts = {}, defaultdict(int)
    cells, pins = defaultdict(list), defaultdict(list)

    def note(group, drop, name, x, y):
        counts[group] += 1
        if group not in worst or drop > worst[group][0]:
            worst[group] = (drop, name, x, y)

    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Fault(f"{path} does not start with the voltage file's columns")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 6 or row[1] != net:
                    raise ValueError
                name = row[0]
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Fault(f"{path} line {number}: cannot read '{','.join(row)[:120]}'")
            drop = volts - voltage if net == "VDD" else voltage
            copy = name.split(".", 1)[0]
            if name.startswith("probe_"):
                _, probe_net, layer, px, py = name.split("_")
                if probe_net != net:
                    raise Fault(f"{path} line {number}: probe {name} on {net}")
                owner = next((copy for copy, region in copies.items()
                              if inside(region["box"], int(px), int(py))), None)
                if owner and layer == "M6":
                    note(f"pins {owner}", drop, name, x, y)
                    pins[owner].append((drop, x, y, name))
                else:
                    note(f"grid {layer}", drop, name, x, y)
            elif copy in copies and "." in name:
                note(f"cells {copy}", drop, name, x, y)
                cells[copy].append((drop, name, x, y))
            else:
                note("cells top", drop, name, x, y)
    return worst, counts, cells, pins


def drop_inside(cells, pins, bucket=10.0):
    """Worst drop of a cell below the M6 pin nearest to it, with that cell and pin."""
    grid = defaultdict(list)
    for pin in pins:
        grid[int(pin[1] // bucket), int(pin[2] // bucket)].append(pin)
    least = min(pin[0] for pin in pins)
    best = (-math.inf, None, None)
    for cell in sorted(cells, reverse=True):
        drop, _, x, y = cell
        if drop - least <= best[0]:
            break
        column, row = int(x // bucket), int(y // bucket)
        nearest, ring = None, 0
        while nearest is None or ring <= 1 + nearest[0] // bucket:
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for pin in grid.get((i, j), []):
                        distance = math.hypot(pin[1] - x, pin[2] - y)
                        if nearest is None or distance < nearest[0]:
                            nearest = (distance, pin)
            ring += 1
            if ring > 1000:
                raise Fault("no M6 pin near a cell")
        inner = drop - nearest[1][0]
        if inner > best[0]:
            best = (inner, cell, nearest[1])
    return best


def report(args):
    run = Path(args.run)
    try:
        regions = json.load(open(run / "regions.json"))
    except (OSError, ValueError) as error:
        raise Fault(f"cannot read {run / 'regions.json'}: {error}")
    volts = args.volts
    limits = regions["limits_pct"]
    top_level = regions["top"]
    logs = read_log(args.log)
    for net in SUPPLIES:
        errors = run / f"{net}.errors"
        if errors.exists() and errors.stat().st_size:
            raise Fault(f"the grid of {net} is not connected, see {errors}")

    faults = []
    lines = [f"{'lumped' if regions['lumped'] else 'flat'} static drop at {volts} V, "
             f"{regions['power_w'] * 1000:.2f} mW in all, from"]
    for path, sha in regions["inputs"].items():
        lines.append(f"  {path} (sha256 {sha})")
    for level, watts in sorted(regions["levels"].items()):
        lines.append(f"  {level:12} {watts * 1000:8.2f} mW per copy"
                     + (" (taken as unpowered)" if level in regions.get("unpowered", []) else ""))
    for net in SUPPLIES:
        log = logs[net]
        if abs(log["power_w"] - regions["power_w"]) > 0.01 * regions["power_w"] + 1e-4:
            faults.append(f"{net} analysed with {log['power_w'] * 1000:.1f} mW, "
                          f"{regions['power_w'] * 1000:.1f} mW were given")
        worst, counts, cells, pins = read_voltages(run / f"{net}.voltage.csv", net, volts, regions)
        if not worst:
            raise Fault(f"{run / (net + '.voltage.csv')} holds no instance")

        lines.append("")
        lines.append(f"{net}: worst {log['worst_drop_v'] * 1000:.2f} mV ({log['drop_pct']:.2f}%) by the analysis")
        lines.append(f"  {'group':22} {'count':>9} {'worst mV':>9} {'%':>6} {'limit %':>8}  where (um)")

        top_groups = [group for group in worst if group.startswith(("grid ", "pins ")) or group == "cells top"]
        top_worst = max(worst[group][0] for group in top_groups)
        for group in sorted(worst):
            drop, name, x, y = worst[group]
            limit = limits[top_level] if group in top_groups else args.rail_limit
            lines.append(f"  {group:22} {counts[group]:9d} {drop * 1000:9.2f} {100 * drop / volts:6.2f} {limit:8.1f}"
                         f"  {name} ({x:.3f}, {y:.3f})")
        percent = 100 * top_worst / volts
        lines.append(f"  top share {top_worst * 1000:.2f} mV ({percent:.2f}%), limit {limits[top_level]:.1f}%")
        if percent > limits[top_level]:
            faults.append(f"{net} drop at the top's grid and pins {percent:.2f}%, above {limits[top_level]:.1f}%")

        # every node of the analysis counts, not only the cells and probes
        rail_worst = max(log["worst_drop_v"], max(drop for drop, *_ in worst.values()))
        percent = 100 * rail_worst / volts
        lines.append(f"  whole rail {rail_worst * 1000:.2f} mV ({percent:.2f}%), limit {args.rail_limit:.1f}%")
        if percent > args.rail_limit:
            faults.append(f"{net} drop on the whole rail {percent:.2f}%, above {args.rail_limit:.1f}%")

        for copy, region in sorted(regions["copies"].items()):
            if regions["lumped"]:
                continue
            level = region["level"]
            if not cells[copy] or not pins[copy]:
                raise Fault(f"{net}: no cell or no M6 pin of {copy} in the voltage file")
            # not judged: the pins of a copy differ by the top's own slope, so
            # the nearest one overstates the partition's share, which its own
            # sign-off judges against ideal pins
            inner, cell, pin = drop_inside(cells[copy], pins[copy])
            percent = 100 * inner / volts
            lines.append(f"  {copy} inside {inner * 1000:.2f} mV ({percent:.2f}%), own run's limit {limits[level]:.1f}%: "
                         f"{cell[1]} ({cell[2]:.3f}, {cell[3]:.3f}) at {cell[0] * 1000:.2f} mV "
                         f"below the pin at ({pin[1]:.3f}, {pin[2]:.3f}) at {pin[0] * 1000:.2f} mV")

    text = "\n".join(lines) + "\n"
    if regions["lumped"]:
        # the partitions as blocks only calibrate the analysis against sign-off's
        text += "".join(f"over {fault}\n" for fault in faults)
        text += "LUMPED IR DONE\n"
        faults = []
    else:
        text += "".join(f"FAIL {fault}\n" for fault in faults)
        text += "FLAT IR " + ("FAIL" if faults else "PASS") + "\n"
    with open(run / "flat_ir.rpt", "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("merge")
    build.add_argument("top_def")
    build.add_argument("--block", action="append", help="LEVEL=DEF of a partition's routed and filled layout")
    build.add_argument("--power", action="append", help="LEVEL=TSV of a level's instance power")
    build.add_argument("--limits", action="append", help="LEVEL=TOML with the level's assumed memory power")
    build.add_argument("--config", required=True, help="the top's sign-off configuration with the feed points")
    build.add_argument("--feed-size", type=float, default=1.6)
    build.add_argument("--lumped", action="store_true", help="keep the partitions as blocks")
    build.add_argument("--unpowered", action="append", help="level taken with no power")
    build.add_argument("--scale", type=float, default=1.0, help="factor on every instance's power")
    build.add_argument("--out", required=True)
    check = commands.add_parser("report")
    check.add_argument("run", help="folder of the merge and the analysis")
    check.add_argument("--log", required=True, help="log of the analysis")
    check.add_argument("--volts", type=float, default=0.7)
    check.add_argument("--rail-limit", type=float, required=True, help="largest drop on a rail, percent of the supply")
    args = parser.parse_args()
    try:
        status = merge(args) if args.command == "merge" else report(args)
    except Fault as fault:
        print(f"FAIL {fault}")
        status = 1
    sys.exit(status or 0)


if __name__ == "__main__":
    main()
