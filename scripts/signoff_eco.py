#!/usr/bin/env python3
"""Size the hold buffers on port paths that a sign-off run found short.

Reads the per-endpoint slacks of one sign-off run (hold at the fast corner,
setup at the slow one) and the level's final netlist, and writes swap_cell
lines for each endpoint that misses: one or two hold buffers on its path
change size or threshold voltage, the smallest change that keeps both
checks above the margin by the delays given below, since those delays are
only near.
"""

import itertools

import argparse
import re
import sys

# delay in ps on a port path, slow and fast corner: the fast corner's from
# the tables at a light load and a 20 ps slew, the slow corner's as sign-off
# read them there, 1.3 to 1.35 times the tables' because of the slow edges
# that these weak cells make; SLVT loses more delay at the slow corner than
# at the fast one
DELAY = {
    "HB1xp67_ASAP7_75t_L": (25.0, 11.0), "HB1xp67_ASAP7_75t_SL": (20.5, 9.6),
    "HB2xp67_ASAP7_75t_L": (38.6, 16.6), "HB2xp67_ASAP7_75t_SL": (30.9, 14.7),
    "HB3xp67_ASAP7_75t_L": (54.4, 22.7), "HB3xp67_ASAP7_75t_SL": (42.7, 20.3),
    "HB4xp67_ASAP7_75t_L": (69.7, 29.6), "HB4xp67_ASAP7_75t_SL": (55.9, 26.5),
}


def slacks(path, kind):
    """Worst slack in ps of each endpoint, and the startpoint of that path."""
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) > 6 and fields[0] == "slack" and fields[1] == kind:
                value = float(fields[4]) * 1000.0
                if fields[5] not in found or value < found[fields[5]][0]:
                    found[fields[5]] = (value, fields[6])
    return found


def read_netlist(path):
    """Drivers by net: instance, master and input net of each one-input cell."""
    text = open(path).read()
    drivers, inputs = {}, {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        sources = [net.strip() for pin, net in sorted(connections.items()) if pin not in ("Y", "QN", "CLK")]
        for pin in ("Y", "QN"):
            if pin in connections:
                drivers[connections[pin].strip()] = (name.lstrip("\\"), master, sources)
        if "D" in connections:
            inputs[name.lstrip("\\")] = connections["D"].strip()
    return drivers, inputs


def hold_cells(endpoint, start, drivers, inputs):
    """Hold buffers on the way from the start port to the endpoint's data pin,
    nearest first; empty where no way of a few cells joins them."""
    def search(net, depth):
        if net == start:
            return []
        if depth == 0 or net not in drivers:
            return None
        name, master, sources = drivers[net]
        for source in sources:
            found = search(source, depth - 1)
            if found is not None:
                return ([(name, master)] if master in DELAY else []) + found
        return None
    return search(inputs.get(endpoint.rsplit("/", 1)[0]), 8) or []


def choose(chain, hold, setup, margin):
    """The smallest swaps of at most two cells that mend the missing check and keep the other."""
    best = None
    options = [[(name, new) for new in DELAY if new != master] for name, master in chain]
    masters = dict(chain)
    for count in (1, 2):
        for cells in itertools.combinations(range(len(chain)), count):
            for swaps in itertools.product(*(options[i] for i in cells)):
                slow = sum(DELAY[new][0] - DELAY[masters[name]][0] for name, new in swaps)
                fast = sum(DELAY[new][1] - DELAY[masters[name]][1] for name, new in swaps)
                after = min(hold + fast, setup - slow)
                if after >= margin and (best is None or abs(slow) < best[0]):
                    best = (abs(slow), swaps)
        if best:
            break
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("fast_tsv", help="sign-off timing table of the fast corner (timing/MODE/FF/sta.tsv)")
    parser.add_argument("slow_tsv", help="sign-off timing table of the slow corner")
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--margin", type=float, default=1.0, help="slack to keep on both checks, ps")
    args = parser.parse_args()

    hold = slacks(args.fast_tsv, "min")
    setup = slacks(args.slow_tsv, "max")
    drivers, inputs = read_netlist(args.netlist)
    left = 0
    for endpoint in sorted(set(hold) | set(setup)):
        hold_slack, start = hold.get(endpoint, (1e9, ""))
        setup_slack, setup_start = setup.get(endpoint, (1e9, ""))
        if hold_slack >= 0 and setup_slack >= 0:
            continue
        chain = hold_cells(endpoint, start or setup_start, drivers, inputs)
        best = choose(chain, hold_slack, setup_slack, args.margin)
        if best is None:
            left += 1
            print("# no swap mends %s (hold %.1f, setup %.1f ps)" % (endpoint, hold_slack, setup_slack))
            continue
        for name, master in best[1]:
            print("swap_cell %s %s" % (name, master))
    return 1 if left else 0


if __name__ == "__main__":
    sys.exit(main())
