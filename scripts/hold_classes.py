#!/usr/bin/env python3
"""Hold buffers of a routed level by the port they hang on and by cause."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV)")
REGISTER_MASTER = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
GATE_MASTER = re.compile(r"^ICG")
MEMORY_MASTER = re.compile(r"^fake(ram|regfile)")
SCAN_PORT = re.compile(r"^scan_(in|out)")

# causes in the order in which a chain that reaches several kinds of sink is
# given one
CAUSES = [
    "memory inputs",
    "scan shift",
    "partition inputs",
    "partition outputs",
    "clock tree stage",
    "other",
]

# port classes, first match wins
CLASSES = [
    ("feedthrough", r"^ft_"),
    ("request and accept bus", r"^(req_|acc_)"),
    ("grants", r"^gnt_"),
    ("match", r"^match_"),
    ("credits", r"^egr_credit"),
    ("crossbar selects", r"^xbar_sel"),
    ("ingress", r"^(enq_|deq_)"),
    ("configuration", r"^cfg_"),
    ("cell start", r"^cell_start"),
    ("reset", r"^(rst_n|hresetn)"),
    ("scan ends", r"^scan_"),
    ("bus slave", r"^ahb_"),
]


def port_class(bit):
    name = bit.split("[")[0]
    for label, pattern in CLASSES:
        if re.match(pattern, name):
            return label
    return "other port"


def lef_directions(paths):
    """{master: {pin: direction}} of the macros in LEF files."""
    found = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    found.setdefault(master, {})
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1].split("[")[0]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    found[master][pin] = words[1].lower()
    return found


def default_lefs(path, masters):
    """LEF views of macros and partitions where the build keeps them: the
    platform's for the memories, and the views beside each level's results."""
    found = []
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    build = Path(path).resolve().parent.parent
    for master in masters:
        for candidate in (platform / (master + ".lef"), build / master / "views" / (master + ".lef")):
            if candidate.exists():
                found.append(str(candidate))
                break
    return found


def classify(path, directions):
    modules = netlist.read(path)
    top = modules[netlist.last_module(path)]
    masters = {master for _, master, _ in top.instances}
    missing = [master for master in masters if not re.search(r"_ASAP7_", master) and master not in directions]
    if missing:
        directions = dict(directions)
        directions.update(lef_directions(default_lefs(path, missing)))
    inputs = set()
    outputs = set()
    for name, (direction, _) in top.ports.items():
        for bit in top.bits(name):
            (inputs if direction == "input" else outputs).add(bit)

    def is_output(master, pin):
        known = directions.get(master)
        if known is not None:
            return known.get(pin.split("[")[0]) == "output"
        return pin in OUTPUT_PINS

    port_of = {}
    driver = {}
    driver_pin = {}
    loads = defaultdict(list)
    load_pins = defaultdict(list)
    cells = {}
    unknown = set()
    for name, master, pins in top.instances:
        cells[name] = (master, pins)
        if not re.search(r"_ASAP7_", master) and master not in directions:
            unknown.add(master)
        for pin, bits in pins.items():
            for bit in bits:
                if is_output(master, pin):
                    driver[bit] = name
                    driver_pin[bit] = (name, pin)
                else:
                    loads[bit].append(name)
                    load_pins[bit].append((name, pin))
    for target, source in top.assigns:
        if source in driver:
            driver[target] = driver[source]
            driver_pin[target] = driver_pin[source]
        if source in inputs:
            inputs.add(target)
        load_pins[source] += load_pins.get(target, [])
        if target in outputs:
            outputs.add(source)
            port_of[source] = target

    def is_buffer(name):
        master, pins = cells[name]
        ins = [p for p in pins if p not in OUTPUT_PINS]
        return BUFFER_MASTER.match(master) is not None and len(ins) == 1

    def single(name, outgoing):
        master, pins = cells[name]
        for pin, bits in pins.items():
            if (pin in OUTPUT_PINS) == outgoing and bits:
                return bits[0]
        return None

    def backward(name):
        seen = 0
        while seen < 64:
            bit = single(name, False)
            if bit in inputs:
                return bit
            source = driver.get(bit)
            if source is None or not is_buffer(source):
                return None
            name = source
            seen += 1
        return None

    def forward(name):
        seen = 0
        while seen < 64:
            bit = single(name, True)
            if bit in outputs:
                return port_of.get(bit, bit)
            following = loads.get(bit, [])
            if len(following) != 1 or not is_buffer(following[0]):
                return None
            name = following[0]
            seen += 1
        return None

    def source(name):
        """The port or (instance, pin) that drives a buffer chain."""
        for _ in range(256):
            bit = single(name, False)
            if bit in inputs:
                return bit
            if bit not in driver_pin:
                return None
            name, pin = driver_pin[bit]
            if not is_buffer(name):
                return (name, pin)
        return None

    def sinks(name):
        """Ports and (instance, pin) loads reached from a buffer through buffers."""
        found = []
        waiting = [name]
        seen = set()
        while waiting and len(seen) < 4096:
            name = waiting.pop()
            if name in seen:
                continue
            seen.add(name)
            bit = single(name, True)
            if bit in outputs:
                found.append(port_of.get(bit, bit))
            for load, pin in load_pins.get(bit, []):
                master = cells[load][0]
                if is_buffer(load):
                    waiting.append(load)
                elif master in directions or REGISTER_MASTER.match(master) or GATE_MASTER.match(master):
                    found.append((load, pin))
                else:
                    # through logic to the registers, memories and ports that it feeds
                    waiting.append(load)
        return found

    def clock_path(name):
        """Cells from a register's clock pin back to the clock port."""
        path = []
        pins = cells[name][1]
        bits = pins.get("CLK") or pins.get("clk") or []
        bit = bits[0] if bits else None
        while bit is not None and bit not in inputs and len(path) < 64:
            if bit not in driver_pin:
                break
            cell, _ = driver_pin[bit]
            path.append(cell)
            master, cell_pins = cells[cell]
            feed = cell_pins.get("CLK") if GATE_MASTER.match(master) else cell_pins.get("A")
            bit = feed[0] if feed else None
        return path

    def nearest_gate(name):
        for cell in clock_path(name):
            if GATE_MASTER.match(cells[cell][0]):
                return cell
        return None

    def registers_behind(name, depth):
        """Registers that reach a logic cell's inputs through buffers and at
        most depth more logic cells."""
        found = []
        master, pins = cells[name]
        for pin, bits in pins.items():
            if is_output(master, pin) or not bits or bits[0] not in driver_pin:
                continue
            cell, _ = driver_pin[bits[0]]
            while is_buffer(cell):
                bit = single(cell, False)
                if bit not in driver_pin:
                    break
                cell, _ = driver_pin[bit]
            driving = cells[cell][0]
            if REGISTER_MASTER.match(driving):
                found.append(cell)
            elif depth > 0 and not (GATE_MASTER.match(driving) or driving in directions or is_buffer(cell)):
                found += registers_behind(cell, depth - 1)
        return found

    def port_behind(name, depth):
        """An input port that reaches a logic cell's inputs through buffers and
        at most depth more logic cells."""
        master, pins = cells[name]
        for pin, bits in pins.items():
            if is_output(master, pin) or not bits:
                continue
            bit = bits[0]
            while True:
                if bit in inputs:
                    return bit
                if bit not in driver_pin:
                    break
                cell, _ = driver_pin[bit]
                if not is_buffer(cell):
                    break
                bit = single(cell, False)
            if bit in driver_pin and depth > 0:
                cell, _ = driver_pin[bit]
                driving = cells[cell][0]
                if not (REGISTER_MASTER.match(driving) or GATE_MASTER.match(driving) or driving in directions):
                    found = port_behind(cell, depth - 1)
                    if found:
                        return found
        return None

    def sink_kind(sink):
        if not isinstance(sink, tuple):
            return "scan port" if SCAN_PORT.match(sink) else "output"
        cell, pin = sink
        master = cells[cell][0]
        if MEMORY_MASTER.match(master):
            return "memory"
        if master in directions:
            return "scan port" if SCAN_PORT.match(pin) else "output"
        if REGISTER_MASTER.match(master):
            return "scan" if pin == "SI" else "data"
        return "logic"

    def cause(name):
        start = source(name)
        reached = sinks(name)
        kinds = {sink_kind(sink) for sink in reached}
        label = decide(start, reached, kinds)
        described = lambda item: item if isinstance(item, str) or item is None else "%s/%s" % item
        chains.append((name, label, described(start), " ".join(described(sink) for sink in reached[:4])))
        return label

    def decide(start, reached, kinds):
        if "memory" in kinds:
            return "memory inputs"
        if kinds and kinds <= {"scan", "scan port"}:
            return "scan shift"
        if isinstance(start, str):
            return "partition inputs"
        launch = cells[start[0]][0] if start is not None else ""
        if launch in directions and not MEMORY_MASTER.match(launch):
            return "partition inputs"
        logic = start is not None and not (REGISTER_MASTER.match(launch) or launch in directions)
        if logic and port_behind(start[0], 2):
            return "partition inputs"
        if "output" in kinds or "scan port" in kinds:
            return "partition outputs"
        if start is not None and kinds <= {"data", "scan"}:
            launches = registers_behind(start[0], 2) if logic else [start[0]]
            gates = {nearest_gate(register) for register in launches}
            if any(nearest_gate(sink[0]) not in gates for sink in reached):
                return "clock tree stage"
        return "other"

    chains = []
    counts = Counter()
    causes = Counter()
    for name, (master, _) in cells.items():
        if not name.startswith("hold"):
            continue
        causes[cause(name)] += 1
        port = backward(name)
        if port is not None:
            counts["in: " + port_class(port)] += 1
            continue
        port = forward(name)
        if port is not None:
            counts["out: " + port_class(port)] += 1
            continue
        counts["inside"] += 1
    placed = sum(1 for master, _ in cells.values() if not master.startswith(("FILLER", "TAPCELL", "DECAP")))
    return counts, causes, placed, unknown, chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="LEVEL=routed netlist")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of the macros and partitions that a netlist instantiates")
    parser.add_argument("--list", help="write each hold buffer's cause, source and first sinks to this file")
    parser.add_argument("--copies", action="append", default=[], help="LEVEL=N, copies of a level in the design")
    parser.add_argument("--most", type=int, help="fail when the design holds more hold buffers than this")
    args = parser.parse_args()
    directions = lef_directions(args.lef)
    listing = open(args.list, "w") if args.list else None
    status = 0
    table = {}
    for item in args.netlists:
        level, _, path = item.partition("=")
        if not path or not Path(path).exists():
            print("FAIL %s: no netlist %s" % (level, path))
            status = 1
            continue
        counts, causes, total, unknown, chains = classify(path, directions)
        if unknown:
            print("FAIL %s: no pin directions for %s (give their LEF with --lef)" % (level, " ".join(sorted(unknown))))
            status = 1
            continue
        table[level] = causes
        if listing:
            for chain in chains:
                listing.write("\t".join([level] + [str(field) for field in chain]) + "\n")
        print("%s: %d cells without fillers and taps, %d hold buffers" % (level, total, sum(counts.values())))
        for label, count in sorted(counts.items(), key=lambda item: -item[1]):
            print("  %-32s %6d" % (label, count))
    if listing:
        listing.close()
    if table:
        levels = list(table)
        print()
        print("%-20s" % "cause" + "".join("%12s" % level for level in levels) + "%12s" % "sum")
        for label in CAUSES:
            row = [table[level][label] for level in levels]
            print("%-20s" % label + "".join("%12d" % count for count in row) + "%12d" % sum(row))
        row = [sum(table[level].values()) for level in levels]
        print("%-20s" % "all" + "".join("%12d" % count for count in row) + "%12d" % sum(row))

    # the whole design, each level once for every copy
    copies = {level: int(count) for level, _, count in (item.partition("=") for item in args.copies)}
    design = sum(copies.get(level, 1) * sum(causes.values()) for level, causes in table.items())
    if copies:
        print("design, with %s: %d hold buffers" % (", ".join("%s x %d" % item for item in sorted(copies.items())), design))
    if args.most is not None:
        if status or len(table) != len(args.netlists):
            print("FAIL: not every level was read, so the design's count is not known")
            status = 1
        elif design > args.most:
            print("FAIL: the design holds %d hold buffers, more than %d" % (design, args.most))
            status = 1
        else:
            print("PASS: the design holds %d hold buffers, at most %d" % (design, args.most))
    return status


if __name__ == "__main__":
    sys.exit(main())
