#!/usr/bin/env python3
"""Hold buffers of a routed level by boundary class."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV)")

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


def classify(path):
    modules = netlist.read(path)
    top = modules[netlist.last_module(path)]
    inputs = set()
    outputs = set()
    for name, (direction, _) in top.ports.items():
        for bit in top.bits(name):
            (inputs if direction == "input" else outputs).add(bit)

    driver = {}
    loads = defaultdict(list)
    cells = {}
    for name, master, pins in top.instances:
        cells[name] = (master, pins)
        for pin, bits in pins.items():
            for bit in bits:
                if pin in OUTPUT_PINS:
                    driver[bit] = name
                else:
                    loads[bit].append(name)
    for target, source in top.assigns:
        for t, s in zip(target, source):
            if s in driver:
                driver[t] = driver[s]
            if s in inputs:
                inputs.add(t)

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
                return bit
            following = loads.get(bit, [])
            if len(following) != 1 or not is_buffer(following[0]):
                return None
            name = following[0]
            seen += 1
        return None

    counts = Counter()
    for name, (master, _) in cells.items():
        if not name.startswith("hold"):
            continue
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
    return counts, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="LEVEL=routed netlist")
    args = parser.parse_args()
    status = 0
    for item in args.netlists:
        level, _, path = item.partition("=")
        if not path or not Path(path).exists():
            print("FAIL %s: no netlist %s" % (level, path))
            status = 1
            continue
        counts, total = classify(path)
        print("%s: %d cells without fillers and taps, %d hold buffers" % (level, total, sum(counts.values())))
        for label, count in sorted(counts.items(), key=lambda item: -item[1]):
            print("  %-32s %6d" % (label, count))
    return status


if __name__ == "__main__":
    sys.exit(main())
