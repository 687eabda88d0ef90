#!/usr/bin/env python3
"""Hold a placed partition (DEF) to its floorplan and scan settings.

Checks the outline, utilization, macro halos and orientation, pin sides, pin
and supply layers, and the scan chains. Exits 1 and lists the faults when any
fails.
"""

import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLIPPED_OK = {"N", "S", "FN", "FS"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#") or "=" not in line:
                continue
            key, value = line.split("=", 1)
            settings[key.strip()] = value.strip().strip('"')
    return settings


def read_lef_sizes(paths):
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
                    classes[macro] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    parts = sections(text)

    components = []
    for entry in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        status, x, y, orient = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else (None, 0, 0, None)
        components.append({"name": name, "master": master, "status": status, "x": x, "y": y, "orient": orient})

    pins = []
    for entry in parts["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        pins.append({
            "name": name,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        })

    nets = {}
    for entry in parts["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        body = rest.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
        nets[name] = (nets[name], layers)
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def port_patterns(value, widths):
    """Comma-separated port patterns: a glob, or name[k/n] for the k-th of n
    equal parts of a bus, so that a pattern outlives a change of bus width."""
    patterns = []
    for item in value.split(","):
        item = item.strip()
        match = re.match(r"^(.*)\[(\d+)/(\d+)\]$", item)
        if match:
            name, part, parts = match.group(1), int(match.group(2)), int(match.group(3))
            share = widths.get(name, 0) // parts
            patterns.append((name, part * share, (part + 1) * share - 1))
        elif item:
            patterns.append((item, None, None))
    return patterns


def port_matches(port, pattern):
    name, low, high = pattern
    if low is None:
        return fnmatch.fnmatchcase(port, name)
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return bool(match) and match.group(1) == name and low <= int(match.group(2)) <= high


def check(design, settings, sizes, classes):
    faults = []
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]

    # core from the rows
    row_height = int(round(float(settings.get("ROW_HEIGHT", "0.27")) * units))
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in (x, y, count_x, count_y, step_x, step_y))
        row_boxes.append((x, y, x + count_x * step_x, y + (count_y - 1) * step_y + row_height))
    if not row_boxes:
        return ["no placement rows"]
    core_x0 = min(b[0] for b in row_boxes)
    core_x1 = max(b[2] for b in row_boxes)
    core_y0 = min(b[1] for b in row_boxes)
    core_y1 = max(b[3] for b in row_boxes)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / units ** 2

    # utilization
    cell_area = macro_area = 0.0
    macros, cells = [], []
    for component in design["components"]:
        size = sizes.get(component["master"])
        if size is None:
            faults.append("unknown master %s" % component["master"])
            continue
        area = size[0] * size[1]
        if classes.get(component["master"]) == "BLOCK":
            macro_area += area
            macros.append((component, size))
        else:
            cell_area += area
            cells.append((component, size))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    most = float(settings.get("MAX_UTILIZATION", "100"))
    if utilization > most:
        faults.append("utilization %.1f%% over %.1f%%" % (utilization, most))

    # outline as delivered
    if "DIE_AREA" in settings:
        wanted = [int(round(float(value) * units)) for value in settings["DIE_AREA"].split()]
        if wanted != design["die"]:
            faults.append("die %s, not the settings' %s" % (
                " ".join("%.3f" % (value / units) for value in design["die"]), settings["DIE_AREA"]))

    # macros: inside the core, turned by no more than a flip, apart and clear of cells
    halo = float(settings.get("MACRO_HALO", "0")) * units
    boxes = []
    for component, size in macros:
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append("macro %s is not fixed" % component["name"])
        if component["orient"] not in FLIPPED_OK:
            faults.append("macro %s turned %s" % (component["name"], component["orient"]))
        width, height = size if component["orient"] in FLIPPED_OK else (size[1], size[0])
        box = (component["x"], component["y"], component["x"] + width * units, component["y"] + height * units)
        if box[0] < core_x0 or box[1] < core_y0 or box[2] > core_x1 or box[3] > core_y1:
            faults.append("macro %s outside the core" % component["name"])
        boxes.append((component["name"], box))
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append("macros %s and %s overlap" % (name, other))
    intruders = 0
    for component, size in cells:
        if component["status"] is None:
            continue
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + size[0] * units, y0 + size[1] * units
        for name, box in boxes:
            if x0 < box[2] + halo - 1 and box[0] - halo + 1 < x1 and y0 < box[3] + halo - 1 and box[1] - halo + 1 < y1:
                intruders += 1
                if intruders <= 5:
                    faults.append("cell %s inside the halo of %s" % (component["name"], name))
                break
    if intruders > 5:
        faults.append("%d cells inside macro halos in all" % intruders)

    # pins: sides and layers
    top_layer = settings.get("MAX_ROUTING_LAYER", "M6")
    supply_layer = settings.get("SUPPLY_PIN_LAYER", top_layer)
    widths = defaultdict(int)
    for pin in design["pins"]:
        match = re.match(r"^(.*)\[\d+\]$", pin["name"])
        if match:
            widths[match.group(1)] += 1
    sides = {side: port_patterns(settings.get("PINS_" + side.upper(), ""), widths) for side in ("north", "south", "east", "west")}
    supply_seen = set()
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            supply_seen.add(pin["name"])
            if pin["layer"] != supply_layer:
                faults.append("supply pin %s on %s, not %s" % (pin["name"], pin["layer"], supply_layer))
            continue
        if pin["layer"] is None or pin["x"] is None:
            faults.append("pin %s is not placed" % pin["name"])
            continue
        if LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer):
            faults.append("pin %s on %s, above %s" % (pin["name"], pin["layer"], top_layer))
        distances = {
            "west": pin["x"] - die_x0, "east": die_x1 - pin["x"],
            "south": pin["y"] - die_y0, "north": die_y1 - pin["y"],
        }
        side = min(distances, key=distances.get)
        wanted = [name for name, patterns in sides.items() if any(port_matches(pin["name"], p) for p in patterns)]
        if len(wanted) > 1:
            faults.append("pin %s fits the patterns of %s" % (pin["name"], " and ".join(wanted)))
        elif wanted and wanted[0] != side:
            faults.append("pin %s on the %s edge, wanted %s" % (pin["name"], side, wanted[0]))
        elif not wanted:
            faults.append("pin %s has no side in the settings" % pin["name"])
    if not supply_seen:
        faults.append("no supply pins")

    # signal routes stay at or under the top layer
    for name, (connections, layers) in design["nets"].items():
        for layer in layers:
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
                faults.append("net %s routed on %s" % (name, layer))
                break

    # scan: every flop a scan flop, and each chain runs from its scan_in to its scan_out
    flop_pattern = settings.get("SCAN_FLOP", "SDFH*")
    plain_pattern = settings.get("PLAIN_FLOP", "DFFHQN*")
    flops = {c["name"] for c in design["components"] if fnmatch.fnmatchcase(c["master"], flop_pattern)}
    plain = [c["name"] for c in design["components"] if fnmatch.fnmatchcase(c["master"], plain_pattern)]
    if plain:
        faults.append("%d flops without scan, such as %s" % (len(plain), plain[0]))
    # chains are traced through the buffers and inverters that repair adds
    masters = {c["name"]: c["master"] for c in design["components"]}
    repeater = settings.get("REPEATER_CELLS", "BUF*,INV*,HB*").split(",")
    loads, output_net, port_net = defaultdict(list), {}, {}
    for name, (connections, layers) in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = name
                loads[name].append(("PIN", pin))
            elif pin in ("QN", "Y"):
                output_net[inst] = name
            else:
                loads[name].append((inst, pin))

    def reach(net):
        """Scan inputs and ports that a net reaches through repeaters."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and any(fnmatch.fnmatchcase(masters.get(inst, ""), r) for r in repeater):
                    if inst in output_net:
                        todo.append(output_net[inst])
        return found

    chains = int(settings.get("SCAN_CHAINS", "0"))
    chained = set()
    for chain in range(chains):
        start = port_net.get("scan_in[%d]" % chain)
        if start is None or "scan_out[%d]" % chain not in port_net:
            faults.append("chain %d has no scan ports" % chain)
            continue
        net, length, ended = start, 0, False
        while net is not None:
            targets = reach(net)
            if ("PIN", "scan_out[%d]" % chain) in targets:
                ended = True
                break
            flops_next = [inst for inst, pin in targets if pin == "SI"]
            if len(flops_next) != 1:
                break
            inst = flops_next[0]
            if inst in chained:
                faults.append("chain %d loops at %s" % (chain, inst))
                break
            chained.add(inst)
            length += 1
            net = output_net.get(inst)
        if not ended or length == 0:
            faults.append("chain %d stops after %d flops short of scan_out[%d]" % (chain, length, chain))
    if chains and flops - chained:
        faults.append("%d scan flops in no chain" % len(flops - chained))

    summary = "utilization %.1f%%, %d macros, %d pins, %d scan flops in %d chains" % (
        utilization, len(macros), len(design["pins"]), len(chained), chains)
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("settings", help="the level's settings (flow/LEVEL/settings.env)")
    parser.add_argument("--lef", action="append", default=[], help="LEF files; default the platform's")
    args = parser.parse_args()

    lefs = args.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
    sizes, classes = read_lef_sizes(lefs)
    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    result = check(design, settings, sizes, classes)
    if isinstance(result, list):
        faults, summary = result, ""
    else:
        faults, summary = result
    for fault in faults:
        print("FAIL", fault)
    print("%s: %s, %d faults" % (args.def_file, summary, len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
