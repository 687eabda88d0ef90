#!/usr/bin/env python3
"""Signal nets whose pins or wires differ between two DEFs, with the layers and length of each."""
import argparse
import re
import sys
from collections import Counter

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
LAYER = re.compile(r"(?:ROUTED|NEW)\s+(\S+)")


def read_nets(path):
    """{net: (pins, routing text)} of the NETS section."""
    nets = {}
    units = 1000
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if found:
        units = int(found.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError("%s: no NETS section" % path)
    for entry in text[start:end].split("\n    - ")[1:]:
        entry = entry.rstrip().rstrip(";")
        name = entry.split(None, 1)[0]
        head, _, routing = entry.partition("+ ROUTED")
        pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0]))
        nets[name] = (pins, "ROUTED" + routing if routing else "")
    return nets, units


def layer_lengths(routing, units):
    """{layer: length in um} of a net's routing statements."""
    lengths = Counter()
    for statement in re.split(r"(?=\b(?:ROUTED|NEW)\b)", routing):
        layer = LAYER.match(statement.strip())
        if not layer:
            continue
        points = POINT.findall(statement)
        previous = None
        for x, y in points:
            if previous is not None:
                px, py = previous
                x = px if x == "*" else x
                y = py if y == "*" else y
                lengths[layer.group(1)] += (abs(int(x) - int(px)) + abs(int(y) - int(py))) / units
            previous = (x, y)
        lengths.setdefault(layer.group(1), 0.0)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the start layout")
    parser.add_argument("revised", help="DEF of the changed layout")
    args = parser.parse_args()
    base, _ = read_nets(args.base)
    revised, units = read_nets(args.revised)
    changed = sorted(name for name, net in revised.items() if base.get(name) != net)
    removed = sorted(set(base) - set(revised))
    totals = Counter()
    for name in changed:
        lengths = layer_lengths(revised[name][1], units)
        totals.update(lengths)
        state = "new" if name not in base else "rerouted"
        print("%-48s %-8s %s" % (name, state, " ".join("%s %.2f" % item for item in sorted(lengths.items()))))
    for name in removed:
        print("%-48s removed" % name)
    print("layers of the changed nets: %s" % " ".join("%s %.1f um" % item for item in sorted(totals.items())))
    if not changed and not removed:
        print("the two DEFs hold the same nets", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
